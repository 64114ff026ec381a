// ============================================================================
// stq_bank.sv
// Store-gathering bank partition
// ============================================================================

module stq_bank
  import stq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // store bus
  input  logic                     in_valid,
  input  logic                     in_barrier,
  input  logic                     in_slot,
  input  logic [2:0]               in_thread,
  input  logic [TAG_WIDTH-1:0]     in_tag,
  input  logic [1:0]               in_chunk,
  input  logic [DATA_WIDTH-1:0]    in_data,
  input  logic [CHUNK_BYTES-1:0]   in_be,
  output logic [1:0]               in_credit,

  // dispatch
  output logic                     dsp_req_valid,
  output logic [TAG_WIDTH-1:0]     dsp_req_tag,
  output logic [2:0]               dsp_req_thread,
  output logic                     dsp_req_full,
  input  logic                     dsp_gnt,
  input  logic                     dsp_refuse,
  output logic                     dsp_beat_valid,
  output logic [DATA_WIDTH-1:0]    dsp_beat_data,
  output logic [CHUNK_BYTES-1:0]   dsp_beat_be,

  // barriers
  output logic [2*THREADS-1:0]     bar_drained,
  input  logic [2*THREADS-1:0]     bar_release,

  // configuration
  input  logic [TIMEOUT_WIDTH-1:0] cfg_timeout,

  // memory test
  input  logic                     bist_run,
  output logic                     bist_done,
  output logic [3:0]               bist_fail,

  // scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [BANK_CHAINS-1:0]   scan_in,
  output logic [BANK_CHAINS-1:0]   scan_out
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // B1 input registers
  // ==========================================================================

  logic                     reset_n;
  logic                     store_valid;
  logic                     barrier_valid;
  logic                     slot;
  logic [2:0]               thread;
  logic [TAG_WIDTH-1:0]     tag;
  logic [1:0]               chunk;
  logic [DATA_WIDTH-1:0]    data;
  logic [CHUNK_BYTES-1:0]   be;
  logic                     grant;
  logic                     refuse;
  logic [2*THREADS-1:0]     release_slots;
  logic [TIMEOUT_WIDTH-1:0] timeout;
  logic                     bist_select;

  stq_bank_in u_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_barrier    (in_barrier),
    .in_slot       (in_slot),
    .in_thread     (in_thread),
    .in_tag        (in_tag),
    .in_chunk      (in_chunk),
    .in_data       (in_data),
    .in_be         (in_be),
    .dsp_gnt       (dsp_gnt),
    .dsp_refuse    (dsp_refuse),
    .bar_release   (bar_release),
    .cfg_timeout   (cfg_timeout),
    .bist_run      (bist_run),
    .reset_n       (reset_n),
    .store_valid   (store_valid),
    .barrier_valid (barrier_valid),
    .slot          (slot),
    .thread        (thread),
    .tag           (tag),
    .chunk         (chunk),
    .data          (data),
    .be            (be),
    .grant         (grant),
    .refuse        (refuse),
    .release_slots (release_slots),
    .timeout       (timeout),
    .bist_select   (bist_select)
  );

  // ==========================================================================
  // B2 match and entry table
  // ==========================================================================

  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0]                 entry_barrier;
  logic [ENTRIES-1:0]                 entry_slot;
  logic [ENTRIES-1:0][2:0]            entry_thread;
  logic [ENTRIES-1:0][TAG_WIDTH-1:0]  entry_tag;
  logic [ENTRIES-1:0][LINE_BYTES-1:0] entry_mask;
  logic [ENTRIES-1:0]                 entry_full;
  logic [ENTRIES-1:0]                 entry_closed;
  logic [ENTRIES-1:0]                 entry_written;
  logic [ENTRIES-1:0]                 entry_hit;
  logic [ENTRIES-1:0]                 entry_line_wait;
  logic [ENTRIES-1:0][ENTRIES-1:0]    entry_older;
  logic                               merge;
  logic [ENTRIES-1:0]                 release_free;
  logic [ENTRIES-1:0]                 release_close;
  logic [ENTRIES-1:0]                 blocked;
  logic [ENTRIES-1:0]                 dispatch_free;
  logic                               dispatch_free_any;
  logic                               sram_wr_en;
  logic [INDEX_WIDTH+1:0]             sram_wr_addr;
  logic [DATA_WIDTH-1:0]              sram_wr_data;
  logic [CHUNK_BYTES-1:0]             sram_wr_be;

  stq_bank_match u_match (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .store_valid     (store_valid),
    .barrier_valid   (barrier_valid),
    .slot            (slot),
    .thread          (thread),
    .tag             (tag),
    .chunk           (chunk),
    .data            (data),
    .be              (be),
    .timeout         (timeout),
    .release_close   (release_close),
    .free            (release_free | dispatch_free),
    .entry_valid     (entry_valid),
    .entry_barrier   (entry_barrier),
    .entry_slot      (entry_slot),
    .entry_thread    (entry_thread),
    .entry_tag       (entry_tag),
    .entry_mask      (entry_mask),
    .entry_full      (entry_full),
    .entry_closed    (entry_closed),
    .entry_written   (entry_written),
    .entry_hit       (entry_hit),
    .entry_line_wait (entry_line_wait),
    .entry_older     (entry_older),
    .merge           (merge),
    .sram_wr_en      (sram_wr_en),
    .sram_wr_addr    (sram_wr_addr),
    .sram_wr_data    (sram_wr_data),
    .sram_wr_be      (sram_wr_be)
  );

  // ==========================================================================
  // Barriers
  // ==========================================================================

  stq_bank_barrier u_barrier (
    .clk           (clk),
    .rst_n         (reset_n),
    .entry_valid   (entry_valid),
    .entry_barrier (entry_barrier),
    .entry_slot    (entry_slot),
    .entry_thread  (entry_thread),
    .entry_older   (entry_older),
    .release_slots (release_slots),
    .release_free  (release_free),
    .release_close (release_close),
    .blocked       (blocked),
    .bar_drained   (bar_drained)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic                   sram_rd_en;
  logic [INDEX_WIDTH+1:0] sram_rd_addr;
  logic [DATA_WIDTH-1:0]  sram_rd_data;

  stq_bank_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_barrier   (entry_barrier),
    .entry_thread    (entry_thread),
    .entry_tag       (entry_tag),
    .entry_mask      (entry_mask),
    .entry_full      (entry_full),
    .entry_closed    (entry_closed),
    .entry_written   (entry_written),
    .entry_hit       (entry_hit),
    .entry_line_wait (entry_line_wait),
    .entry_older     (entry_older),
    .release_close   (release_close),
    .blocked         (blocked),
    .grant           (grant),
    .refuse          (refuse),
    .dsp_req_valid   (dsp_req_valid),
    .dsp_req_tag     (dsp_req_tag),
    .dsp_req_thread  (dsp_req_thread),
    .dsp_req_full    (dsp_req_full),
    .dsp_beat_valid  (dsp_beat_valid),
    .dsp_beat_data   (dsp_beat_data),
    .dsp_beat_be     (dsp_beat_be),
    .sram_rd_en      (sram_rd_en),
    .sram_rd_addr    (sram_rd_addr),
    .sram_rd_data    (sram_rd_data),
    .free            (dispatch_free),
    .free_any        (dispatch_free_any)
  );

  // ==========================================================================
  // Entry credits
  // ==========================================================================

  stq_bank_credit u_credit (
    .clk          (clk),
    .rst_n        (reset_n),
    .merge        (merge),
    .free_any     (dispatch_free_any),
    .release_free (release_free),
    .in_credit    (in_credit)
  );

  // ==========================================================================
  // B3 SRAMs and memory test
  // ==========================================================================

  logic        test_wr_en;
  logic [5:0]  test_wr_addr;
  logic [63:0] test_wr_data;
  logic        test_rd_en;
  logic [5:0]  test_rd_addr;

  stq_bank_sram u_sram (
    .clk          (clk),
    .wr_en        (sram_wr_en),
    .wr_addr      (sram_wr_addr),
    .wr_data      (sram_wr_data),
    .wr_be        (sram_wr_be),
    .rd_en        (sram_rd_en),
    .rd_addr      (sram_rd_addr),
    .rd_data      (sram_rd_data),
    .bist_select  (bist_select),
    .test_wr_en   (test_wr_en),
    .test_wr_addr (test_wr_addr),
    .test_wr_data (test_wr_data),
    .test_rd_en   (test_rd_en),
    .test_rd_addr (test_rd_addr)
  );

  stq_bank_bist u_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_select  (bist_select),
    .rd_data      (sram_rd_data),
    .test_wr_en   (test_wr_en),
    .test_wr_addr (test_wr_addr),
    .test_wr_data (test_wr_data),
    .test_rd_en   (test_rd_en),
    .test_rd_addr (test_rd_addr),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

endmodule
