// ============================================================================
// stq_bank_match.sv
// Tag match, merge and allocation
// ============================================================================

module stq_bank_match
  import stq_pkg::*;
#(
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // store bus from B1
  input  logic                                   store_valid,
  input  logic                                   barrier_valid,
  input  logic                                   slot,
  input  logic [2:0]                             thread,
  input  logic [TAG_WIDTH-1:0]                   tag,
  input  logic [1:0]                             chunk,
  input  logic [DATA_WIDTH-1:0]                  data,
  input  logic [CHUNK_BYTES-1:0]                 be,
  input  logic [TIMEOUT_WIDTH-1:0]               timeout,

  // closes and frees from the barrier and dispatch units
  input  logic [ENTRIES-1:0]                     release_close,
  input  logic [ENTRIES-1:0]                     free,

  // entry table
  output logic [ENTRIES-1:0]                     entry_valid,
  output logic [ENTRIES-1:0]                     entry_barrier,
  output logic [ENTRIES-1:0]                     entry_slot,
  output logic [ENTRIES-1:0][2:0]                entry_thread,
  output logic [ENTRIES-1:0][TAG_WIDTH-1:0]      entry_tag,
  output logic [ENTRIES-1:0][LINE_BYTES-1:0]     entry_mask,
  output logic [ENTRIES-1:0]                     entry_full,
  output logic [ENTRIES-1:0]                     entry_closed,
  output logic [ENTRIES-1:0]                     entry_written,
  output logic [ENTRIES-1:0]                     entry_hit,
  output logic [ENTRIES-1:0]                     entry_line_wait,
  output logic [ENTRIES-1:0][ENTRIES-1:0]        entry_older,
  output logic                                   merge,

  // SRAM write port
  output logic                                   sram_wr_en,
  output logic [INDEX_WIDTH+1:0]                 sram_wr_addr,
  output logic [DATA_WIDTH-1:0]                  sram_wr_data,
  output logic [CHUNK_BYTES-1:0]                 sram_wr_be
);

  // ==========================================================================
  // Timeout clock
  // ==========================================================================
  // A free entry keeps loading now + timeout, so the value held from its
  // allocation is its deadline. The 12-bit wrap is safe because a deadline is
  // never more than 4095 cycles ahead.

  logic [TIMEOUT_WIDTH-1:0] now;
  logic [TIMEOUT_WIDTH-1:0] deadline_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  assign deadline_next = now + timeout;

  // ==========================================================================
  // Compare against every entry
  // ==========================================================================

  logic [ENTRIES-1:0][TIMEOUT_WIDTH-1:0] entry_deadline;
  logic [ENTRIES-1:0]                    entry_open;
  logic [ENTRIES-1:0]                    tag_equal;
  logic [ENTRIES-1:0]                    thread_equal;
  logic [ENTRIES-1:0]                    hit;
  logic [ENTRIES-1:0]                    timed_out;
  logic [ENTRIES-1:0]                    store_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_full[e]   = &entry_mask[e];
      store_entry[e]  = entry_valid[e] && !entry_barrier[e];
      entry_open[e]   = store_entry[e] && !entry_closed[e] && !entry_full[e];
      tag_equal[e]    = entry_tag[e] == tag;
      thread_equal[e] = entry_thread[e] == thread;
      hit[e]          = store_valid && entry_open[e] && tag_equal[e] && thread_equal[e];
      timed_out[e]    = entry_deadline[e] == now;
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic                   hit_any;
  logic                   allocate;
  logic [ENTRIES-1:0]     free_entries;
  logic [ENTRIES-1:0]     lowest_free;
  logic [ENTRIES-1:0]     alloc;
  logic [INDEX_WIDTH-1:0] hit_index;
  logic [INDEX_WIDTH-1:0] free_index;

  assign entry_hit    = hit;
  assign hit_any      = |hit;
  assign allocate     = barrier_valid || (store_valid && !hit_any);
  assign free_entries = ~entry_valid;
  assign lowest_free  = free_entries & (~free_entries + 1'b1);
  assign alloc        = allocate ? lowest_free : '0;

  always_comb begin
    hit_index  = '0;
    free_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (hit[e]) begin
        hit_index = hit_index | INDEX_WIDTH'(e);
      end
      if (lowest_free[e]) begin
        free_index = free_index | INDEX_WIDTH'(e);
      end
    end
  end

  // ==========================================================================
  // Closes
  // ==========================================================================
  // A store of another thread to the line closes the open entry whether or
  // not it hits elsewhere, because a hit proves no other entry is open for
  // the line. This keeps the close off the hit and allocation path.

  logic [ENTRIES-1:0] close_now;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      close_now[e] = entry_full[e]
                  || timed_out[e]
                  || (barrier_valid && thread_equal[e])
                  || (store_valid && tag_equal[e] && !thread_equal[e])
                  || release_close[e];
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_closed  <= '0;
      entry_written <= '0;
    end else begin
      entry_valid   <= alloc | (entry_valid & ~free);
      entry_closed  <= entry_valid & (entry_closed | close_now);
      entry_written <= store_valid ? (hit | alloc) : '0;
    end
  end

  // age matrix
  // Row e loads the valid entries while e is free, so at allocation it holds
  // every older entry. A freeing entry is cleared from every row.
  logic [ENTRIES-1:0] keep;

  assign keep = entry_valid & ~free;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (e == f) begin
          entry_older[e][f] <= 1'b0;
        end else if (entry_valid[e]) begin
          entry_older[e][f] <= entry_older[e][f] && keep[f];
        end else begin
          entry_older[e][f] <= keep[f];
        end
      end
    end
  end

  // ==========================================================================
  // Fields loaded while the entry is free
  // ==========================================================================

  logic [LINE_BYTES-1:0] line_be;

  always_comb begin
    for (int k = 0; k < LINE_BYTES; k++) begin
      line_be[k] = store_valid && chunk == 2'(k / CHUNK_BYTES) && be[k % CHUNK_BYTES];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                     field_clk;
    logic                     mask_clk;
    logic                     barrier_q;
    logic                     slot_q;
    logic [2:0]               thread_q;
    logic [TAG_WIDTH-1:0]     tag_q;
    logic [TIMEOUT_WIDTH-1:0] deadline_q;
    logic [ENTRIES-1:0]       line_older_q;
    logic [LINE_BYTES-1:0]    mask_q;

    stq_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (!entry_valid[e]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      barrier_q    <= barrier_valid;
      slot_q       <= slot;
      thread_q     <= thread;
      tag_q        <= tag;
      deadline_q   <= deadline_next;
      line_older_q <= store_entry & tag_equal;
    end

    // mask loads the store's bytes at allocation and ORs them in on a hit
    stq_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (!entry_valid[e] || hit[e]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_q <= line_be | (mask_q & {LINE_BYTES{entry_valid[e]}});
    end

    assign entry_barrier[e]    = barrier_q;
    assign entry_slot[e]       = slot_q;
    assign entry_thread[e]     = thread_q;
    assign entry_tag[e]        = tag_q;
    assign entry_deadline[e]   = deadline_q;
    assign entry_mask[e]       = mask_q;
    assign entry_line_wait[e]  = |(line_older_q & entry_older[e]);
  end

  // ==========================================================================
  // SRAM write register (B2 to B3)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_wr_en <= 1'b0;
      merge      <= 1'b0;
    end else begin
      sram_wr_en <= store_valid;
      merge      <= store_valid && hit_any;
    end
  end

  always_ff @(posedge clk) begin
    sram_wr_addr <= {hit_any ? hit_index : free_index, chunk};
  end

  // one gate a 64-bit lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_write_lane
    logic        lane_clk;
    logic [63:0] data_q;
    logic [7:0]  be_q;

    stq_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (store_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= data[lane*64 +: 64];
      be_q   <= be[lane*8 +: 8];
    end

    assign sram_wr_data[lane*64 +: 64] = data_q;
    assign sram_wr_be[lane*8 +: 8]     = be_q;
  end

endmodule
