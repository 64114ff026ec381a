// ============================================================================
// stq_top.sv
// Store-gathering queue top level
// ============================================================================

module stq_top
  import stq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // store port
  input  logic                   st_valid,
  input  logic [1:0]             st_type,
  input  logic [2:0]             st_thread,
  input  logic [ADDR_WIDTH-1:0]  st_addr,
  input  logic [DATA_WIDTH-1:0]  st_data,
  input  logic [CHUNK_BYTES-1:0] st_be,
  output logic                   st_credit,

  // L1 invalidation
  output logic                   st_inv_valid,
  output logic [LINE_WIDTH-1:0]  st_inv_addr,
  input  logic                   st_inv_ready,

  // fabric request
  output logic                   fab_req_valid,
  output logic [63:0]            fab_req,
  input  logic                   fab_req_ready,

  // fabric data grant
  input  logic                   fab_gnt_valid,
  input  logic [4:0]             fab_gnt_tag,
  output logic                   fab_gnt_ready,

  // fabric data
  output logic                   fab_dat_valid,
  output logic [DATA_WIDTH-1:0]  fab_dat,
  output logic [CHUNK_BYTES-1:0] fab_dat_be,
  output logic [4:0]             fab_dat_tag,
  output logic                   fab_dat_last,
  input  logic                   fab_dat_ready,

  // fabric acknowledgment
  input  logic                   fab_ack_valid,
  input  logic [4:0]             fab_ack_tag,
  input  logic                   fab_ack_err,
  output logic                   fab_ack_ready,

  // fabric snoop
  input  logic                   fab_snp_valid,
  input  logic [LINE_WIDTH-1:0]  fab_snp_addr,
  output logic                   fab_snp_ready,

  // ring link
  input  logic [287:0]           ring_eastbound_in,
  output logic [287:0]           ring_eastbound_out,
  input  logic [287:0]           ring_westbound_in,
  output logic [287:0]           ring_westbound_out,

  // APB3
  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // TAP
  input  logic                   tap_tck,
  input  logic                   tap_trst_n,
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic             reset_n;
  logic             apb_reset_n;
  logic             apb_clk_reset_n;
  logic [BANKS-1:0] bank_reset_n;

  stq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  stq_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // The clk side of the APB crossings takes the APB reset through a plain
  // synchronizer, without the test bypass, so that the pin reaches no clk
  // register but this one in any mode.
  stq_sync u_apb_clk_reset_sync (
    .clk (clk),
    .d   (apb_presetn),
    .q   (apb_clk_reset_n)
  );

  // one registered copy per bank
  always_ff @(posedge clk) begin
    bank_reset_n <= {BANKS{reset_n}};
  end

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // snoop counts
  logic [4:0]                         snoop_stamp;
  logic [4:0]                         delivery_count;

  // barrier slots
  logic [THREADS-1:0]                 slot_ready;
  logic [THREADS-1:0]                 slot_next;
  logic                               bar_alloc_valid;
  logic [4:0]                         bar_alloc_stamp;
  logic                               bar_alloc_done;
  logic [2*THREADS-1:0]               bar_release;
  logic [BANKS-1:0][2*THREADS-1:0]    bar_drained;

  // store bus
  logic [BANKS-1:0]                   in_valid;
  logic                               in_barrier;
  logic                               in_slot;
  logic [2:0]                         in_thread;
  logic [TAG_WIDTH-1:0]               in_tag;
  logic [1:0]                         in_chunk;
  logic [DATA_WIDTH-1:0]              in_data;
  logic [CHUNK_BYTES-1:0]             in_be;
  logic [BANKS-1:0][1:0]              in_credit;

  // dispatch
  logic [BANKS-1:0]                   dsp_req_valid;
  logic [BANKS-1:0][TAG_WIDTH-1:0]    dsp_req_tag;
  logic [BANKS-1:0][2:0]              dsp_req_thread;
  logic [BANKS-1:0]                   dsp_req_full;
  logic [BANKS-1:0]                   dsp_gnt;
  logic [BANKS-1:0]                   dsp_refuse;
  logic [BANKS-1:0]                   dsp_beat_valid;
  logic [BANKS-1:0][DATA_WIDTH-1:0]   dsp_beat_data;
  logic [BANKS-1:0][CHUNK_BYTES-1:0]  dsp_beat_be;

  // machines
  logic                               alloc_valid;
  logic [4:0]                         alloc_machine;
  logic [1:0]                         alloc_bank;
  logic [2:0]                         alloc_thread;
  logic [MACHINES-1:0]                machine_requested;
  logic [MACHINES-1:0][2:0]           machine_thread;
  logic                               machines_free;
  logic                               free_valid;
  logic [4:0]                         free_machine;
  logic [2:0]                         free_thread;

  // line buffer
  logic                               lb_wr_en;
  logic [6:0]                         lb_wr_addr;
  logic [DATA_WIDTH-1:0]              lb_wr_data;
  logic                               lb_rd_en;
  logic [6:0]                         lb_rd_addr;
  logic [DATA_WIDTH-1:0]              lb_rd_data;

  // configuration, status and BIST
  logic [TIMEOUT_WIDTH-1:0]           cfg_timeout;
  logic [4:0]                         err_event;
  logic                               entries_free;
  logic                               queue_empty;
  logic                               intake_empty;
  logic                               snoop_empty;
  logic                               status_empty;
  logic                               bist_start_level;
  logic                               bist_request;
  logic                               bist_run;
  logic [BANKS-1:0]                   bank_bist_done;
  logic [4*BANKS-1:0]                 bank_bist_fail;
  logic                               linebuf_bist_done;
  logic [3:0]                         linebuf_bist_fail;
  logic                               bist_done;
  logic [19:0]                        bist_fail;
  logic                               bist_running;

  // ==========================================================================
  // Intake
  // ==========================================================================

  stq_intake u_intake (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .st_valid       (st_valid),
    .st_type        (st_type),
    .st_thread      (st_thread),
    .st_addr        (st_addr[ADDR_WIDTH-1:5]),
    .st_data        (st_data),
    .st_be          (st_be),
    .st_credit      (st_credit),
    .snoop_stamp    (snoop_stamp),
    .delivery_count (delivery_count),
    .slot_ready     (slot_ready),
    .slot_next      (slot_next),
    .alloc_valid    (bar_alloc_valid),
    .alloc_stamp    (bar_alloc_stamp),
    .alloc_done     (bar_alloc_done),
    .bank_valid     (in_valid),
    .bank_barrier   (in_barrier),
    .bank_slot      (in_slot),
    .bank_thread    (in_thread),
    .bank_tag       (in_tag),
    .bank_chunk     (in_chunk),
    .bank_data      (in_data),
    .bank_be        (in_be),
    .bank_credit    (in_credit),
    .bist_request   (bist_request),
    .entries_free   (entries_free),
    .intake_empty   (intake_empty),
    .overflow_event (err_event[0]),
    .bad_type_event (err_event[1])
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  stq_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_reset_n[0]),
    .in_valid       (in_valid[0]),
    .in_barrier     (in_barrier),
    .in_slot        (in_slot),
    .in_thread      (in_thread),
    .in_tag         (in_tag),
    .in_chunk       (in_chunk),
    .in_data        (in_data),
    .in_be          (in_be),
    .in_credit      (in_credit[0]),
    .dsp_req_valid  (dsp_req_valid[0]),
    .dsp_req_tag    (dsp_req_tag[0]),
    .dsp_req_thread (dsp_req_thread[0]),
    .dsp_req_full   (dsp_req_full[0]),
    .dsp_gnt        (dsp_gnt[0]),
    .dsp_refuse     (dsp_refuse[0]),
    .dsp_beat_valid (dsp_beat_valid[0]),
    .dsp_beat_data  (dsp_beat_data[0]),
    .dsp_beat_be    (dsp_beat_be[0]),
    .bar_drained    (bar_drained[0]),
    .bar_release    (bar_release),
    .cfg_timeout    (cfg_timeout),
    .bist_run       (bist_run),
    .bist_done      (bank_bist_done[0]),
    .bist_fail      (bank_bist_fail[3:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  stq_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_reset_n[1]),
    .in_valid       (in_valid[1]),
    .in_barrier     (in_barrier),
    .in_slot        (in_slot),
    .in_thread      (in_thread),
    .in_tag         (in_tag),
    .in_chunk       (in_chunk),
    .in_data        (in_data),
    .in_be          (in_be),
    .in_credit      (in_credit[1]),
    .dsp_req_valid  (dsp_req_valid[1]),
    .dsp_req_tag    (dsp_req_tag[1]),
    .dsp_req_thread (dsp_req_thread[1]),
    .dsp_req_full   (dsp_req_full[1]),
    .dsp_gnt        (dsp_gnt[1]),
    .dsp_refuse     (dsp_refuse[1]),
    .dsp_beat_valid (dsp_beat_valid[1]),
    .dsp_beat_data  (dsp_beat_data[1]),
    .dsp_beat_be    (dsp_beat_be[1]),
    .bar_drained    (bar_drained[1]),
    .bar_release    (bar_release),
    .cfg_timeout    (cfg_timeout),
    .bist_run       (bist_run),
    .bist_done      (bank_bist_done[1]),
    .bist_fail      (bank_bist_fail[7:4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  stq_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_reset_n[2]),
    .in_valid       (in_valid[2]),
    .in_barrier     (in_barrier),
    .in_slot        (in_slot),
    .in_thread      (in_thread),
    .in_tag         (in_tag),
    .in_chunk       (in_chunk),
    .in_data        (in_data),
    .in_be          (in_be),
    .in_credit      (in_credit[2]),
    .dsp_req_valid  (dsp_req_valid[2]),
    .dsp_req_tag    (dsp_req_tag[2]),
    .dsp_req_thread (dsp_req_thread[2]),
    .dsp_req_full   (dsp_req_full[2]),
    .dsp_gnt        (dsp_gnt[2]),
    .dsp_refuse     (dsp_refuse[2]),
    .dsp_beat_valid (dsp_beat_valid[2]),
    .dsp_beat_data  (dsp_beat_data[2]),
    .dsp_beat_be    (dsp_beat_be[2]),
    .bar_drained    (bar_drained[2]),
    .bar_release    (bar_release),
    .cfg_timeout    (cfg_timeout),
    .bist_run       (bist_run),
    .bist_done      (bank_bist_done[2]),
    .bist_fail      (bank_bist_fail[11:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  stq_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_reset_n[3]),
    .in_valid       (in_valid[3]),
    .in_barrier     (in_barrier),
    .in_slot        (in_slot),
    .in_thread      (in_thread),
    .in_tag         (in_tag),
    .in_chunk       (in_chunk),
    .in_data        (in_data),
    .in_be          (in_be),
    .in_credit      (in_credit[3]),
    .dsp_req_valid  (dsp_req_valid[3]),
    .dsp_req_tag    (dsp_req_tag[3]),
    .dsp_req_thread (dsp_req_thread[3]),
    .dsp_req_full   (dsp_req_full[3]),
    .dsp_gnt        (dsp_gnt[3]),
    .dsp_refuse     (dsp_refuse[3]),
    .dsp_beat_valid (dsp_beat_valid[3]),
    .dsp_beat_data  (dsp_beat_data[3]),
    .dsp_beat_be    (dsp_beat_be[3]),
    .bar_drained    (bar_drained[3]),
    .bar_release    (bar_release),
    .cfg_timeout    (cfg_timeout),
    .bist_run       (bist_run),
    .bist_done      (bank_bist_done[3]),
    .bist_fail      (bank_bist_fail[15:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // ==========================================================================
  // Dispatch and fabric
  // ==========================================================================

  stq_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .req_valid         (dsp_req_valid),
    .req_tag           (dsp_req_tag),
    .req_thread        (dsp_req_thread),
    .req_full          (dsp_req_full),
    .gnt               (dsp_gnt),
    .refuse            (dsp_refuse),
    .fab_req_valid     (fab_req_valid),
    .fab_req           (fab_req),
    .fab_req_ready     (fab_req_ready),
    .alloc_valid       (alloc_valid),
    .alloc_machine     (alloc_machine),
    .alloc_bank        (alloc_bank),
    .alloc_thread      (alloc_thread),
    .machine_requested (machine_requested),
    .machine_thread    (machine_thread),
    .machines_free     (machines_free),
    .free_valid        (free_valid),
    .free_machine      (free_machine)
  );

  stq_linebuf u_linebuf (
    .clk       (clk),
    .rst_n     (reset_n),
    .wr_en     (lb_wr_en),
    .wr_addr   (lb_wr_addr),
    .wr_data   (lb_wr_data),
    .rd_en     (lb_rd_en),
    .rd_addr   (lb_rd_addr),
    .rd_data   (lb_rd_data),
    .bist_run  (bist_run),
    .bist_done (linebuf_bist_done),
    .bist_fail (linebuf_bist_fail)
  );

  stq_fabric_data u_fabric_data (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_machine     (alloc_machine),
    .alloc_bank        (alloc_bank),
    .beat_valid        (dsp_beat_valid),
    .beat_data         (dsp_beat_data),
    .beat_be           (dsp_beat_be),
    .lb_wr_en          (lb_wr_en),
    .lb_wr_addr        (lb_wr_addr),
    .lb_wr_data        (lb_wr_data),
    .lb_rd_en          (lb_rd_en),
    .lb_rd_addr        (lb_rd_addr),
    .lb_rd_data        (lb_rd_data),
    .machine_requested (machine_requested),
    .machine_thread    (machine_thread),
    .free_valid        (free_valid),
    .free_machine      (free_machine),
    .free_thread       (free_thread),
    .fab_gnt_valid     (fab_gnt_valid),
    .fab_gnt_tag       (fab_gnt_tag),
    .fab_gnt_ready     (fab_gnt_ready),
    .fab_dat_valid     (fab_dat_valid),
    .fab_dat           (fab_dat),
    .fab_dat_be        (fab_dat_be),
    .fab_dat_tag       (fab_dat_tag),
    .fab_dat_last      (fab_dat_last),
    .fab_dat_ready     (fab_dat_ready),
    .fab_ack_valid     (fab_ack_valid),
    .fab_ack_tag       (fab_ack_tag),
    .fab_ack_err       (fab_ack_err),
    .fab_ack_ready     (fab_ack_ready),
    .bad_gnt_event     (err_event[2]),
    .bad_ack_event     (err_event[3]),
    .ack_error_event   (err_event[4])
  );

  // ==========================================================================
  // Barriers and snoops
  // ==========================================================================

  stq_barrier u_barrier (
    .clk            (clk),
    .rst_n          (reset_n),
    .alloc_valid    (bar_alloc_valid),
    .alloc_thread   (in_thread),
    .alloc_slot     (in_slot),
    .alloc_stamp    (bar_alloc_stamp),
    .alloc_done     (bar_alloc_done),
    .slot_ready     (slot_ready),
    .slot_next      (slot_next),
    .delivery_count (delivery_count),
    .issue_valid    (alloc_valid),
    .issue_thread   (alloc_thread),
    .ack_valid      (free_valid),
    .ack_thread     (free_thread),
    .bar_drained    (bar_drained),
    .bar_release    (bar_release)
  );

  stq_snoop u_snoop (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .fab_snp_valid  (fab_snp_valid),
    .fab_snp_addr   (fab_snp_addr),
    .fab_snp_ready  (fab_snp_ready),
    .st_inv_valid   (st_inv_valid),
    .st_inv_addr    (st_inv_addr),
    .st_inv_ready   (st_inv_ready),
    .snoop_stamp    (snoop_stamp),
    .delivery_count (delivery_count),
    .snoop_empty    (snoop_empty)
  );

  // ==========================================================================
  // Ring link
  // ==========================================================================

  stq_ring u_ring (
    .clk           (clk),
    .eastbound_in  (ring_eastbound_in),
    .westbound_in  (ring_westbound_in),
    .eastbound_out (ring_eastbound_out),
    .westbound_out (ring_westbound_out)
  );

  // ==========================================================================
  // Registers, TAP and BIST
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= entries_free && machines_free;
    end
  end

  // The status copy also counts the intake and the snoop path. BIST start
  // keeps the flop alone, because a BIST request freezes the intake FIFO.
  assign status_empty = queue_empty && intake_empty && snoop_empty;

  stq_apb u_apb (
    .apb_pclk      (apb_pclk),
    .apb_rst_n     (apb_reset_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (reset_n),
    .apb_rst_clk_n (apb_clk_reset_n),
    .cfg_timeout   (cfg_timeout),
    .err_event     (err_event),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .queue_empty   (status_empty)
  );

  stq_tap u_tap (
    .tap_tck          (tap_tck),
    .tap_trst_n       (tap_trst_n),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .bist_start_level (bist_start_level),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  stq_mbist u_mbist (
    .clk              (clk),
    .rst_n            (reset_n),
    .bist_start_level (bist_start_level),
    .queue_empty      (queue_empty),
    .bist_request     (bist_request),
    .bist_run         (bist_run),
    .bank_done        (bank_bist_done),
    .bank_fail        (bank_bist_fail),
    .linebuf_done     (linebuf_bist_done),
    .linebuf_fail     (linebuf_bist_fail),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_running     (bist_running)
  );

endmodule
