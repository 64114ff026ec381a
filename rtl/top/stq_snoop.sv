// ============================================================================
// stq_snoop.sv
// Snooped invalidation FIFO and L1 channel
// ============================================================================

module stq_snoop
  import stq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // fabric snoops
  input  logic                  fab_snp_valid,
  input  logic [LINE_WIDTH-1:0] fab_snp_addr,
  output logic                  fab_snp_ready,

  // L1 invalidations
  output logic                  st_inv_valid,
  output logic [LINE_WIDTH-1:0] st_inv_addr,
  input  logic                  st_inv_ready,

  // port counts for barriers
  output logic [4:0]            snoop_stamp,
  output logic [4:0]            delivery_count,

  // status
  output logic                  snoop_empty
);

  localparam int POINTER_WIDTH = $clog2(SNOOP_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(SNOOP_DEPTH + 1);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                  in_valid;
  logic [LINE_WIDTH-1:0] in_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fab_snp_valid && fab_snp_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_addr <= fab_snp_addr;
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [SNOOP_DEPTH-1:0][LINE_WIDTH-1:0] entry_addr;
  logic [POINTER_WIDTH-1:0]               write_pointer;
  logic [POINTER_WIDTH-1:0]               read_pointer;
  logic [COUNT_WIDTH-1:0]                 count;
  logic [COUNT_WIDTH-1:0]                 count_hold;
  logic [COUNT_WIDTH-1:0]                 count_less;
  logic                                   ready_hold;
  logic                                   ready_less;
  logic                                   pop;
  logic                                   delivered;

  assign delivered = st_inv_valid && st_inv_ready;
  assign pop       = count != '0 && (!st_inv_valid || st_inv_ready);

  for (genvar i = 0; i < SNOOP_DEPTH; i++) begin : gen_entry
    logic                  entry_clk;
    logic [LINE_WIDTH-1:0] addr_q;

    stq_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= in_addr;
    end

    assign entry_addr[i] = addr_q;
  end

  // Ready is a flop and cannot see this cycle's fab_snp_valid, so it assumes
  // that a snoop is taken whenever ready is high. The input register then
  // always finds a free place in the FIFO.
  // Count and ready are worked out for both outcomes of st_inv_ready, which
  // picks one of them late in the cycle.
  assign count_hold = count + COUNT_WIDTH'(in_valid);
  assign count_less = count_hold - COUNT_WIDTH'(1);
  assign ready_hold = (count_hold + COUNT_WIDTH'(fab_snp_ready)) < COUNT_WIDTH'(SNOOP_DEPTH);
  assign ready_less = (count_less + COUNT_WIDTH'(fab_snp_ready)) < COUNT_WIDTH'(SNOOP_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      fab_snp_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(in_valid);
      read_pointer  <= read_pointer + POINTER_WIDTH'(pop);
      count         <= pop ? count_less : count_hold;
      fab_snp_ready <= pop ? ready_less : ready_hold;
    end
  end

  // ==========================================================================
  // L1 output register
  // ==========================================================================

  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_inv_valid <= 1'b0;
    end else begin
      st_inv_valid <= pop || (st_inv_valid && !st_inv_ready);
    end
  end

  stq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    st_inv_addr <= entry_addr[read_pointer];
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  // Built from flops only, never from pop, which depends on st_inv_ready.

  assign snoop_empty = !in_valid && count == '0 && !st_inv_valid;

  // ==========================================================================
  // Port counts
  // ==========================================================================
  // Both counters wrap. At most ten snoops sit between the two ports, so five
  // bits keep their difference unambiguous.

  logic [4:0] snoop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_count    <= '0;
      delivery_count <= '0;
    end else begin
      snoop_count    <= snoop_count + 5'(in_valid);
      delivery_count <= delivery_count + 5'(delivered);
    end
  end

  // a snoop taken in the barrier's own cycle counts as older
  assign snoop_stamp = snoop_count + 5'(in_valid);

endmodule
