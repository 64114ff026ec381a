// ============================================================================
// stq_intake.sv
// Store port, intake FIFO, steering and credits
// ============================================================================

module stq_intake
  import stq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // store port
  input  logic                          st_valid,
  input  logic [1:0]                    st_type,
  input  logic [2:0]                    st_thread,
  input  logic [ADDR_WIDTH-1:5]         st_addr,
  input  logic [DATA_WIDTH-1:0]         st_data,
  input  logic [CHUNK_BYTES-1:0]        st_be,
  output logic                          st_credit,

  // snoop counts
  input  logic [4:0]                    snoop_stamp,
  input  logic [4:0]                    delivery_count,

  // barrier slots
  input  logic [THREADS-1:0]            slot_ready,
  input  logic [THREADS-1:0]            slot_next,
  output logic                          alloc_valid,
  output logic [4:0]                    alloc_stamp,
  output logic                          alloc_done,

  // store bus to the banks
  output logic [BANKS-1:0]              bank_valid,
  output logic                          bank_barrier,
  output logic                          bank_slot,
  output logic [2:0]                    bank_thread,
  output logic [TAG_WIDTH-1:0]          bank_tag,
  output logic [1:0]                    bank_chunk,
  output logic [DATA_WIDTH-1:0]         bank_data,
  output logic [CHUNK_BYTES-1:0]        bank_be,
  input  logic [BANKS-1:0][1:0]         bank_credit,

  // BIST and status
  input  logic                          bist_request,
  output logic                          entries_free,
  output logic                          intake_empty,

  // error events
  output logic                          overflow_event,
  output logic                          bad_type_event
);

  localparam int DEPTH         = INTAKE_DEPTH;
  localparam int CREDIT_WIDTH  = $clog2(ENTRIES + 1);
  localparam int OWED_WIDTH    = $clog2(INTAKE_DEPTH + 1);

  // transfer kinds
  localparam logic [1:0] KIND_STORE    = 2'd0;
  localparam logic [1:0] KIND_BARRIER  = 2'd1;
  localparam logic [1:0] KIND_EMPTY    = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // ==========================================================================
  // Store port register
  // ==========================================================================

  logic                   port_valid;
  logic [1:0]             port_type;
  logic [2:0]             port_thread;
  logic [ADDR_WIDTH-1:5]  port_addr;
  logic [DATA_WIDTH-1:0]  port_data;
  logic [CHUNK_BYTES-1:0] port_be;
  logic                   port_clk;
  logic [1:0]             port_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= st_valid;
    end
  end

  stq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (st_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_type   <= st_type;
    port_thread <= st_thread;
    port_addr   <= st_addr;
    port_data   <= st_data;
    port_be     <= st_be;
  end

  always_comb begin
    case (port_type)
      TYPE_STORE:   port_kind = |port_be ? KIND_STORE : KIND_EMPTY;
      TYPE_BARRIER: port_kind = KIND_BARRIER;
      default:      port_kind = KIND_RESERVED;
    endcase
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [DEPTH-1:0]                        entry_valid;
  logic [DEPTH-1:0][1:0]                   entry_kind;
  logic [DEPTH-1:0][2:0]                   entry_thread;
  logic [DEPTH-1:0][ADDR_WIDTH-1:5]        entry_addr;
  logic [DEPTH-1:0][DATA_WIDTH-1:0]        entry_data;
  logic [DEPTH-1:0][CHUNK_BYTES-1:0]       entry_be;
  logic [DEPTH-1:0][4:0]                   entry_stamp;
  logic [DEPTH-1:0]                        entry_done;
  logic [DEPTH-1:0]                        write_select;
  logic [DEPTH-1:0]                        read_select;
  logic [DEPTH-1:0]                        control_select;
  logic                                    full;
  logic                                    write;
  logic                                    pop;

  assign full  = &entry_valid;
  assign write = port_valid && !full;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    stq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]             kind_q;
    logic [2:0]             thread_q;
    logic [ADDR_WIDTH-1:5]  addr_q;
    logic [DATA_WIDTH-1:0]  data_q;
    logic [CHUNK_BYTES-1:0] be_q;
    logic [4:0]             stamp_q;

    always_ff @(posedge entry_clk) begin
      kind_q   <= port_kind;
      thread_q <= port_thread;
      addr_q   <= port_addr;
      data_q   <= port_data;
      be_q     <= port_be;
      stamp_q  <= snoop_stamp;
    end

    assign entry_kind[i]   = kind_q;
    assign entry_thread[i] = thread_q;
    assign entry_addr[i]   = addr_q;
    assign entry_data[i]   = data_q;
    assign entry_be[i]     = be_q;
    assign entry_stamp[i]  = stamp_q;
  end

  // The done bit of a waiting barrier follows the delivery count in every
  // cycle, because the count can pass the stamp while the barrier waits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_select[i]) begin
        entry_done[i] <= delivery_count == snoop_stamp;
      end else begin
        entry_done[i] <= entry_done[i] || delivery_count == entry_stamp[i];
      end
    end
  end

  // Pointers, one-hot. control_select is a copy of read_select for the
  // head's control fields, so that the pop decision does not wait on the
  // buffers of the wide data mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      write_select   <= DEPTH'(1);
      read_select    <= DEPTH'(1);
      control_select <= DEPTH'(1);
    end else begin
      entry_valid <= (entry_valid | ({DEPTH{write}} & write_select))
                   & ~({DEPTH{pop}} & control_select);
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select    <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        control_select <= {control_select[DEPTH-2:0], control_select[DEPTH-1]};
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  logic                   head_valid;
  logic [1:0]             head_kind;
  logic [2:0]             head_thread;
  logic [ADDR_WIDTH-1:5]  head_addr;
  logic [DATA_WIDTH-1:0]  head_data;
  logic [CHUNK_BYTES-1:0] head_be;
  logic [4:0]             head_stamp;
  logic                   head_done;
  logic [1:0]             head_bank;

  always_comb begin
    head_valid  = 1'b0;
    head_kind   = KIND_STORE;
    head_thread = '0;
    head_bank   = '0;
    head_addr   = '0;
    head_data   = '0;
    head_be     = '0;
    head_stamp  = '0;
    head_done   = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_valid  = head_valid  | (control_select[i] & entry_valid[i]);
      head_kind   = head_kind   | ({2{control_select[i]}} & entry_kind[i]);
      head_thread = head_thread | ({3{control_select[i]}} & entry_thread[i]);
      head_bank   = head_bank   | ({2{control_select[i]}} & entry_addr[i][8:7]);
      head_addr   = head_addr   | ({(ADDR_WIDTH-5){read_select[i]}} & entry_addr[i]);
      head_data   = head_data   | ({DATA_WIDTH{read_select[i]}} & entry_data[i]);
      head_be     = head_be     | ({CHUNK_BYTES{read_select[i]}} & entry_be[i]);
      head_stamp  = head_stamp  | ({5{read_select[i]}} & entry_stamp[i]);
      head_done   = head_done   | (read_select[i] & entry_done[i]);
    end
  end

  // ==========================================================================
  // Pop
  // ==========================================================================

  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_count;
  logic [BANKS-1:0]                   has_credit;
  logic                               barrier_ok;
  logic [BANKS-1:0]                   take;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_credit[b] = credit_count[b] != '0;
    end
  end

  // The slot state takes the allocation one cycle after the pop, so a
  // barrier never pops right behind another barrier.
  assign barrier_ok = &has_credit && slot_ready[head_thread] && !alloc_valid;

  always_comb begin
    pop = 1'b0;
    if (head_valid && !bist_request) begin
      case (head_kind)
        KIND_STORE:   pop = has_credit[head_bank];
        KIND_BARRIER: pop = barrier_ok;
        default:      pop = 1'b1;
      endcase
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take[b] = pop && (head_kind == KIND_BARRIER
                        || (head_kind == KIND_STORE && head_bank == 2'(b)));
    end
  end

  // ==========================================================================
  // Store bus register
  // ==========================================================================

  logic bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid  <= '0;
      alloc_valid <= 1'b0;
    end else begin
      bank_valid  <= take;
      alloc_valid <= pop && head_kind == KIND_BARRIER;
    end
  end

  // The bus loads every head, popped or not, because the banks read it only
  // with bank_valid.
  stq_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bank_barrier <= head_kind == KIND_BARRIER;
    bank_slot    <= head_kind == KIND_BARRIER && slot_next[head_thread];
    bank_thread  <= head_thread;
    bank_tag     <= head_addr[ADDR_WIDTH-1:9];
    bank_chunk   <= head_addr[6:5];
    bank_data    <= head_data;
    bank_be      <= head_be;
    alloc_stamp  <= head_stamp;
    alloc_done   <= head_done || delivery_count == head_stamp;
  end

  // Status copy of QUEUE_EMPTY only. The store bus register is counted
  // because the entry credit that a pop takes reaches the top's empty flop
  // one cycle late. Flops only, since the flag's register feeds a
  // synchronizer.
  assign intake_empty = !port_valid && entry_valid == '0 && bank_valid == '0;

  // ==========================================================================
  // Bank entry credits
  // ==========================================================================

  // Both outcomes of the pop are summed ahead, and take picks one late.
  logic [BANKS-1:0][1:0]              credit_in;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_keep;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_less;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_keep[b] = credit_count[b] + CREDIT_WIDTH'(credit_in[b]);
      credit_less[b] = credit_keep[b] - CREDIT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in    <= '0;
      credit_count <= {BANKS{CREDIT_WIDTH'(ENTRIES)}};
    end else begin
      credit_in <= bank_credit;
      for (int b = 0; b < BANKS; b++) begin
        credit_count[b] <= take[b] ? credit_less[b] : credit_keep[b];
      end
    end
  end

  always_comb begin
    entries_free = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      entries_free = entries_free && credit_count[b] == CREDIT_WIDTH'(ENTRIES);
    end
  end

  // ==========================================================================
  // Store port credits
  // ==========================================================================
  // After reset the six credits are owed and leave one a cycle. A BIST
  // request holds every owed credit until the next reset.

  logic [OWED_WIDTH-1:0] owed;
  logic                  emit;

  assign emit = !bist_request && (pop || owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed      <= OWED_WIDTH'(INTAKE_DEPTH);
      st_credit <= 1'b0;
    end else begin
      owed      <= owed + OWED_WIDTH'(pop) - OWED_WIDTH'(emit);
      st_credit <= emit;
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
      bad_type_event <= 1'b0;
    end else begin
      overflow_event <= port_valid && full;
      bad_type_event <= pop && head_kind == KIND_RESERVED;
    end
  end

endmodule
