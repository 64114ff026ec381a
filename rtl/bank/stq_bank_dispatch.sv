// ============================================================================
// stq_bank_dispatch.sv
// Dispatch selection, request and beat read
// ============================================================================

module stq_bank_dispatch
  import stq_pkg::*;
#(
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // entry table
  input  logic [ENTRIES-1:0]                 entry_valid,
  input  logic [ENTRIES-1:0]                 entry_barrier,
  input  logic [ENTRIES-1:0][2:0]            entry_thread,
  input  logic [ENTRIES-1:0][TAG_WIDTH-1:0]  entry_tag,
  input  logic [ENTRIES-1:0][LINE_BYTES-1:0] entry_mask,
  input  logic [ENTRIES-1:0]                 entry_full,
  input  logic [ENTRIES-1:0]                 entry_closed,
  input  logic [ENTRIES-1:0]                 entry_written,
  input  logic [ENTRIES-1:0]                 entry_hit,
  input  logic [ENTRIES-1:0]                 entry_line_wait,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]    entry_older,
  input  logic [ENTRIES-1:0]                 release_close,
  input  logic [ENTRIES-1:0]                 blocked,

  // response from B1
  input  logic                               grant,
  input  logic                               refuse,

  // request pins
  output logic                               dsp_req_valid,
  output logic [TAG_WIDTH-1:0]               dsp_req_tag,
  output logic [2:0]                         dsp_req_thread,
  output logic                               dsp_req_full,

  // beat pins
  output logic                               dsp_beat_valid,
  output logic [DATA_WIDTH-1:0]              dsp_beat_data,
  output logic [CHUNK_BYTES-1:0]             dsp_beat_be,

  // SRAM read port
  output logic                               sram_rd_en,
  output logic [INDEX_WIDTH+1:0]             sram_rd_addr,
  input  logic [DATA_WIDTH-1:0]              sram_rd_data,

  // entry freed after its last read
  output logic [ENTRIES-1:0]                 free,
  output logic                               free_any
);

  localparam int BACKOFF_CYCLES = 8;

  // ==========================================================================
  // Eligibility and oldest pick
  // ==========================================================================

  logic [ENTRIES-1:0]      in_flight;
  logic [ENTRIES-1:0]      backing_off;
  logic [ENTRIES-1:0]      eligible;
  logic [ENTRIES-1:0]      oldest;
  logic [ENTRIES-1:0]      pick;
  logic                    request_pending;
  logic                    may_request;
  logic                    picked;

  // A release closes its entries in its own cycle, but a store that merges
  // into one in that cycle keeps it back, as any write does, so the request
  // never carries the mask from before the merge.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      eligible[e] = entry_valid[e]
                 && !entry_barrier[e]
                 && (entry_closed[e] || (release_close[e] && !entry_hit[e]))
                 && !blocked[e]
                 && !entry_written[e]
                 && !entry_line_wait[e]
                 && !in_flight[e]
                 && !backing_off[e];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = eligible[e] && !(|(eligible & entry_older[e]));
    end
  end

  assign may_request = !request_pending || grant || refuse;
  assign picked      = may_request && |eligible;
  assign pick        = may_request ? oldest : '0;

  // ==========================================================================
  // Request registers
  // ==========================================================================

  logic [ENTRIES-1:0]     request_entry;
  logic [TAG_WIDTH-1:0]   pick_tag;
  logic [2:0]             pick_thread;
  logic                   pick_full;

  always_comb begin
    pick_tag    = '0;
    pick_thread = '0;
    pick_full   = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_tag    = pick_tag    | ({TAG_WIDTH{pick[e]}} & entry_tag[e]);
      pick_thread = pick_thread | ({3{pick[e]}} & entry_thread[e]);
      pick_full   = pick_full   | (pick[e] && entry_full[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_req_valid   <= 1'b0;
      request_pending <= 1'b0;
      request_entry   <= '0;
    end else begin
      dsp_req_valid   <= picked;
      request_pending <= picked || (request_pending && !grant && !refuse);
      if (picked) begin
        request_entry <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    dsp_req_tag    <= pick_tag;
    dsp_req_thread <= pick_thread;
    dsp_req_full   <= pick_full;
  end

  // ==========================================================================
  // In flight and refusal back-off
  // ==========================================================================

  logic [ENTRIES-1:0]      refused;
  logic [ENTRIES-1:0][2:0] backoff_count;

  assign refused = refuse ? request_entry : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight     <= '0;
      backoff_count <= '0;
    end else begin
      in_flight <= (in_flight & ~refused & ~free) | pick;
      for (int e = 0; e < ENTRIES; e++) begin
        if (refused[e]) begin
          backoff_count[e] <= 3'(BACKOFF_CYCLES - 1);
        end else if (backing_off[e]) begin
          backoff_count[e] <= backoff_count[e] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      backing_off[e] = backoff_count[e] != 3'd0;
    end
  end

  // ==========================================================================
  // Line read
  // ==========================================================================
  // The grant loads the read registers, the SRAM samples them one edge later
  // and the beat register takes the data at the next edge.

  logic [ENTRIES-1:0]     read_entry;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [1:0]             read_chunk;
  logic [INDEX_WIDTH-1:0] request_index;

  always_comb begin
    request_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (request_entry[e]) begin
        request_index = request_index | INDEX_WIDTH'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_rd_en <= 1'b0;
      read_chunk <= '0;
      read_entry <= '0;
      read_index <= '0;
    end else if (grant) begin
      sram_rd_en <= 1'b1;
      read_chunk <= '0;
      read_entry <= request_entry;
      read_index <= request_index;
    end else if (sram_rd_en) begin
      sram_rd_en <= read_chunk != 2'd3;
      read_chunk <= read_chunk + 2'd1;
    end
  end

  assign sram_rd_addr = {read_index, read_chunk};
  assign free_any     = sram_rd_en && read_chunk == 2'd3;
  assign free         = free_any ? read_entry : '0;

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  logic                 beat_load;
  logic [ENTRIES-1:0]   beat_entry;
  logic [1:0]           beat_chunk;
  logic [CHUNK_BYTES-1:0] beat_be;
  logic                 beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_load      <= 1'b0;
      dsp_beat_valid <= 1'b0;
    end else begin
      beat_load      <= sram_rd_en;
      dsp_beat_valid <= beat_load;
    end
  end

  always_ff @(posedge clk) begin
    beat_entry  <= read_entry;
    beat_chunk  <= read_chunk;
    dsp_beat_be <= beat_be;
  end

  always_comb begin
    beat_be = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      beat_be = beat_be | ({CHUNK_BYTES{beat_entry[e]}} & entry_mask[e][beat_chunk*CHUNK_BYTES +: CHUNK_BYTES]);
    end
  end

  stq_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    dsp_beat_data <= sram_rd_data;
  end

endmodule
