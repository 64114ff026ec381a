// ============================================================================
// stq_tb.sv
// Top-level testbench of the store queue
// ============================================================================

module stq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import stq_ref_model::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_ERR    = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;

  localparam logic [31:0] ID_VALUE     = 32'h5354_5101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0001_5A11;

  localparam logic [31:0] ERR_STORE_OVERFLOW = 32'h01;
  localparam logic [31:0] ERR_BAD_TYPE       = 32'h02;
  localparam logic [31:0] ERR_BAD_GNT_TAG    = 32'h04;
  localparam logic [31:0] ERR_BAD_ACK_TAG    = 32'h08;
  localparam logic [31:0] ERR_ACK_ERROR      = 32'h10;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  // slack on top of a timeout before a lone partial line must be requested
  localparam int GATHER_SLACK = 24;

  // apb_pclk cycles from an error event's clk cycle to a read that sees it
  localparam int ERR_VISIBLE_EDGES = 4;

  // The start level is synchronized into clk before the intake stops, so
  // credits may still come back for this many cycles after Update-DR.
  localparam int BIST_STOP_CYCLES = 12;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         tap_tck     = 1'b0;
  logic         tap_trst_n  = 1'b0;

  logic         st_valid     = 1'b0;
  logic [1:0]   st_type      = '0;
  logic [2:0]   st_thread    = '0;
  logic [49:0]  st_addr      = '0;
  logic [255:0] st_data      = '0;
  logic [31:0]  st_be        = '0;
  logic         st_credit;
  logic         st_inv_valid;
  logic [42:0]  st_inv_addr;
  logic         st_inv_ready = 1'b0;

  logic         fab_req_valid;
  logic [63:0]  fab_req;
  logic         fab_req_ready = 1'b0;
  logic         fab_gnt_valid = 1'b0;
  logic [4:0]   fab_gnt_tag   = '0;
  logic         fab_gnt_ready;
  logic         fab_dat_valid;
  logic [255:0] fab_dat;
  logic [31:0]  fab_dat_be;
  logic [4:0]   fab_dat_tag;
  logic         fab_dat_last;
  logic         fab_dat_ready = 1'b0;
  logic         fab_ack_valid = 1'b0;
  logic [4:0]   fab_ack_tag   = '0;
  logic         fab_ack_err   = 1'b0;
  logic         fab_ack_ready;
  logic         fab_snp_valid = 1'b0;
  logic [42:0]  fab_snp_addr  = '0;
  logic         fab_snp_ready;

  logic [287:0] ring_eastbound_in = '0;
  logic [287:0] ring_eastbound_out;
  logic [287:0] ring_westbound_in = '0;
  logic [287:0] ring_westbound_out;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [51:0]  scan_in   = '0;
  logic [51:0]  scan_out;

  stq_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .st_valid           (st_valid),
    .st_type            (st_type),
    .st_thread          (st_thread),
    .st_addr            (st_addr),
    .st_data            (st_data),
    .st_be              (st_be),
    .st_credit          (st_credit),
    .st_inv_valid       (st_inv_valid),
    .st_inv_addr        (st_inv_addr),
    .st_inv_ready       (st_inv_ready),
    .fab_req_valid      (fab_req_valid),
    .fab_req            (fab_req),
    .fab_req_ready      (fab_req_ready),
    .fab_gnt_valid      (fab_gnt_valid),
    .fab_gnt_tag        (fab_gnt_tag),
    .fab_gnt_ready      (fab_gnt_ready),
    .fab_dat_valid      (fab_dat_valid),
    .fab_dat            (fab_dat),
    .fab_dat_be         (fab_dat_be),
    .fab_dat_tag        (fab_dat_tag),
    .fab_dat_last       (fab_dat_last),
    .fab_dat_ready      (fab_dat_ready),
    .fab_ack_valid      (fab_ack_valid),
    .fab_ack_tag        (fab_ack_tag),
    .fab_ack_err        (fab_ack_err),
    .fab_ack_ready      (fab_ack_ready),
    .fab_snp_valid      (fab_snp_valid),
    .fab_snp_addr       (fab_snp_addr),
    .fab_snp_ready      (fab_snp_ready),
    .ring_eastbound_in  (ring_eastbound_in),
    .ring_eastbound_out (ring_eastbound_out),
    .ring_westbound_in  (ring_westbound_in),
    .ring_westbound_out (ring_westbound_out),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .tap_tck            (tap_tck),
    .tap_trst_n         (tap_trst_n),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  stq_tb_apb u_apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  stq_tb_tap u_tap (
    .tap_tck (tap_tck),
    .tap_tms (tap_tms),
    .tap_tdi (tap_tdi),
    .tap_tdo (tap_tdo)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name  = "random";
  int    seed       = 1;
  real   clk_period = 1.111;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each high phase is rounded to the picosecond, and the low phase takes the
  // rest, so the period stays exact. The three clocks start at unrelated
  // phases.
  initial begin
    real high;
    #0.3;
    high = real'(longint'(clk_period * 500.0)) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  initial begin
    #2.37;
    forever begin
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
      #5.0;
    end
  end

  localparam real TCK_PERIOD = 40.0;

  initial begin
    #7.13;
    forever begin
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return rand_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) data[i*32 +: 32] = rand32();
    return data;
  endfunction

  function automatic logic [287:0] random_ring();
    logic [287:0] data;
    for (int i = 0; i < 9; i++) data[i*32 +: 32] = rand32();
    return data;
  endfunction

  // one draw a statement, because operands are evaluated in no fixed order
  function automatic logic [42:0] random_line();
    logic [42:0] line;
    line[31:0]  = rand32();
    line[42:32] = 11'(rand32());
    return line;
  endfunction

  function automatic logic [49:0] random_addr();
    logic [49:0] addr;
    addr[31:0]  = rand32();
    addr[49:32] = 18'(rand32());
    return addr;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  store_queue_model model;

  // cycle c ends at rising edge c
  int cyc            = 1;
  int judge_from     = 1 << 30;
  int cycle_limit    = 1 << 30;
  int stall_limit    = 3000;
  int last_progress  = 0;

  // queue reset
  bit in_reset        = 1'b1;
  int reset_fall      = 0;
  int reset_edge      = 0;
  int initial_credits = 0;
  int last_credit     = 0;
  int ready_from      = 1 << 30;
  int no_credit_from  = 1 << 30;
  bit reset_garbage   = 1'b0;
  bit reset_offer     = 1'b0;

  // core
  transfer_t core_queue[$];
  int        credits       = 0;
  bit        core_hold     = 1'b0;
  int        core_idle_pct = 0;

  // stimulus generators
  typedef enum int {GEN_NONE, GEN_RANDOM, GEN_STREAM} gen_mode_t;
  gen_mode_t   gen_mode     = GEN_NONE;
  int          gen_left     = 0;
  int          barrier_pct  = 0;
  int          burst_pct    = 20;
  int          stream_line  = 0;
  logic [42:0] line_pool[16];

  // fabric
  int  req_ready_pct   = 100;
  int  dat_ready_pct   = 100;
  int  inv_ready_pct   = 100;
  int  inv_allow       = -1;
  int  grant_delay_max = 0;
  int  ack_delay_max   = 0;
  bit  grant_in_order  = 1'b1;
  bit  ack_in_order    = 1'b1;
  bit  grants_on       = 1'b1;
  bit  acks_on         = 1'b1;
  bit  hold_ack_line[logic [42:0]];
  bit  error_ack_line[logic [42:0]];
  int  forced_grants[$];
  int  forced_acks[$];
  bit  fabric_requested[32];
  bit  fabric_sent[32];
  int  fabric_grant_at[32];
  int  fabric_ack_at[32];
  int  fabric_order[32];
  int  fabric_sequence = 0;
  bit  gnt_waiting     = 1'b0;
  bit  ack_waiting     = 1'b0;

  // snoops
  logic [42:0] snoop_queue[$];
  int          snoop_pct   = 0;
  bit          snp_waiting = 1'b0;
  int          snoops_taken = 0;
  bit          release_on_snoop = 1'b0;
  realtime     delivery_time    = 0.0;

  // previous cycle, for the hold rule
  logic         last_req_valid = 1'b0;
  logic         last_req_taken = 1'b0;
  logic [63:0]  last_req       = '0;
  logic         last_dat_valid = 1'b0;
  logic         last_dat_taken = 1'b0;
  logic [255:0] last_dat       = '0;
  logic [31:0]  last_dat_be    = '0;
  logic [4:0]   last_dat_tag   = '0;
  logic         last_dat_last  = 1'b0;
  bit           dat_held       = 1'b0;
  logic         last_inv_valid = 1'b0;
  logic         last_inv_taken = 1'b0;
  logic [42:0]  last_inv_addr  = '0;
  logic [287:0] last_east      = '0;
  logic [287:0] last_west      = '0;

  // throughput window
  bit window_on     = 1'b0;
  int window_cycles = 0;
  int window_stores = 0;
  int window_lines  = 0;

  // timeout in use
  int timeout_now = 64;

  // error events: the clk edge that ends the event's cycle
  realtime event_time       = 0.0;
  int      event_count      = 0;
  bit      gnt_forced       = 1'b0;
  bit      ack_forced       = 1'b0;
  int      credit_events    = 0;

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  // Runs a quarter period after every rising clk edge. It judges what the
  // design offers in the new cycle, decides the inputs of that cycle, and
  // hands the transfers of the cycle to the model, so every transfer is known
  // before the edge that samples it and no event order can race.
  initial begin
    model = new();
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      step();
    end
  end

  function automatic void step();
    bit        judge;
    bit        credit_seen;
    bit        req_new;
    bit        dat_new;
    bit        inv_new;
    bit        req_taken;
    bit        dat_taken;
    bit        inv_taken;
    bit        gnt_taken;
    bit        ack_taken;
    bit        snp_taken;
    bit        sent;
    transfer_t t;

    cyc++;
    judge = cyc >= judge_from;
    if (cyc > cycle_limit)
      bench_fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cyc));

    // ring link, which no reset stops
    if (cyc >= 4) begin
      if (ring_eastbound_out !== last_east)
        bench_fail($sformatf("cycle %0d: ring_eastbound_out is not the input of the previous cycle", cyc));
      if (ring_westbound_out !== last_west)
        bench_fail($sformatf("cycle %0d: ring_westbound_out is not the input of the previous cycle", cyc));
    end
    ring_eastbound_in = random_ring();
    ring_westbound_in = random_ring();
    last_east         = ring_eastbound_in;
    last_west         = ring_westbound_in;

    // ------------------------------------------------------------------------
    // Queue reset
    // ------------------------------------------------------------------------

    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset   = 1'b1;
        reset_fall = cyc;
        enter_reset();
      end
      if (reset_fall == 0) reset_fall = cyc;
      if (judge_from > reset_fall + 3) judge_from = reset_fall + 3;
      if (cyc >= reset_fall + 3) begin
        if ({st_credit, st_inv_valid, fab_req_valid, fab_dat_valid, fab_gnt_ready, fab_ack_ready, fab_snp_ready} !== 7'b0)
          bench_fail($sformatf("cycle %0d: in reset st_credit %b st_inv_valid %b fab_req_valid %b fab_dat_valid %b fab_gnt_ready %b fab_ack_ready %b fab_snp_ready %b, all must be 0",
                               cyc, st_credit, st_inv_valid, fab_req_valid, fab_dat_valid, fab_gnt_ready, fab_ack_ready, fab_snp_ready));
      end

      // the core sends nothing it may send, the fabric has cancelled
      st_valid = 1'b0;
      if (reset_garbage || (reset_offer && cyc >= reset_fall + 3)) begin
        st_valid  = 1'b1;
        st_type   = 2'(rand32());
        st_thread = 3'(rand32());
        st_addr   = random_addr();
        st_data   = random_data();
        st_be     = rand32();
      end
      fab_gnt_valid = 1'b0;
      fab_ack_valid = 1'b0;
      gnt_waiting   = 1'b0;
      ack_waiting   = 1'b0;
      fab_req_ready = chance(50);
      fab_dat_ready = chance(50);
      st_inv_ready  = chance(50);

      // Grants, acknowledgments and snoops offered in reset must not be
      // taken. They are withdrawn when reset ends, so one taken by mistake
      // shows later as an error bit or an invalidation nobody snooped.
      if (reset_offer && cyc >= reset_fall + 3) begin
        fab_gnt_valid = 1'b1;
        fab_gnt_tag   = 5'(rand32());
        fab_ack_valid = 1'b1;
        fab_ack_tag   = 5'(rand32());
        fab_ack_err   = chance(50);
        fab_snp_valid = 1'b1;
        fab_snp_addr  = random_line();
        snp_waiting   = 1'b0;
      end else begin
        if (!snp_waiting) fab_snp_valid = 1'b0;
        if (!fab_snp_valid && snoop_queue.size() > 0) begin
          fab_snp_valid = 1'b1;
          fab_snp_addr  = snoop_queue.pop_front();
        end
        snp_waiting = fab_snp_valid;
      end
      idle_noise();
      last_req_valid = 1'b0;
      last_dat_valid = 1'b0;
      last_inv_valid = 1'b0;
      dat_held       = 1'b0;
      last_progress  = cyc;
      return;
    end

    if (in_reset) begin
      in_reset        = 1'b0;
      reset_edge      = cyc - 1;
      initial_credits = CREDITS;
      ready_from      = reset_edge + 3;
    end

    // ------------------------------------------------------------------------
    // Outputs of this cycle
    // ------------------------------------------------------------------------

    if (judge) begin
      if ($isunknown({st_credit, st_inv_valid, fab_req_valid, fab_dat_valid, fab_gnt_ready, fab_ack_ready, fab_snp_ready}))
        bench_fail($sformatf("cycle %0d: a control output is unknown", cyc));
      if (fab_req_valid === 1'b1 && $isunknown(fab_req))
        bench_fail($sformatf("cycle %0d: fab_req is unknown while valid", cyc));
      if (fab_dat_valid === 1'b1 && $isunknown({fab_dat_tag, fab_dat_last, fab_dat_be}))
        bench_fail($sformatf("cycle %0d: fab_dat tag, last or byte enables unknown while valid", cyc));
      if (st_inv_valid === 1'b1 && $isunknown(st_inv_addr))
        bench_fail($sformatf("cycle %0d: st_inv_addr is unknown while valid", cyc));
      if (cyc >= ready_from && (fab_gnt_ready !== 1'b1 || fab_ack_ready !== 1'b1))
        bench_fail($sformatf("cycle %0d: fab_gnt_ready %b fab_ack_ready %b out of reset, both must be 1", cyc, fab_gnt_ready, fab_ack_ready));
    end

    // a valid output holds with its payload until ready
    if (last_req_valid && !last_req_taken && (fab_req_valid !== 1'b1 || fab_req !== last_req))
      bench_fail($sformatf("cycle %0d: fab_req changed or dropped before fab_req_ready", cyc));
    if (last_dat_valid && !last_dat_taken &&
        (fab_dat_valid !== 1'b1 || fab_dat !== last_dat || fab_dat_be !== last_dat_be ||
         fab_dat_tag !== last_dat_tag || fab_dat_last !== last_dat_last))
      bench_fail($sformatf("cycle %0d: fab_dat beat changed or dropped before fab_dat_ready", cyc));
    if (last_inv_valid && !last_inv_taken && (st_inv_valid !== 1'b1 || st_inv_addr !== last_inv_addr))
      bench_fail($sformatf("cycle %0d: st_inv changed or dropped before st_inv_ready", cyc));

    // the beats of a line that ready never held back follow each other
    if (last_dat_valid && last_dat_taken && last_dat_last !== 1'b1 && !dat_held && fab_dat_valid !== 1'b1)
      bench_fail($sformatf("cycle %0d: machine %0d paused between the beats of its line", cyc, last_dat_tag));

    req_new = fab_req_valid === 1'b1 && !(last_req_valid && !last_req_taken);
    dat_new = fab_dat_valid === 1'b1 && !(last_dat_valid && !last_dat_taken);
    inv_new = st_inv_valid === 1'b1 && !(last_inv_valid && !last_inv_taken);
    if (req_new) model.req_present(cyc, fab_req);
    if (dat_new) model.beat_present(cyc, int'(fab_dat_tag));
    if (inv_new) model.inv_present(cyc, st_inv_addr);

    // credits: six in consecutive cycles after reset, none while BIST holds
    credit_seen = st_credit === 1'b1;
    if (initial_credits > 0) begin
      if (credit_seen) begin
        if (initial_credits == CREDITS && cyc > reset_edge + 3)
          bench_fail($sformatf("cycle %0d: first credit after reset later than cycle E+3 = %0d", cyc, reset_edge + 3));
        if (initial_credits < CREDITS && cyc != last_credit + 1)
          bench_fail($sformatf("cycle %0d: credits after reset not in consecutive cycles", cyc));
        last_credit = cyc;
        initial_credits--;
      end else if (initial_credits < CREDITS || cyc >= reset_edge + 3) begin
        bench_fail($sformatf("cycle %0d: %0d of the six credits after reset missing (E = %0d)", cyc, initial_credits, reset_edge));
        initial_credits = 0;
      end
    end
    if (credit_seen && cyc >= no_credit_from)
      bench_fail($sformatf("cycle %0d: st_credit returned after a BIST start", cyc));

    // ------------------------------------------------------------------------
    // Inputs of this cycle
    // ------------------------------------------------------------------------

    fab_req_ready = chance(req_ready_pct);
    fab_dat_ready = chance(dat_ready_pct);
    if (inv_allow >= 0) st_inv_ready = inv_allow > 0;
    else st_inv_ready = chance(inv_ready_pct);

    req_taken = fab_req_valid === 1'b1 && fab_req_ready;
    dat_taken = fab_dat_valid === 1'b1 && fab_dat_ready;
    inv_taken = st_inv_valid === 1'b1 && st_inv_ready;
    if (inv_taken && inv_allow > 0) inv_allow--;

    if (req_taken) begin
      int tag;
      tag = int'(fab_req[47:43]);
      fabric_requested[tag] = 1'b1;
      fabric_grant_at[tag]  = cyc + rand_range(0, grant_delay_max);
      fabric_order[tag]     = fabric_sequence++;
    end
    if (dat_taken && fab_dat_last === 1'b1) begin
      int tag;
      tag = int'(fab_dat_tag);
      fabric_sent[tag]   = 1'b1;
      fabric_ack_at[tag] = cyc + rand_range(0, ack_delay_max);
    end
    decide_grant();
    decide_ack();

    if (!snp_waiting) fab_snp_valid = 1'b0;
    sent = decide_core(t);
    if (!fab_snp_valid) begin
      if (snoop_queue.size() > 0) begin
        fab_snp_valid = 1'b1;
        fab_snp_addr  = snoop_queue.pop_front();
      end else if (chance(snoop_pct)) begin
        fab_snp_valid = 1'b1;
        fab_snp_addr  = random_line();
      end
    end

    idle_noise();

    gnt_taken   = fab_gnt_valid && fab_gnt_ready === 1'b1;
    ack_taken   = fab_ack_valid && fab_ack_ready === 1'b1;
    snp_taken   = fab_snp_valid && fab_snp_ready === 1'b1;
    gnt_waiting = fab_gnt_valid && !gnt_taken;
    ack_waiting = fab_ack_valid && !ack_taken;
    snp_waiting = fab_snp_valid && !snp_taken;

    // the invalidation held at the L1 leaves in the cycle of a snoop handshake
    if (release_on_snoop && snp_taken && st_inv_valid === 1'b1) begin
      st_inv_ready     = 1'b1;
      inv_taken        = 1'b1;
      release_on_snoop = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Transfers of this cycle, into the model
    // ------------------------------------------------------------------------

    if (snp_taken) begin
      model.snoop_in(cyc, fab_snp_addr);
      snoops_taken++;
    end
    if (credit_seen) model.credit_return(cyc);
    if (sent) void'(model.store_in(cyc, t));
    if (inv_taken) begin
      model.inv_accept(cyc);
      delivery_time = $realtime + clk_period * 0.75;
    end
    if (req_taken) model.req_accept(cyc, fab_req);
    if (gnt_taken) begin
      int tag;
      tag = int'(fab_gnt_tag);
      if (fabric_requested[tag]) begin
        fabric_requested[tag] = 1'b0;
        model.grant(cyc, tag);
      end
    end
    if (dat_taken) model.beat_accept(cyc, int'(fab_dat_tag), fab_dat, fab_dat_be, fab_dat_last);
    if (ack_taken) begin
      int tag;
      tag = int'(fab_ack_tag);
      if (fabric_sent[tag]) begin
        fabric_sent[tag] = 1'b0;
        model.ack(cyc, tag);
      end
    end
    if (credit_seen) credits++;

    if ((gnt_taken && gnt_forced) || (ack_taken && (ack_forced || fab_ack_err)) || (sent && t.overflow) ||
        (credit_seen && credit_events > 0)) begin
      event_time = $realtime + clk_period * 0.75;
      event_count++;
      if (credit_seen && credit_events > 0) credit_events--;
    end

    if (window_on) begin
      window_cycles++;
      if (sent && !t.overflow) window_stores++;
      if (dat_taken && fab_dat_last === 1'b1) window_lines++;
    end
    if (credit_seen || sent || req_taken || dat_taken || ack_taken || inv_taken || snp_taken)
      last_progress = cyc;
    if (cyc - last_progress > stall_limit && (!model.idle() || core_queue.size() != 0))
      bench_fail($sformatf("watchdog: no transfer on any port for %0d cycles at cycle %0d", stall_limit, cyc));

    last_req_valid = fab_req_valid === 1'b1;
    last_req_taken = req_taken;
    last_req       = fab_req;
    if (fab_dat_valid === 1'b1 && !dat_taken) dat_held = 1'b1;
    if (dat_taken && fab_dat_last === 1'b1) dat_held = 1'b0;
    last_dat_valid = fab_dat_valid === 1'b1;
    last_dat_taken = dat_taken;
    last_dat       = fab_dat;
    last_dat_be    = fab_dat_be;
    last_dat_tag   = fab_dat_tag;
    last_dat_last  = fab_dat_last;
    last_inv_valid = st_inv_valid === 1'b1;
    last_inv_taken = inv_taken;
    last_inv_addr  = st_inv_addr;
  endfunction

  // The block must ignore a payload without its valid, so it carries noise.
  function automatic void idle_noise();
    if (!st_valid) begin
      st_type   = 2'(rand32());
      st_thread = 3'(rand32());
      st_addr   = random_addr();
      st_data   = random_data();
      st_be     = rand32();
    end
    if (!fab_gnt_valid) fab_gnt_tag = 5'(rand32());
    if (!fab_ack_valid) begin
      fab_ack_tag = 5'(rand32());
      fab_ack_err = rand32() > 32'h8000_0000;
    end
    if (!fab_snp_valid) fab_snp_addr = random_line();
  endfunction

  // The core drops its credits and the fabric cancels every transaction of
  // the slice, as the integration rule for rst_n requires. The timeout is
  // sent again to the clk domain after rst_n, and until it arrives the
  // default of 64 may be in use.
  function automatic void enter_reset();
    model.reset();
    if (model.timeout_floor > 64) model.timeout_floor = 64;
    credits         = 0;
    initial_credits = 0;
    ready_from      = 1 << 30;
    no_credit_from  = 1 << 30;
    forced_grants.delete();
    forced_acks.delete();
    foreach (fabric_requested[m]) begin
      fabric_requested[m] = 1'b0;
      fabric_sent[m]      = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Fabric, core and L1 decisions
  // ==========================================================================

  function automatic void decide_grant();
    int pick;
    int best;
    int candidates[$];
    if (gnt_waiting) return;
    fab_gnt_valid = 1'b0;
    gnt_forced    = 1'b0;
    if (forced_grants.size() > 0) begin
      fab_gnt_valid = 1'b1;
      fab_gnt_tag   = 5'(forced_grants.pop_front());
      gnt_forced    = 1'b1;
      return;
    end
    if (!grants_on) return;
    for (int m = 0; m < 32; m++)
      if (fabric_requested[m] && fabric_grant_at[m] <= cyc) candidates.push_back(m);
    if (candidates.size() == 0) return;
    pick = candidates[0];
    if (grant_in_order) begin
      best = fabric_order[pick];
      foreach (candidates[i]) if (fabric_order[candidates[i]] < best) begin
        pick = candidates[i];
        best = fabric_order[pick];
      end
    end else begin
      pick = candidates[rand_range(0, candidates.size() - 1)];
    end
    fab_gnt_valid = 1'b1;
    fab_gnt_tag   = 5'(pick);
  endfunction

  function automatic void decide_ack();
    int pick;
    int candidates[$];
    if (ack_waiting) return;
    fab_ack_valid = 1'b0;
    fab_ack_err   = 1'b0;
    ack_forced    = 1'b0;
    if (forced_acks.size() > 0) begin
      fab_ack_valid = 1'b1;
      fab_ack_tag   = 5'(forced_acks.pop_front());
      ack_forced    = 1'b1;
      return;
    end
    if (!acks_on) return;
    for (int m = 0; m < 32; m++)
      if (fabric_sent[m] && fabric_ack_at[m] <= cyc && !hold_ack_line.exists(model.machine_line[m]))
        candidates.push_back(m);
    if (candidates.size() == 0) return;
    pick = ack_in_order ? candidates[0] : candidates[rand_range(0, candidates.size() - 1)];
    fab_ack_valid = 1'b1;
    fab_ack_tag   = 5'(pick);
    fab_ack_err   = error_ack_line.exists(model.machine_line[pick]);
  endfunction

  function automatic bit decide_core(output transfer_t t);
    bit ok;
    st_valid = 1'b0;
    t        = '{default: '0};

    if (gen_mode == GEN_RANDOM && core_queue.size() < 4 && gen_left > 0) push_random();
    if (gen_mode == GEN_STREAM && core_queue.size() < 8) push_stream_line();

    if (core_hold || core_queue.size() == 0) return 1'b0;
    if (core_idle_pct > 0 && chance(core_idle_pct)) return 1'b0;
    t  = core_queue[0];
    ok = t.overflow || credits > 0;
    if (t.with_snoop) ok = ok && !fab_snp_valid && fab_snp_ready === 1'b1;
    if (!ok) return 1'b0;

    void'(core_queue.pop_front());
    st_valid  = 1'b1;
    st_type   = t.kind;
    st_thread = 3'(t.thread);
    st_addr   = t.addr;
    st_data   = t.data;
    st_be     = t.be;
    if (!t.overflow) credits--;
    if (t.with_snoop) begin
      fab_snp_valid = 1'b1;
      fab_snp_addr  = t.snoop_addr;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Transfers
  // ==========================================================================

  function automatic logic [42:0] make_line(int bank, logic [40:0] tag);
    return {tag, 2'(bank)};
  endfunction

  // address bits [4:0] are ignored by the block, so they carry noise
  function automatic transfer_t store_of(int thread, logic [42:0] line, int chunk, logic [31:0] be);
    transfer_t t;
    t.kind       = 2'b00;
    t.thread     = thread;
    t.addr       = {line, 2'(chunk), 5'(rand32())};
    t.data       = random_data();
    t.be         = be;
    t.overflow   = 1'b0;
    t.with_snoop = 1'b0;
    t.snoop_addr = '0;
    return t;
  endfunction

  // a barrier's address, data and byte enables are ignored, so they carry noise
  function automatic transfer_t barrier_of(int thread);
    transfer_t t;
    t.kind       = 2'b01;
    t.thread     = thread;
    t.addr       = random_addr();
    t.data       = random_data();
    t.be         = rand32();
    t.overflow   = 1'b0;
    t.with_snoop = 1'b0;
    t.snoop_addr = '0;
    return t;
  endfunction

  function automatic void send_store(int thread, logic [42:0] line, int chunk, logic [31:0] be);
    core_queue.push_back(store_of(thread, line, chunk, be));
  endfunction

  function automatic void send_line(int thread, logic [42:0] line);
    for (int c = 0; c < 4; c++) send_store(thread, line, c, '1);
  endfunction

  function automatic void send_barrier(int thread);
    core_queue.push_back(barrier_of(thread));
  endfunction

  function automatic logic [31:0] random_be();
    int         pick;
    logic [7:0] groups;
    logic [31:0] be;
    pick = rand_range(0, 9);
    if (pick < 3) return '1;
    if (pick < 7) begin
      groups = 8'(rand32());
      if (groups == 0) groups = 8'h01;
      for (int g = 0; g < 8; g++) be[g*4 +: 4] = {4{groups[g]}};
      return be;
    end
    return 32'hFF << (8 * rand_range(0, 3));
  endfunction

  function automatic void push_random();
    transfer_t   t;
    int          pick;
    int          chunk;
    int          thread;
    logic [42:0] line;
    pick   = rand_range(0, 99);
    thread = rand_range(0, 7);
    line   = chance(10) ? random_line() : line_pool[rand_range(0, 15)];
    if (pick < barrier_pct) begin
      t = barrier_of(thread);
      if (chance(50)) t.addr = {line, 2'(rand32()), 5'(rand32())};
      if (chance(50)) t.be = '1;
      core_queue.push_back(t);
      gen_left--;
    end else if (pick < barrier_pct + burst_pct) begin
      send_line(thread, line);
      gen_left -= 4;
    end else begin
      chunk = rand_range(0, 3);
      send_store(thread, line, chunk, random_be());
      gen_left--;
    end
  endfunction

  // one whole line a turn, threads and banks in rotation
  function automatic void push_stream_line();
    int thread;
    int bank;
    thread = stream_line % 8;
    bank   = stream_line % 4;
    send_line(thread, make_line(bank, 41'h1_0000 + 41'(stream_line / 4)));
    stream_line++;
  endfunction

  function automatic void fill_line_pool();
    logic [40:0] tags[4];
    foreach (tags[i]) begin
      tags[i][31:0]  = rand32();
      tags[i][40:32] = 9'(rand32());
    end
    for (int i = 0; i < 16; i++) line_pool[i] = make_line(i % 4, tags[i / 4]);
  endfunction

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void fabric_prompt();
    req_ready_pct   = 100;
    dat_ready_pct   = 100;
    inv_ready_pct   = 100;
    inv_allow       = -1;
    grant_delay_max = 0;
    ack_delay_max   = 0;
    grant_in_order  = 1'b1;
    ack_in_order    = 1'b1;
    grants_on       = 1'b1;
    acks_on         = 1'b1;
    core_idle_pct   = 0;
    hold_ack_line.delete();
    error_ack_line.delete();
  endfunction

  function automatic void fabric_random();
    req_ready_pct   = rand_range(30, 100);
    dat_ready_pct   = rand_range(30, 100);
    inv_ready_pct   = rand_range(30, 100);
    grant_delay_max = rand_range(0, 24);
    ack_delay_max   = rand_range(0, 40);
    grant_in_order  = chance(30);
    ack_in_order    = chance(30);
    core_idle_pct   = rand_range(0, 30);
  endfunction

  function automatic int find_request(logic [42:0] line, int from = 0);
    for (int i = from; i < model.requests.size(); i++)
      if (model.requests[i].line == line) return i;
    return -1;
  endfunction

  function automatic int count_requests(logic [42:0] line, int from = 0);
    int count;
    count = 0;
    for (int i = from; i < model.requests.size(); i++)
      if (model.requests[i].line == line) count++;
    return count;
  endfunction

  task automatic wait_request(input logic [42:0] line, input int from, input int limit, output int index);
    int start;
    start = cyc;
    index = find_request(line, from);
    while (index < 0) begin
      if (cyc - start > limit) begin
        bench_fail($sformatf("cycle %0d: no request for line %h within %0d cycles", cyc, line, limit));
        return;
      end
      @(posedge clk);
      index = find_request(line, from);
    end
  endtask

  task automatic wait_machine(input logic [42:0] line, input machine_state_t state, input int limit, output int tag);
    int start;
    start = cyc;
    tag   = -1;
    while (tag < 0) begin
      for (int m = 0; m < 32; m++)
        if (model.machine_state[m] == state && model.machine_line[m] == line) tag = m;
      if (tag >= 0) return;
      if (cyc - start > limit) begin
        bench_fail($sformatf("cycle %0d: line %h did not reach machine state %s within %0d cycles", cyc, line, state.name(), limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic bit line_held(logic [42:0] line);
    for (int m = 0; m < 32; m++)
      if (model.machine_state[m] != FREE && model.machine_line[m] == line) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_sent_all(input int limit);
    int start;
    start = cyc;
    while (core_queue.size() != 0) begin
      if (cyc - start > limit) begin
        bench_fail($sformatf("cycle %0d: the core could not send its transfers within %0d cycles", cyc, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic int free_machine();
    for (int m = 31; m >= 0; m--) if (model.machine_state[m] == FREE) return m;
    return 0;
  endfunction

  // the queue is empty: every store sent, acknowledged, every snoop delivered
  task automatic drain(input int limit = 20000);
    int start;
    start     = cyc;
    gen_mode  = GEN_NONE;
    snoop_pct = 0;
    while (!(model.idle() && credits == CREDITS && core_queue.size() == 0 &&
             snoop_queue.size() == 0 && !fab_snp_valid && !in_reset)) begin
      if (cyc - start > limit) begin
        bench_fail($sformatf("cycle %0d: queue not drained after %0d cycles: %0d stores waiting, %0d at the fabric, %0d snoops, %0d credits at the core",
                             cyc, limit, model.pending.size(), model.inflight.size(), model.snoops.size(), credits));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic set_timeout(input int value);
    int used;
    bit idle;
    used = value < 8 ? 8 : value;
    idle = model.idle() && core_queue.size() == 0;
    if (used < model.timeout_floor) model.timeout_floor = used;
    apb_write(REG_CTRL, 32'(value));
    if (model.verbose) $display("cycle %0d: CTRL write of %0d done", cyc, value);
    repeat (8) @(posedge apb_pclk);
    cycles(2);
    if (idle) model.timeout_floor = used;
    timeout_now = used;
  endtask

  // a lone partial line leaves after its timeout and not much later
  task automatic check_gather(input logic [42:0] line, input int index, input int timeout);
    int delay;
    delay = model.requests[index].cycle - model.requests[index].first_cycle;
    if (delay < timeout || delay > timeout + GATHER_SLACK)
      bench_fail($sformatf("partial line %h requested %0d cycles after its first store, timeout %0d (allowed %0d to %0d)",
                           line, delay, timeout, timeout, timeout + GATHER_SLACK));
  endtask

  task automatic expect_err(input logic [31:0] value, input string what);
    logic [31:0] data;
    cycles(60);
    apb_read(REG_ERR, data);
    if (data !== value)
      bench_fail($sformatf("%s: ERR_STATUS %h, expected %h", what, data, value));
    if (value != 0) begin
      apb_write(REG_ERR, value);
      apb_expect(REG_ERR, 32'h0);
      cycles(80);
      apb_expect(REG_ERR, 32'h0);
    end
  endtask

  task automatic wait_event(input int earlier_count, input string what);
    int start;
    start = cyc;
    while (event_count == earlier_count) begin
      if (cyc - start > 400) begin
        bench_fail($sformatf("cycle %0d: %s did not happen within 400 cycles", cyc, what));
        return;
      end
      @(posedge clk);
    end
  endtask

  // The bit is visible to a read that starts 4 apb_pclk cycles after the
  // event's clk cycle, and a clear after that read holds.
  task automatic err_read_early(input logic [31:0] value, input string what);
    logic [31:0] data;
    u_apb.after_edges(event_time, ERR_VISIBLE_EDGES - 1);
    apb_read(REG_ERR, data);
    if (data !== value)
      bench_fail($sformatf("%s: ERR_STATUS %h in a read 4 apb_pclk cycles after the event, expected %h", what, data, value));
    apb_write(REG_ERR, value);
    apb_read(REG_ERR, data);
    if (data !== 32'h0)
      bench_fail($sformatf("%s: ERR_STATUS %h after its clear, expected 0", what, data));
  endtask

  // A clearing write whose access phase ends on the edge at which such a
  // read samples comes after the event, so the bit must stay clear.
  task automatic err_clear_early(input logic [31:0] value, input string what);
    logic [31:0] data;
    u_apb.after_edges(event_time, ERR_VISIBLE_EDGES - 2);
    apb_write(REG_ERR, value);
    repeat (12) @(posedge apb_pclk);
    apb_read(REG_ERR, data);
    if (data !== 32'h0)
      bench_fail($sformatf("%s: ERR_STATUS %h, the bit came back after a clear that took effect when it was visible", what, data));
  endtask

  task automatic expect_status(input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    if (data !== value)
      bench_fail($sformatf("%s: STATUS %h, expected %h", what, data, value));
  endtask

  // STATUS follows its clk levels with the lag of an error bit.
  task automatic expect_status_after(input realtime moment, input logic [31:0] value, input string what);
    u_apb.after_edges(moment, ERR_VISIBLE_EDGES - 1);
    expect_status(value, what);
  endtask

  task automatic wait_snoops_held(input int count, input string what);
    int start;
    start = cyc;
    while (model.snoops.size() != count || (st_inv_valid === 1'b1) != (count > 0) || fab_snp_valid || snoop_queue.size() != 0) begin
      if (cyc - start > 200) begin
        bench_fail($sformatf("cycle %0d: %s: %0d snoops wait at the L1, expected %0d", cyc, what, model.snoops.size(), count));
        return;
      end
      @(posedge clk);
    end
  endtask

  // APB and TAP accesses end on edges of their own clocks. Each wrapper
  // returns on a clk edge, so that the sequence never changes bench state
  // in the same instant as a cycle step.
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic error = 1'b0);
    u_apb.write(addr, data, error);
    @(posedge clk);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input logic error = 1'b0);
    u_apb.read(addr, data, error);
    @(posedge clk);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input logic error = 1'b0);
    u_apb.expect_read(addr, value, error);
    @(posedge clk);
  endtask

  task automatic tap_load(input logic [3:0] code);
    u_tap.load(code);
    @(posedge clk);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    u_tap.shift_dr(length, data_in, data_out);
    @(posedge clk);
  endtask

  task automatic tap_shift_dr_paused(input bit first_bit, input int pause_cycles, input bit last_bit);
    u_tap.shift_dr_paused(first_bit, pause_cycles, last_bit);
    @(posedge clk);
  endtask

  task automatic tap_load_paused(input logic [3:0] code, input int pause_cycles);
    u_tap.load_paused(code, pause_cycles);
    @(posedge clk);
  endtask

  task automatic tap_empty_scan(input bit instruction);
    u_tap.empty_scan(instruction);
    @(posedge clk);
  endtask

  task automatic tap_idle(input int cycles);
    u_tap.idle(cycles);
    @(posedge clk);
  endtask

  // asynchronous to clk, as the port allows
  task automatic pulse_rst_n(input int low_cycles);
    @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b0;
    cycles(low_cycles);
    #(clk_period * 0.4);
    rst_n = 1'b1;
  endtask

  int tap_reset_end = 0;

  // the TAP leaves Test-Logic-Reset for Run-Test/Idle in its first TCK cycle
  task automatic pulse_tap_reset();
    @(negedge tap_tck);
    #3.0;
    tap_trst_n = 1'b0;
    #25.0;
    tap_trst_n    = 1'b1;
    tap_reset_end = cyc;
    tap_idle(1);
  endtask

  task automatic expect_progress(input int transfers_before, input int minimum, input string what);
    if (model.transfers - transfers_before < minimum)
      bench_fail($sformatf("%s: only %0d transfers accepted, expected at least %0d", what, model.transfers - transfers_before, minimum));
  endtask

  // ==========================================================================
  // Start and end of every run
  // ==========================================================================

  // long enough for four apb_pclk edges with apb_presetn low
  task automatic start_up();
    cycles(40);
    #(clk_period * 0.4);
    apb_presetn = 1'b1;
    tap_trst_n  = 1'b1;
    rst_n       = 1'b1;
    cycles(12);
    if (initial_credits != 0 || credits != CREDITS)
      bench_fail($sformatf("start: %0d credits at the core after reset", credits));
  endtask

  task automatic finish_run();
    logic [31:0] status;
    fabric_prompt();
    drain();
    cycles(30);
    if (!model.idle())
      bench_fail("end: the model holds traffic after the drain");
    model.check_memory();
    apb_read(REG_STATUS, status);
    if (status !== 32'h4)
      bench_fail($sformatf("end: STATUS %h with the queue empty, expected 00000004", status));
    apb_expect(REG_ERR, 32'h0);
    $display("test %s seed %0d: %0d transfers, %0d lines, %0d snoops in %0d cycles",
             test_name, seed, model.transfers, model.lines_sent, snoops_taken, cyc);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained full-line streaming from eight threads
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real store_rate;
    real line_rate;
    fabric_prompt();
    model.full_only = 1'b1;
    gen_mode        = GEN_STREAM;
    cycles(400);

    window_cycles = 0;
    window_stores = 0;
    window_lines  = 0;
    window_on     = 1'b1;
    cycles(2400);
    window_on     = 1'b0;
    gen_mode      = GEN_NONE;

    store_rate = real'(window_stores) / real'(window_cycles);
    line_rate  = real'(window_lines) / real'(window_cycles);
    $display("FIGURE store_rate %.4f", store_rate);
    $display("FIGURE line_rate %.4f", line_rate);
    $display("workload window: %0d cycles, %0d stores, %0d lines", window_cycles, window_stores, window_lines);
    if (store_rate < 0.995)
      bench_fail($sformatf("store rate %.4f below 0.995", store_rate));
    if (line_rate < 0.2488)
      bench_fail($sformatf("line rate %.4f below 0.2488", line_rate));
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Barrier release latency and barrier order
  // --------------------------------------------------------------------------

  task automatic release_case(input int thread, input int barriers, input logic [42:0] older,
                              input logic [42:0] younger, input int younger_chunk, inout int worst);
    int index;
    int tag;
    int latency;
    int from;
    from = model.requests.size();
    hold_ack_line[older] = 1'b1;
    send_line(thread, older);
    repeat (barriers) send_barrier(thread);
    send_store(thread, younger, younger_chunk, 32'h0000_FF00);
    wait_machine(older, SENT, 400, tag);
    cycles(100);
    if (find_request(younger, from) >= 0)
      bench_fail($sformatf("line %h requested before the barrier's older line %h was acknowledged", younger, older));

    hold_ack_line.delete(older);
    wait_request(younger, from, 200, index);
    latency = model.requests[index].release_wait;
    $display("release: thread %0d, %0d barrier(s), younger line %h requested %0d cycles after the last acknowledgment",
             thread, barriers, younger, latency);
    if (latency < 1 || latency > 8)
      bench_fail($sformatf("release to younger request took %0d cycles, at most 8", latency));
    if (latency > worst) worst = latency;
    drain();
  endtask

  // A store of thread t waits in entry POSITION of bank 0 behind an older
  // entry for its line, which thread u holds behind a barrier. A barrier of
  // t then finds no machine of t outstanding, so only bank 0's drained
  // report keeps the younger store of t off the fabric. Entries are taken
  // lowest free first: thread u's barrier and line hold the low entries,
  // partial lines of thread v fill those up to POSITION and on to the
  // barrier's, and a filler that leaves before the store opens a gap below
  // them for positions 0 and 1.
  task automatic drained_case(input int position);
    int          thread;
    int          other;
    int          filler;
    int          bank;
    int          from;
    int          index;
    logic [42:0] older;
    logic [42:0] shared;
    logic [42:0] gap;
    logic [42:0] younger;

    thread  = position % 8;
    other   = (position + 3) % 8;
    filler  = (position + 5) % 8;
    bank    = 0;
    older   = make_line(1 + position % 3, 41'h1000 + 41'(32 * position));
    shared  = make_line(bank, 41'h1001 + 41'(32 * position));
    gap     = make_line(bank, 41'h1002 + 41'(32 * position));
    younger = make_line(1 + (position + 1) % 3, 41'h1003 + 41'(32 * position));
    from    = model.requests.size();

    // thread u's barrier and its blocked entry for the shared line
    hold_ack_line[older] = 1'b1;
    if (position == 0) send_store(filler, gap, 0, 32'h0000_0F00);
    send_line(other, older);
    send_barrier(other);
    if (position == 1) send_store(filler, gap, 0, 32'h0000_0F00);
    send_store(other, shared, 1, 32'h0000_00FF);
    if (position < 2) begin
      wait_request(gap, from, 400, index);
      while (model.oldest_pending(gap) >= 0) @(posedge clk);
      cycles(4);
    end
    for (int i = 2; i < position; i++)
      send_store(filler, make_line(bank, 41'h1004 + 41'(32 * position + i)), i % 4, 32'h00F0_0000);

    // the store in entry POSITION, the barrier three entries above it where
    // there is room, and a younger store
    send_store(thread, shared, 2, 32'hFF00_0000);
    for (int i = position + 1; i < position + 3 && i < 15; i++)
      send_store(filler, make_line(bank, 41'h1004 + 41'(32 * position + i)), i % 4, 32'h00F0_0000);
    send_barrier(thread);
    send_store(thread, younger, 3, 32'h0000_FF00);
    wait_sent_all(200);
    cycles(80);
    if (find_request(younger, from) >= 0)
      bench_fail($sformatf("thread %0d: a store behind its barrier was requested while its older store to line %h still waited in bank %0d (entry %0d)",
                           thread, shared, bank, position));

    hold_ack_line.delete(older);
    wait_request(younger, from, 400, index);
    if (count_requests(shared, from) != 2 || find_request(shared, find_request(shared, from) + 1) > index)
      bench_fail($sformatf("thread %0d: line %h behind its barrier was requested before its older store to line %h",
                           thread, younger, shared));
    drain();
  endtask

  // Barriers B1 and B2 of one thread are released together, and a store S
  // and a new barrier B3 follow at every offset around the releasing
  // acknowledgment, so B3 reuses a slot just freed. B3 waits for S.
  task automatic reuse_case(input int offset);
    int          thread;
    int          from;
    int          index;
    int          tag;
    logic [42:0] older;
    logic [42:0] between;
    logic [42:0] younger;

    thread  = (offset + 9) % 8;
    older   = make_line(offset & 3, 41'h1400 + 41'(4 * offset + 16));
    between = make_line((offset + 1) & 3, 41'h1401 + 41'(4 * offset + 16));
    younger = make_line((offset + 2) & 3, 41'h1402 + 41'(4 * offset + 16));
    from    = model.requests.size();

    hold_ack_line[older]   = 1'b1;
    hold_ack_line[between] = 1'b1;
    send_line(thread, older);
    send_barrier(thread);
    send_barrier(thread);
    wait_machine(older, SENT, 400, tag);
    cycles(20);

    if (offset < 0) begin
      send_store(thread, between, 1, 32'h0FF0_0000);
      send_barrier(thread);
      send_store(thread, younger, 0, 32'h0000_0FF0);
      cycles(-offset);
      hold_ack_line.delete(older);
    end else begin
      hold_ack_line.delete(older);
      cycles(offset);
      send_store(thread, between, 1, 32'h0FF0_0000);
      send_barrier(thread);
      send_store(thread, younger, 0, 32'h0000_0FF0);
    end
    wait_machine(between, SENT, 400, tag);
    cycles(60);
    if (find_request(younger, from) >= 0)
      bench_fail($sformatf("offset %0d: a barrier that reused a released slot let its younger store go before the store ahead of it was acknowledged",
                           offset));
    hold_ack_line.delete(between);
    wait_request(younger, from, 200, index);
    drain();
  endtask

  // Thread u's partial line A waits in entry POSITION of bank 0 behind u's
  // barrier, and thread t's partial line Y, younger than A, waits in bank 0
  // behind t's barrier. Releasing u's barrier GAP (6 to 8) cycles before t's
  // gets A's grant to bank 0 one to three cycles before t's release. A
  // granted entry is no longer the outstanding request, so nothing stands in
  // Y's way and Y must still leave within 8 cycles. Entries are taken lowest
  // free first: partial lines of thread v, which leave on their timeout
  // before the releases, fill the entries below u's barrier, and for
  // position 0 a whole line of v holds entry 0 until the barrier is in.
  task automatic grant_then_release_case(input int position, input int gap, inout int worst);
    int          owner;
    int          thread;
    int          filler;
    int          from;
    int          index;
    int          tag;
    int          start;
    bit          busy;
    logic [42:0] held_owner;
    logic [42:0] held_thread;
    logic [42:0] first;
    logic [42:0] younger;
    logic [42:0] gap_line;

    owner       = position % 8;
    thread      = (position + 1) % 8;
    filler      = (position + 2) % 8;
    held_owner  = make_line(1, 41'h2000 + 41'(32 * position));
    held_thread = make_line(2, 41'h2001 + 41'(32 * position));
    first       = make_line(0, 41'h2002 + 41'(32 * position));
    younger     = make_line(0, 41'h2003 + 41'(32 * position));
    gap_line    = make_line(0, 41'h2004 + 41'(32 * position));
    from        = model.requests.size();

    // entries below u's barrier
    hold_ack_line[held_owner]  = 1'b1;
    hold_ack_line[held_thread] = 1'b1;
    if (position == 0) send_line(filler, gap_line);
    for (int i = 1; i < position; i++)
      send_store(filler, make_line(0, 41'h2005 + 41'(32 * position + i)), i % 4, 32'h000F_0000);

    // A behind u's barrier, then Y behind t's
    send_line(owner, held_owner);
    send_barrier(owner);
    if (position == 0) begin
      wait_request(gap_line, from, 400, index);
      start = cyc;
      while (line_held(gap_line)) begin
        if (cyc - start > 400) begin
          bench_fail($sformatf("position 0: line %h was not acknowledged within 400 cycles", gap_line));
          return;
        end
        @(posedge clk);
      end
    end
    send_store(owner, first, 1, 32'h0000_FF00);
    send_line(thread, held_thread);
    send_barrier(thread);
    send_store(thread, younger, 2, 32'h00FF_0000);
    wait_sent_all(400);
    wait_machine(held_owner, SENT, 400, tag);
    wait_machine(held_thread, SENT, 400, tag);

    // every other line acknowledged, so only the two releases move bank 0
    start = cyc;
    do begin
      busy = 1'b0;
      for (int m = 0; m < 32; m++)
        if (model.machine_state[m] != FREE && model.machine_line[m] != held_owner && model.machine_line[m] != held_thread)
          busy = 1'b1;
      for (int i = 1; i < position; i++)
        if (find_request(make_line(0, 41'h2005 + 41'(32 * position + i)), from) < 0) busy = 1'b1;
      if (cyc - start > 400) begin
        bench_fail($sformatf("position %0d: the filler lines did not leave within 400 cycles", position));
        return;
      end
      @(posedge clk);
    end while (busy);
    cycles(10);
    if (find_request(first, from) >= 0 || find_request(younger, from) >= 0)
      bench_fail($sformatf("position %0d: a line behind an unreleased barrier was requested", position));

    hold_ack_line.delete(held_owner);
    cycles(gap);
    hold_ack_line.delete(held_thread);
    wait_request(first, from, 200, index);
    if (model.requests[index].release_wait < 1 || model.requests[index].release_wait > 8)
      bench_fail($sformatf("position %0d: line %h requested %0d cycles after its barrier's last acknowledgment, at most 8",
                           position, first, model.requests[index].release_wait));
    wait_request(younger, from, 200, index);
    $display("release: line of bank 0 entry %0d released and granted, a younger line of another thread released %0d cycles later and requested %0d cycles after its last acknowledgment",
             position, gap, model.requests[index].release_wait);
    if (model.requests[index].release_wait < 1 || model.requests[index].release_wait > 8)
      bench_fail($sformatf("position %0d: line %h requested %0d cycles after its barrier's last acknowledgment, at most 8, with the line of entry %0d released %0d cycles before it",
                           position, younger, model.requests[index].release_wait, position, gap));
    if (model.requests[index].release_wait > worst) worst = model.requests[index].release_wait;
    drain();
  endtask

  // Thread x's barrier takes entry POSITION of bank 0 above partial lines of
  // thread v, and fifteen partial lines of x, younger than the barrier, take
  // every other entry as v's lines leave on their timeout. Each line of x
  // closes on its own timeout and must stay blocked until the barrier is
  // released.
  task automatic barrier_position_case(input int position);
    int          thread;
    int          filler;
    int          from;
    int          index;
    int          tag;
    logic [42:0] held;

    thread = position % 8;
    filler = (position + 3) % 8;
    held   = make_line(1, 41'h2400 + 41'(64 * position));
    from   = model.requests.size();

    hold_ack_line[held] = 1'b1;
    for (int i = 0; i < position; i++)
      send_store(filler, make_line(0, 41'h2401 + 41'(64 * position + i)), i % 4, 32'h0000_0F00);
    send_line(thread, held);
    send_barrier(thread);
    for (int i = 0; i < 15; i++)
      send_store(thread, make_line(0, 41'h2420 + 41'(64 * position + i)), i % 4, 32'h0F00_0000);
    wait_sent_all(1000);
    wait_machine(held, SENT, 400, tag);
    cycles(100);
    for (int i = 0; i < 15; i++)
      if (find_request(make_line(0, 41'h2420 + 41'(64 * position + i)), from) >= 0)
        bench_fail($sformatf("thread %0d: line %h was requested while its barrier in bank 0 entry %0d was not released",
                             thread, make_line(0, 41'h2420 + 41'(64 * position + i)), position));

    hold_ack_line.delete(held);
    for (int i = 0; i < 15; i++) wait_request(make_line(0, 41'h2420 + 41'(64 * position + i)), from, 400, index);
    drain();
  endtask

  // Thread u's partial store to line L waits in entry POSITION of bank 0
  // behind u's barrier, while L's earlier line from another thread is in a
  // machine whose acknowledgment is held. The release sends the store's
  // first request along the release path, where the top answers in cycle 6
  // after the acknowledgment, and it is refused. L's machine is acknowledged
  // in cycle 8, so the retry is granted. The refusal reaches the bank's
  // input register in cycle 8 at the earliest, the back-off keeps the entry
  // out of the selection until cycle 16, and two registers follow the
  // selection, so the retry cannot reach the port before cycle 18. Entries
  // below the barrier are filled as in grant_then_release_case.
  task automatic refused_retry_case(input int position);
    int          owner;
    int          other;
    int          filler;
    int          from;
    int          index;
    int          tag;
    int          start;
    bit          busy;
    logic [42:0] held;
    logic [42:0] line;
    logic [42:0] gap_line;

    owner    = position % 8;
    other    = (position + 4) % 8;
    filler   = (position + 2) % 8;
    held     = make_line(1, 41'h2800 + 41'(32 * position));
    line     = make_line(0, 41'h2801 + 41'(32 * position));
    gap_line = make_line(0, 41'h2802 + 41'(32 * position));

    // L's earlier line in a machine, unacknowledged
    hold_ack_line[held] = 1'b1;
    hold_ack_line[line] = 1'b1;
    send_line(other, line);
    wait_machine(line, SENT, 400, tag);
    from = model.requests.size();

    // entries below u's barrier, then the store behind it
    if (position == 0) send_line(filler, gap_line);
    for (int i = 1; i < position; i++)
      send_store(filler, make_line(0, 41'h2803 + 41'(32 * position + i)), i % 4, 32'h000F_0000);
    send_line(owner, held);
    send_barrier(owner);
    if (position == 0) begin
      wait_request(gap_line, from, 400, index);
      start = cyc;
      while (line_held(gap_line)) begin
        if (cyc - start > 400) begin
          bench_fail($sformatf("position 0: line %h was not acknowledged within 400 cycles", gap_line));
          return;
        end
        @(posedge clk);
      end
    end
    send_store(owner, line, 3, 32'hF000_000F);
    wait_sent_all(400);
    wait_machine(held, SENT, 400, tag);

    // every other line acknowledged
    start = cyc;
    do begin
      busy = 1'b0;
      for (int m = 0; m < 32; m++)
        if (model.machine_state[m] != FREE && model.machine_line[m] != held && model.machine_line[m] != line)
          busy = 1'b1;
      for (int i = 1; i < position; i++)
        if (find_request(make_line(0, 41'h2803 + 41'(32 * position + i)), from) < 0) busy = 1'b1;
      if (cyc - start > 400) begin
        bench_fail($sformatf("position %0d: the filler lines did not leave within 400 cycles", position));
        return;
      end
      @(posedge clk);
    end while (busy);
    cycles(10);

    hold_ack_line.delete(held);
    cycles(8);
    hold_ack_line.delete(line);
    wait_request(line, from, 200, index);
    $display("refusal: store of bank 0 entry %0d refused after its release and requested %0d cycles after the release's acknowledgment",
             position, model.requests[index].release_wait);
    if (model.requests[index].release_wait < 18)
      bench_fail($sformatf("position %0d: line %h was refused and requested again %0d cycles after its barrier's last acknowledgment, within the 8-cycle back-off after the refusal (at least 18)",
                           position, line, model.requests[index].release_wait));
    drain();
  endtask

  // The store-to-request latency of a whole line sent to an idle queue,
  // from the port cycle of its fourth store. No request can come sooner
  // after its youngest store, whatever closed the entry, because an entry
  // written in a cycle is not eligible in that cycle or the next.
  task automatic fill_latency(input logic [42:0] line, output int latency);
    int from;
    int index;
    drain();
    from = model.requests.size();
    send_line(6, line);
    drain();
    index   = find_request(line, from);
    latency = model.requests[index].cycle - model.requests[index].last_cycle;
    $display("merge: a whole line on an idle queue requested %0d cycles after its last store", latency);
  endtask

  // Thread 7's line A is sent and its acknowledgment held. Behind thread
  // 7's barrier the entry for line L holds chunks 0 to 2 (FORM 0) or chunk
  // 0 alone (FORM 1). The next chunk of L, every byte enabled, is sent
  // OFFSET cycles after A's acknowledgment, so that one offset merges it in
  // the cycle in which the release closes the entry. Such an entry is
  // eligible two cycles after the merge, so every request of L must come
  // at least the idle fill latency after its youngest store, and the full
  // bit must match the beats (checked by the model at the last beat). The
  // first request of L comes in cycle 7 after the acknowledgment at the
  // latest, or in cycle 8 or 9 for a store sent two or one cycles before it.
  task automatic merge_release_case(input int form, input int offset, input int bank, input int latency);
    logic [42:0] older;
    logic [42:0] line;
    int          from;
    int          tag;
    int          store_cycle;
    int          ack_cycle;
    int          count;
    int          first_wait;
    int          latest;
    string       outcome;

    older = make_line((bank + 1) % 4, 41'h2C20 + 41'(64 * form + 8 * (offset + 8) + bank));
    line  = make_line(bank, 41'h2E20 + 41'(64 * form + 8 * (offset + 8) + bank));
    from  = model.requests.size();

    hold_ack_line[older] = 1'b1;
    send_line(7, older);
    send_barrier(7);
    for (int c = 0; c < (form == 0 ? 3 : 1); c++) send_store(7, line, c, '1);
    wait_machine(older, SENT, 400, tag);
    wait_sent_all(100);
    cycles(8);

    // last store and acknowledgment OFFSET cycles apart
    core_hold = 1'b1;
    send_store(7, line, form == 0 ? 3 : 1, '1);
    if (offset < 0) begin
      core_hold = 1'b0;
      cycles(-offset);
      hold_ack_line.delete(older);
    end else begin
      hold_ack_line.delete(older);
      cycles(offset);
      core_hold = 1'b0;
    end
    while (model.machine_state[tag] != FREE) @(posedge clk);
    ack_cycle = model.machine_freed[tag];
    wait_sent_all(20);
    store_cycle = -1;
    foreach (model.pending[i])
      if (model.pending[i].line == line && model.pending[i].chunk == (form == 0 ? 3 : 1)) store_cycle = model.pending[i].cycle;
    drain();

    count      = 0;
    first_wait = -1;
    outcome    = "";
    for (int i = from; i < model.requests.size(); i++) begin
      if (model.requests[i].line != line) continue;
      count++;
      if (first_wait < 0) first_wait = model.requests[i].cycle - ack_cycle;
      outcome = {outcome, $sformatf(" %0d%s", model.requests[i].cycle - ack_cycle,
                                    model.requests[i].full ? "F" : "P")};
      if (model.requests[i].cycle - model.requests[i].last_cycle < latency)
        bench_fail($sformatf("form %0d offset %0d: line %h requested %0d cycles after a store merged into it, a line closed by its own merge on an idle queue takes %0d",
                             form, offset, line, model.requests[i].cycle - model.requests[i].last_cycle, latency));
    end
    if (count == 0)
      bench_fail($sformatf("form %0d offset %0d: no request for line %h", form, offset, line));
    if (store_cycle < 0)
      bench_fail($sformatf("form %0d offset %0d: the last store to line %h was not found", form, offset, line));

    // release latency bound for the store's port cycle
    latest = 7;
    if (store_cycle - ack_cycle == -2) latest = 8;
    if (store_cycle - ack_cycle == -1) latest = 9;
    $display("merge: form %0d, store %0d cycles after the acknowledgment, requests of L at%s cycles after it (first by %0d)",
             form, store_cycle - ack_cycle, outcome, latest);
    if (first_wait > latest)
      bench_fail($sformatf("form %0d: store to line %h sent %0d cycles after the last acknowledgment, first request of the line in cycle %0d, at the latest %0d",
                           form, line, store_cycle - ack_cycle, first_wait, latest));
  endtask

  task automatic merge_release_sweep();
    int latency;
    fill_latency(make_line(2, 41'h2C00), latency);
    for (int form = 0; form < 2; form++)
      for (int offset = -4; offset <= 4; offset++)
        for (int bank = 0; bank < 4; bank += 3) merge_release_case(form, offset, bank, latency);
  endtask

  task automatic test_barrier();
    transfer_t   t;
    int          worst;
    int          index;
    int          tag;
    int          from;
    int          latency;
    logic [42:0] older;
    logic [42:0] first;
    logic [42:0] second;
    logic [42:0] spread[4];

    worst = 0;
    fabric_prompt();

    // one barrier, partial younger line in another bank
    release_case(0, 1, make_line(0, 41'h0A1), make_line(3, 41'h0B1), 1, worst);
    release_case(5, 1, make_line(2, 41'h0A2), make_line(2, 41'h0B2), 3, worst);

    // two consecutive barriers release together
    release_case(1, 2, make_line(1, 41'h0A3), make_line(0, 41'h0B3), 0, worst);

    // B1 S1 B2 S2: S2 waits for S1's acknowledgment
    older  = make_line(0, 41'h0C1);
    first  = make_line(1, 41'h0C2);
    second = make_line(2, 41'h0C3);
    from   = model.requests.size();
    hold_ack_line[older] = 1'b1;
    hold_ack_line[first] = 1'b1;
    send_line(2, older);
    send_barrier(2);
    send_store(2, first, 2, 32'hF0F0_F0F0);
    send_barrier(2);
    send_store(2, second, 1, 32'h0000_00FF);
    wait_machine(older, SENT, 400, tag);
    cycles(100);
    hold_ack_line.delete(older);
    wait_request(first, from, 200, index);
    latency = model.requests[index].release_wait;
    $display("release: B1 S1 B2 S2, S1 requested %0d cycles after the last acknowledgment", latency);
    if (latency < 1 || latency > 8)
      bench_fail($sformatf("release to S1 took %0d cycles, at most 8", latency));
    if (latency > worst) worst = latency;
    wait_machine(first, SENT, 400, tag);
    cycles(150);
    if (find_request(second, from) >= 0)
      bench_fail("S2 behind the second barrier was requested before S1 was acknowledged");
    hold_ack_line.delete(first);
    wait_request(second, from, 200, index);
    latency = model.requests[index].release_wait;
    $display("release: B1 S1 B2 S2, S2 requested %0d cycles after S1's acknowledgment", latency);
    if (latency < 1 || latency > 8)
      bench_fail($sformatf("release to S2 took %0d cycles, at most 8", latency));
    if (latency > worst) worst = latency;
    drain();

    // younger lines in all four banks, the first of them counts
    older = make_line(3, 41'h0D0);
    foreach (spread[b]) spread[b] = make_line(b, 41'h0D1 + 41'(b));
    from = model.requests.size();
    hold_ack_line[older] = 1'b1;
    send_line(6, older);
    send_barrier(6);
    foreach (spread[b]) send_store(6, spread[b], b, 32'h00FF_0000);
    wait_machine(older, SENT, 400, tag);
    cycles(100);
    hold_ack_line.delete(older);
    foreach (spread[b]) wait_request(spread[b], from, 300, index);
    latency = 1 << 30;
    for (int i = from; i < model.requests.size(); i++)
      if (model.requests[i].line != older && model.requests[i].release_wait < latency)
        latency = model.requests[i].release_wait;
    $display("release: four younger lines, first requested %0d cycles after the last acknowledgment", latency);
    if (latency < 1 || latency > 8)
      bench_fail($sformatf("release to the first of four younger lines took %0d cycles, at most 8", latency));
    if (latency > worst) worst = latency;
    drain();

    // a third barrier waits for a slot and holds up the FIFO behind it, then
    // takes a slot just released and still waits for the store before it
    older  = make_line(1, 41'h0E0);
    first  = make_line(0, 41'h0E3);
    second = make_line(2, 41'h0E1);
    from   = model.requests.size();
    hold_ack_line[older] = 1'b1;
    hold_ack_line[first] = 1'b1;
    send_line(7, older);
    send_barrier(7);
    send_barrier(7);
    send_store(7, first, 1, 32'h0000_FFFF);
    send_barrier(7);
    send_store(7, second, 0, 32'hFFFF_0000);
    send_line(4, make_line(3, 41'h0E2));
    wait_machine(older, SENT, 400, tag);
    cycles(150);
    if (find_request(make_line(3, 41'h0E2), from) >= 0)
      bench_fail("a transfer behind a third unreleased barrier left the FIFO");
    hold_ack_line.delete(older);
    wait_machine(first, SENT, 400, tag);
    cycles(150);
    if (find_request(second, from) >= 0)
      bench_fail("a store behind a barrier in a reused slot was requested before the store ahead of that barrier was acknowledged");
    hold_ack_line.delete(first);
    wait_request(second, from, 300, index);
    drain();

    // A barrier's address, data and byte enables are ignored, also when
    // they name the open lines of its thread in every bank.
    from = model.requests.size();
    for (int b = 0; b < 4; b++) send_store(3, make_line(b, 41'h0F0), b, 32'h0000_0FF0);
    t = barrier_of(3);
    t.addr = {make_line(1, 41'h0F0), 2'd1, 5'(rand32())};
    t.be   = '1;
    core_queue.push_back(t);
    send_store(3, make_line(2, 41'h0F1), 2, 32'h0000_00FF);
    drain();
    for (int b = 0; b < 4; b++) begin
      index = find_request(make_line(b, 41'h0F0), from);
      if (count_requests(make_line(b, 41'h0F0), from) != 1 || model.requests[index].full)
        bench_fail($sformatf("line %h of one partial store before a barrier with its address: expected one partial request", make_line(b, 41'h0F0)));
    end

    // an older store still in a bank, in each entry position
    set_timeout(40);
    for (int position = 0; position < 16; position++) drained_case(position);
    set_timeout(64);

    // release, store and new barrier of one thread back to back
    for (int offset = -4; offset <= 8; offset++) reuse_case(offset);

    // a granted line in each entry position of bank 0, then a release there
    for (int position = 0; position < 16; position++) grant_then_release_case(position, 6 + position % 3, worst);

    // a barrier in each entry of bank 0, its thread's younger lines in all others
    for (int position = 0; position < 16; position++) barrier_position_case(position);

    // a refused line in each entry of bank 0, acknowledged during its back-off
    for (int position = 0; position < 16; position++) refused_retry_case(position);

    $display("FIGURE release_cycles %0d", worst);

    // a store that merges around the release of its entry
    merge_release_sweep();
    finish_run();
  endtask

  task automatic test_merge_release();
    fabric_prompt();
    merge_release_sweep();
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Stores that meet on one line
  // --------------------------------------------------------------------------

  task automatic test_same_line();
    logic [42:0] line;
    int          from;
    int          index;
    int          count;
    transfer_t   last;
    int          gaps[4] = '{0, 1, 2, 5};
    int          orders[4][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1}};

    fabric_prompt();

    // the four chunks of a line in any order make one full request, which
    // closes, so a fifth store right behind them starts a new line
    // Each bank holds from none to fourteen open partial lines of another
    // thread first, so the full line gathers beside them in most places.
    // The last two stores go back to back once the merge credits are home.
    set_timeout(40);
    from = model.requests.size();
    for (int pass = 0; pass < 15; pass++) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < (pass + 4 * b) % 15; i++)
          send_store(7, make_line(b, 41'h2400 + 41'(64 * pass + 16 * b + i)), i % 4, 32'h0001_0000);
        line = make_line(b, 41'h290 + 41'(4 * pass + b));
        for (int c = 0; c < 3; c++) send_store(b, line, orders[(pass + b) % 4][c], '1);
        wait_sent_all(100);
        cycles(8);
        send_store(b, line, orders[(pass + b) % 4][3], '1);
        send_store(b, line, orders[(pass + b) % 4][0], 32'h0000_FF00);
      end
      drain();
    end
    for (int i = 0; i < 60; i++) begin
      line  = make_line(i % 4, 41'h290 + 41'(i));
      index = find_request(line, from);
      if (count_requests(line, from) != 2 || !model.requests[index].full || model.requests[find_request(line, index + 1)].full)
        bench_fail($sformatf("four chunk stores and a fifth to line %h made %0d requests, expected a full one and then a partial one",
                             line, count_requests(line, from)));
    end
    set_timeout(64);

    // thread 0 A, thread 1 B, thread 0 C on one line: C must win
    foreach (gaps[g]) begin
      line = make_line(g, 41'h2A0 + 41'(g));
      from = model.requests.size();
      for (int i = 0; i < 3; i++) begin
        send_store(i % 2, line, 0, 32'h0000_00FF);
        last = core_queue[0];
        wait_sent_all(20);
        cycles(gaps[g]);
      end
      drain();
      count = count_requests(line, from);
      if (count != 3)
        bench_fail($sformatf("stores A B C of threads 0 1 0 to line %h made %0d requests, expected 3", line, count));
      if (model.memory_seen[line][63:0] !== last.data[63:0])
        bench_fail($sformatf("line %h ends with %h, the last store wrote %h", line, model.memory_seen[line][63:0], last.data[63:0]));
    end

    // one thread loops 8-byte stores over a whole line: four full lines
    line = make_line(1, 41'h2B0);
    from = model.requests.size();
    for (int i = 0; i < 64; i++) send_store(3, line, (i / 4) % 4, 32'hFF << (8 * (i % 4)));
    wait_sent_all(400);
    drain();
    count = count_requests(line, from);
    if (count != 4)
      bench_fail($sformatf("64 stores of 8 bytes over line %h made %0d requests, expected 4 full lines", line, count));
    for (int i = from; i < model.requests.size(); i++)
      if (model.requests[i].line == line && !model.requests[i].full)
        bench_fail($sformatf("line %h requested partial in a loop that fills it", line));

    // one thread loops over half a line: only the timeout closes the entry
    set_timeout(40);
    line = make_line(2, 41'h2C0);
    from = model.requests.size();
    for (int i = 0; i < 240; i++) send_store(4, line, (i / 4) % 2, 32'hFF << (8 * (i % 4)));
    wait_sent_all(600);
    drain();
    count = 0;
    for (int i = from; i < model.requests.size(); i++) begin
      if (model.requests[i].line != line) continue;
      count++;
      check_gather(line, i, 40);
    end
    if (count < 4)
      bench_fail($sformatf("240 stores over half of line %h made %0d requests, the timeout must close it every 40 cycles", line, count));

    // two threads alternate on one line: every store takes its own entry
    set_timeout(64);
    line = make_line(0, 41'h2D0);
    from = model.requests.size();
    for (int i = 0; i < 20; i++) send_store(i % 2, line, 1, 32'h00FF_FF00);
    last = core_queue[core_queue.size() - 1];
    wait_sent_all(600);
    drain();
    count = count_requests(line, from);
    if (count != 20)
      bench_fail($sformatf("20 alternating stores of two threads to line %h made %0d requests, expected 20", line, count));
    if (model.memory_seen[line][(32+8)*8 +: 128] !== last.data[8*8 +: 128])
      bench_fail($sformatf("line %h does not end with the last store's bytes", line));

    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  task automatic test_random();
    fill_line_pool();
    fabric_random();
    set_timeout(rand_range(8, 40));
    barrier_pct = 4;
    burst_pct   = 20;
    snoop_pct   = 4;
    gen_left    = 1300;
    gen_mode    = GEN_RANDOM;
    for (int phase = 0; phase < 6 && gen_left > 0; phase++) begin
      cycles(350);
      fabric_random();
      if (phase == 2) set_timeout(rand_range(8, 40));
    end
    while (gen_left > 0) @(posedge clk);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Error cases
  // --------------------------------------------------------------------------

  // The overflow case needs the FIFO held full, the others an idle queue.
  task automatic trigger_error(input logic [31:0] value, input int serial);
    transfer_t   t;
    logic [42:0] line;
    int          earlier_count;
    earlier_count = event_count;
    line   = make_line(serial % 4, 41'h3F8 + 41'(serial));
    case (value)
      ERR_BAD_TYPE: begin
        t = store_of(serial % 8, line, serial % 4, '1);
        t.kind = 2'b10 | 2'(serial % 2);
        credit_events++;
        core_queue.push_back(t);
      end
      ERR_STORE_OVERFLOW: begin
        t = store_of(serial % 8, line, serial % 4, '1);
        t.overflow = 1'b1;
        core_queue.push_back(t);
      end
      ERR_BAD_GNT_TAG: forced_grants.push_back(free_machine());
      ERR_BAD_ACK_TAG: forced_acks.push_back(free_machine());
      default: begin
        error_ack_line[line] = 1'b1;
        send_line(serial % 8, line);
      end
    endcase
    wait_event(earlier_count, "error event");
    error_ack_line.delete(line);
  endtask

  task automatic timed_errors(input logic [31:0] value, input string what);
    trigger_error(value, 0);
    err_read_early(value, what);
    trigger_error(value, 1);
    err_clear_early(value, what);
  endtask

  // COUNT events of one error bit, SPACING clk cycles apart
  task automatic error_burst(input logic [31:0] value, input int count, input int spacing, input int serial);
    transfer_t t;
    for (int i = 0; i < count; i++) begin
      if (i > 0) cycles(spacing);
      case (value)
        ERR_BAD_TYPE: begin
          t = store_of(serial % 8, make_line(i, 41'h3E80 + 41'(serial)), i, '1);
          t.kind = 2'b10 | 2'(i % 2);
          credit_events++;
          core_queue.push_back(t);
        end
        ERR_BAD_GNT_TAG: forced_grants.push_back(free_machine());
        default: forced_acks.push_back(free_machine());
      endcase
    end
  endtask

  // Events of one bit come close together, PHASE clk cycles after an
  // apb_pclk edge. The clearing write starts CLEAR_EDGES apb_pclk cycles
  // after the last event, when every event is visible, so the bit must read
  // 0 for the 20 apb_pclk cycles that follow. Where the write starts late
  // enough, a read 4 apb_pclk cycles after the last event must see the bit.
  task automatic err_clear_case(input logic [31:0] value, input int count, input int spacing,
                                input int clear_edges, input int phase, input int serial);
    logic [31:0] data;
    logic [31:0] values[$];
    int          earlier;
    int          edges_gone;
    int          start;

    earlier = event_count;
    @(posedge apb_pclk);
    cycles(1 + phase);
    error_burst(value, count, spacing, serial);
    start = cyc;
    while (event_count < earlier + count) begin
      if (cyc - start > 200) begin
        bench_fail($sformatf("cycle %0d: %0d of %0d error events of bit %h seen", cyc, event_count - earlier, count, value));
        return;
      end
      @(posedge clk);
    end

    u_apb.after_edges(event_time, ERR_VISIBLE_EDGES - 1);
    edges_gone = ERR_VISIBLE_EDGES - 1;
    if (clear_edges >= ERR_VISIBLE_EDGES + 3) begin
      u_apb.read(REG_ERR, data);
      edges_gone = ERR_VISIBLE_EDGES + 2;
      if (data !== value)
        bench_fail($sformatf("%0d events of bit %h %0d cycles apart: ERR_STATUS %h in a read 4 apb_pclk cycles after the last, expected %h",
                             count, value, spacing, data, value));
    end
    repeat (clear_edges - 1 - edges_gone) @(posedge apb_pclk);
    u_apb.write(REG_ERR, value);
    u_apb.read_burst(REG_ERR, 10, values);
    @(posedge clk);
    foreach (values[i])
      if (values[i] !== 32'h0)
        bench_fail($sformatf("%0d events of bit %h %0d cycles apart, cleared by a write that started %0d apb_pclk cycles after the last: ERR_STATUS %h in read %0d after the clear, expected 0",
                             count, value, spacing, clear_edges, values[i], i));
  endtask

  // event count 1 to 4, spacing 1 to 12 clk cycles, clear 4 to 9 apb_pclk
  // cycles after the last event, nine phases of clk against apb_pclk
  task automatic err_clear_sweep(input logic [31:0] value, input int cases);
    for (int i = 0; i < cases; i++)
      err_clear_case(value, 1 + i % 4, 1 + (i / 4) % 12, 4 + (i + i / 4) % 6, (2 * i + i / 6) % 9, i);
  endtask

  task automatic err_clear_sweeps();
    err_clear_sweep(ERR_BAD_ACK_TAG, 48);
    err_clear_sweep(ERR_BAD_TYPE, 48);
    err_clear_sweep(ERR_BAD_GNT_TAG, 16);
  endtask

  task automatic test_errors();
    transfer_t   t;
    logic [42:0] line;
    logic [42:0] younger;
    int          tag;
    int          from;
    int          index;

    fabric_prompt();

    // reserved types are dropped at the FIFO head with their credit
    t = store_of(0, make_line(0, 41'h3A0), 0, '1);
    t.kind = 2'b10;
    core_queue.push_back(t);
    t = store_of(1, make_line(1, 41'h3A1), 1, '1);
    t.kind = 2'b11;
    core_queue.push_back(t);
    wait_sent_all(100);
    expect_err(ERR_BAD_TYPE, "reserved store types");

    // empty byte enables: dropped, no error
    send_store(2, make_line(2, 41'h3A2), 2, 32'h0);
    wait_sent_all(100);
    drain();
    expect_err(32'h0, "store with no byte enables");

    // store without a credit while the FIFO is full
    line = make_line(0, 41'h3B0);
    hold_ack_line[line] = 1'b1;
    send_line(0, line);
    send_barrier(0);
    send_barrier(0);
    send_barrier(0);
    for (int i = 0; i < 5; i++) send_store(1, make_line(i % 4, 41'h3B1 + 41'(i)), 0, 32'h0000_FFFF);
    wait_sent_all(200);
    cycles(30);
    if (credits != 0)
      bench_fail($sformatf("FIFO held by a third barrier still returned credits (%0d at the core)", credits));
    t = store_of(2, make_line(3, 41'h3BF), 3, '1);
    t.overflow = 1'b1;
    core_queue.push_back(t);
    wait_sent_all(10);
    expect_err(ERR_STORE_OVERFLOW, "store without a credit");
    hold_ack_line.delete(line);
    drain();

    // grant for a machine that has not requested
    forced_grants.push_back(free_machine());
    cycles(5);
    expect_err(ERR_BAD_GNT_TAG, "grant of a free machine");

    // second grant for one machine: dropped, data sent once
    line = make_line(1, 41'h3C0);
    grants_on = 1'b0;
    send_line(1, line);
    wait_machine(line, REQUESTED, 200, tag);
    forced_grants.push_back(tag);
    forced_grants.push_back(tag);
    cycles(5);
    grants_on = 1'b1;
    expect_err(ERR_BAD_GNT_TAG, "second grant of one machine");
    drain();

    // acknowledgment of a free machine
    forced_acks.push_back(free_machine());
    cycles(5);
    expect_err(ERR_BAD_ACK_TAG, "acknowledgment of a free machine");

    // acknowledgment before the data: dropped, and it must not count for the barrier
    line    = make_line(2, 41'h3D0);
    younger = make_line(3, 41'h3D1);
    from    = model.requests.size();
    grants_on = 1'b0;
    send_line(2, line);
    send_barrier(2);
    send_store(2, younger, 0, 32'h0F0F_0F0F);
    wait_machine(line, REQUESTED, 200, tag);
    forced_acks.push_back(tag);
    cycles(150);
    if (find_request(younger, from) >= 0)
      bench_fail("an acknowledgment with a bad tag released a barrier");
    expect_err(ERR_BAD_ACK_TAG, "acknowledgment before the data");
    grants_on = 1'b1;
    wait_request(younger, from, 300, index);
    drain();

    // acknowledgment with an error counts as done
    line    = make_line(3, 41'h3E0);
    younger = make_line(0, 41'h3E1);
    from    = model.requests.size();
    error_ack_line[line] = 1'b1;
    send_line(3, line);
    send_barrier(3);
    send_store(3, younger, 2, 32'hFFFF_FFF0);
    wait_request(younger, from, 400, index);
    drain();
    error_ack_line.delete(line);
    expect_err(ERR_ACK_ERROR, "acknowledgment with an error");

    // every bit read and cleared as soon as it is visible
    timed_errors(ERR_BAD_TYPE, "reserved type");
    timed_errors(ERR_BAD_GNT_TAG, "grant of a free machine");
    timed_errors(ERR_BAD_ACK_TAG, "acknowledgment of a free machine");
    timed_errors(ERR_ACK_ERROR, "acknowledgment with an error");
    line = make_line(2, 41'h3F0);
    hold_ack_line[line] = 1'b1;
    send_line(2, line);
    repeat (3) send_barrier(2);
    for (int i = 0; i < 5; i++) send_store(4, make_line(i % 4, 41'h3F1 + 41'(i)), 1, 32'hFFFF_0000);
    wait_sent_all(200);
    cycles(30);
    timed_errors(ERR_STORE_OVERFLOW, "store without a credit");
    hold_ack_line.delete(line);
    drain();

    // several events of one bit, then a clear once all are visible
    err_clear_sweeps();
    finish_run();
  endtask

  task automatic test_err_clear();
    fabric_prompt();
    err_clear_sweeps();
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic lone_partial_line(input logic [42:0] line, input int timeout);
    int from;
    int index;
    drain();
    from = model.requests.size();
    send_store(5, line, 1, 32'h0000_0FF0);
    wait_request(line, from, timeout + 200, index);
    check_gather(line, index, timeout);
    drain();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [63:0] tdo;
    int          earlier;

    fill_line_pool();
    fabric_random();
    set_timeout(40);
    barrier_pct = 4;
    snoop_pct   = 6;
    gen_left    = 1 << 20;
    gen_mode    = GEN_RANDOM;
    cycles(400);

    // rst_n alone: credits and tags cancelled, ring moving, a transfer
    // offered on every input channel and none taken, STATUS empty, and a
    // snoop offered in the first cycle after the reset
    @(posedge clk);
    #(clk_period * 0.6);
    rst_n       = 1'b0;
    reset_offer = 1'b1;
    cycles(50);
    apb_read(REG_STATUS, data);
    if (data !== 32'h4)
      bench_fail($sformatf("STATUS %h while rst_n is low, expected 00000004", data));
    snoop_queue.push_back(random_line());
    cycles(10);
    #(clk_period * 0.4);
    rst_n       = 1'b1;
    reset_offer = 1'b0;
    earlier = model.transfers;
    cycles(300);
    expect_progress(earlier, 20, "traffic after rst_n");
    if (model.deliveries.size() == 0)
      bench_fail("the snoop offered in the first cycle after rst_n was not delivered");
    apb_expect(REG_CTRL, 32'd40);
    apb_read(REG_ERR, data);
    if (data !== 32'h0)
      bench_fail($sformatf("ERR_STATUS %h after transfers offered during rst_n, none may be taken", data));
    gen_mode = GEN_NONE;
    fabric_prompt();
    lone_partial_line(make_line(1, 41'h4A0), 40);

    // QUEUE_EMPTY holds through short resets of an empty queue. The reads
    // sample every other apb_pclk edge, and the reset moves by one clk
    // cycle each time, so the end of reset meets both read phases.
    cycles(60);
    for (int attempt = 0; attempt < 18; attempt++) begin
      logic [31:0] values[$];
      fork
        u_apb.read_burst(REG_STATUS, 7, values);
        begin
          @(posedge apb_pclk);
          cycles(2 + attempt);
          pulse_rst_n(9);
        end
      join
      @(posedge clk);
      foreach (values[i])
        if (values[i] !== 32'h4)
          bench_fail($sformatf("STATUS %h in read %0d around reset %0d of an empty queue, expected 00000004", values[i], i, attempt));
      cycles(12);
    end

    // apb_presetn alone: registers to reset values, queue keeps working
    fabric_prompt();
    snoop_pct = 6;
    gen_mode  = GEN_RANDOM;
    cycles(200);
    earlier = model.transfers;
    @(posedge apb_pclk);
    #3.1;
    apb_presetn = 1'b0;
    #50.0;
    apb_presetn = 1'b1;
    u_apb.wait_states_allowed = 3;
    apb_expect(REG_CTRL, 32'h40);
    u_apb.wait_states_allowed = 0;
    apb_expect(REG_ERR, 32'h0);
    cycles(200);
    expect_progress(earlier, 20, "traffic during apb_presetn");
    gen_mode = GEN_NONE;
    fabric_prompt();
    lone_partial_line(make_line(2, 41'h4B0), 64);

    // tap_trst_n alone: the TAP answers in its first cycle after reset
    fabric_prompt();
    snoop_pct = 6;
    gen_mode  = GEN_RANDOM;
    cycles(100);
    earlier = model.transfers;
    pulse_tap_reset();
    tap_shift_dr(32, 64'h0, tdo);
    if (tdo[31:0] !== IDCODE_VALUE)
      bench_fail($sformatf("TAP: IDCODE %h after tap_trst_n, expected %h", tdo[31:0], IDCODE_VALUE));
    expect_progress(earlier, 20, "traffic during tap_trst_n");
    gen_mode = GEN_NONE;
    status_after_apb_reset_sweep();
    finish_run();
  endtask

  // A line's machine waits for its acknowledgment, so STATUS reads 0, and
  // apb_presetn alone is pulsed with its rise swept over one apb_pclk
  // period. Each pulse gets one STATUS read, its setup phase sampled at
  // edge A + SETUP, where edge A is the first to sample apb_presetn high.
  // The queue keeps working through the APB reset, so no read may show it
  // empty, and the wait states are those of the APB reset release.
  task automatic status_after_apb_reset_sweep();
    int          tag;
    int          stall_before;
    int          waits[4];
    real         rise;
    string       outcome;
    logic [31:0] values[4];
    logic [42:0] line;

    fabric_prompt();
    drain();
    line = make_line(1, 41'h4C0);
    hold_ack_line[line] = 1'b1;
    send_line(4, line);
    wait_machine(line, SENT, 400, tag);
    cycles(40);
    expect_status(32'h0, "line waiting for its acknowledgment");

    // no port moves while the line is held
    stall_before = stall_limit;
    stall_limit  = 6000;
    u_apb.wait_states_allowed = 2;
    for (int step = 0; step < 10; step++) begin
      rise    = 0.25 + step;
      outcome = "";
      for (int setup = 0; setup < 4; setup++) begin
        @(posedge apb_pclk);
        #1.0;
        apb_presetn = 1'b0;
        fork
          begin
            repeat (4) @(posedge apb_pclk);
            #(rise);
            apb_presetn = 1'b1;
          end
          begin
            repeat (3 + setup) @(posedge apb_pclk);
            u_apb.read(REG_STATUS, values[setup]);
            waits[setup] = u_apb.last_waits;
          end
        join
        outcome = {outcome, $sformatf(" %h/%0d", values[setup], waits[setup])};
      end
      $display("status: apb_presetn rise %.2f ns after an apb_pclk edge, reads set up at edges A to A+3 (STATUS/wait states):%s",
               rise, outcome);
      for (int setup = 0; setup < 4; setup++) begin
        if (values[setup] !== 32'h0)
          bench_fail($sformatf("apb_presetn rise %.2f ns after an apb_pclk edge: STATUS %h in the read set up at edge A+%0d with a line unacknowledged, expected 00000000",
                               rise, values[setup], setup));
        if (waits[setup] != (setup < 2 ? 2 - setup : 0))
          bench_fail($sformatf("apb_presetn rise %.2f ns after an apb_pclk edge: %0d wait states in the read set up at edge A+%0d, expected %0d",
                               rise, waits[setup], setup, setup < 2 ? 2 - setup : 0));
      end
    end
    u_apb.wait_states_allowed = 0;
    @(posedge clk);
    stall_limit = stall_before;

    if (model.machine_state[tag] != SENT)
      bench_fail($sformatf("line %h left its machine while its acknowledgment was held", line));
    hold_ack_line.delete(line);
    drain();
    apb_expect(REG_CTRL, 32'h40);
  endtask

  task automatic test_status_after_apb_reset();
    status_after_apb_reset_sweep();
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Snoops against barriers
  // --------------------------------------------------------------------------

  // A third barrier of thread h holds the intake FIFO head, and a barrier of
  // thread x waits behind it while snoops are delivered: a younger one, and
  // in round 1 also an older one held at the L1 until then. Once the head
  // moves, both barriers are released with no further snoop.
  task automatic intake_snoop_case(input int round);
    int          head_thread;
    int          held_thread;
    int          from;
    int          index;
    int          start;
    logic [42:0] older;
    logic [42:0] after_head;
    logic [42:0] after_held;

    head_thread = 2 + round;
    held_thread = 5 + round;
    older       = make_line(round, 41'h5E0 + 41'(4 * round));
    after_head  = make_line((round + 1) % 4, 41'h5E1 + 41'(4 * round));
    after_held  = make_line((round + 2) % 4, 41'h5E2 + 41'(4 * round));
    from        = model.requests.size();

    hold_ack_line[older] = 1'b1;
    send_line(head_thread, older);
    repeat (3) send_barrier(head_thread);
    send_store(head_thread, after_head, 0, 32'h0000_F0F0);
    if (round == 1) begin
      inv_allow = 0;
      snoop_queue.push_back(random_line());
      cycles(10);
    end
    send_barrier(held_thread);
    send_store(held_thread, after_held, 1, 32'h0F0F_0000);
    wait_sent_all(200);
    snoop_queue.push_back(random_line());
    cycles(20);

    // every snoop delivered while both barriers still wait in the FIFO
    inv_allow = -1;
    start     = cyc;
    while (model.snoops.size() != 0 || snoop_queue.size() != 0 || fab_snp_valid) begin
      if (cyc - start > 200) begin
        bench_fail($sformatf("cycle %0d: snoops not delivered with st_inv_ready high", cyc));
        break;
      end
      @(posedge clk);
    end
    cycles(20);
    if (find_request(after_head, from) >= 0 || find_request(after_held, from) >= 0)
      bench_fail("a store behind a barrier still waiting in the intake FIFO was requested");

    hold_ack_line.delete(older);
    wait_request(after_head, from, 150, index);
    wait_request(after_held, from, 150, index);
    drain();
  endtask

  // Every entry and machine is free while the L1 holds st_inv_ready low, so
  // only the snoop path holds QUEUE_EMPTY at 0. A single snoop waits in the
  // st_inv output register alone, with the snoop FIFO empty.
  task automatic held_invalidation_case(input int count);
    string what;
    what = $sformatf("%0d invalidations held at the L1 with every entry and machine free", count);
    inv_allow = 0;
    repeat (count) snoop_queue.push_back(random_line());
    wait_snoops_held(count, what);
    cycles(40);
    expect_status(32'h0, what);
    if (count > 1) begin
      inv_allow = count - 1;
      wait_snoops_held(1, what);
      cycles(40);
      expect_status(32'h0, $sformatf("last of %0d invalidations held at the L1", count));
    end
    cycles(100);
    expect_status(32'h0, what);
    inv_allow = 1;
    wait_snoops_held(0, what);
    expect_status_after(delivery_time, 32'h4, $sformatf("read 4 apb_pclk cycles after the last of %0d invalidations reached the L1", count));
    inv_allow = -1;
  endtask

  // A snoop taken in the cycle in which the held invalidation reaches the L1
  // sits one cycle in the fab_snp input register and one in the FIFO while
  // the output register is empty, and QUEUE_EMPTY must stay 0 across them.
  // Each round takes the snoop one clk cycle later against apb_pclk, so the
  // twenty rounds meet both phases of the reads, which sample every other
  // apb_pclk edge.
  task automatic snoop_meets_delivery_sweep();
    inv_allow = 0;
    snoop_queue.push_back(random_line());
    wait_snoops_held(1, "snoop before the sweep");
    cycles(40);
    for (int round = 0; round < 20; round++) begin
      logic [31:0] values[$];
      fork
        u_apb.read_burst(REG_STATUS, 5, values);
        begin
          @(posedge apb_pclk);
          cycles(1 + round);
          release_on_snoop = 1'b1;
          snoop_queue.push_back(random_line());
        end
      join
      @(posedge clk);
      if (release_on_snoop)
        bench_fail($sformatf("round %0d: the snoop was not taken while the L1 held the one before", round));
      foreach (values[i])
        if (values[i] !== 32'h0)
          bench_fail($sformatf("STATUS %h in read %0d of round %0d, a snoop taken as the held one is delivered, expected 00000000", values[i], i, round));
      wait_snoops_held(1, $sformatf("round %0d", round));
    end
    inv_allow = 1;
    wait_snoops_held(0, "snoop after the sweep");
    inv_allow = -1;
  endtask

  task automatic test_snoop();
    transfer_t   t;
    logic [42:0] older;
    logic [42:0] younger;
    int          from;
    int          index;
    int          taken;
    int          start;

    fabric_prompt();

    // QUEUE_EMPTY counts the snoop path from release 1.2
    held_invalidation_case(1);
    held_invalidation_case(6);
    snoop_meets_delivery_sweep();

    // snoops before and in the barrier's cycle hold it, the one after does not
    older   = make_line(0, 41'h5A0);
    younger = make_line(3, 41'h5A1);
    from    = model.requests.size();
    inv_allow = 0;
    send_line(0, older);
    snoop_queue.push_back(random_line());
    snoop_queue.push_back(random_line());
    cycles(20);
    t = barrier_of(0);
    t.with_snoop = 1'b1;
    t.snoop_addr = random_line();
    core_queue.push_back(t);
    wait_sent_all(100);
    snoop_queue.push_back(random_line());
    send_store(0, younger, 1, 32'h00FF_00FF);
    cycles(150);
    if (find_request(younger, from) >= 0)
      bench_fail("younger store requested while the barrier's snoops were not delivered");
    if (model.snoops.size() != 4)
      bench_fail($sformatf("%0d snoops waiting at the L1, expected 4", model.snoops.size()));
    inv_allow = 2;
    cycles(100);
    if (find_request(younger, from) >= 0)
      bench_fail("younger store requested before the snoop of the barrier's own cycle was delivered");
    inv_allow = 1;
    start = cyc;
    wait_request(younger, from, 60, index);
    $display("snoop: younger line requested %0d cycles after the last older snoop was let through", model.requests[index].cycle - start);
    inv_allow = -1;
    drain();

    // the snoop FIFO fills and pushes back, nothing is lost
    inv_allow = 0;
    taken = snoops_taken;
    repeat (16) snoop_queue.push_back(random_line());
    cycles(80);
    taken = snoops_taken - taken;
    if (taken < 8 || taken > 12)
      bench_fail($sformatf("%0d snoops taken with the L1 stalled, the FIFO holds 8 plus its port registers", taken));
    if (fab_snp_ready !== 1'b0)
      bench_fail("fab_snp_ready high with the snoop FIFO full");
    if (st_inv_valid !== 1'b1)
      bench_fail("no invalidation offered on st_inv while the L1 holds st_inv_ready low");

    // then both channels move one snoop a cycle
    start = model.deliveries.size();
    inv_allow = -1;
    inv_ready_pct = 100;
    drain();
    if (model.deliveries.size() - start != 16)
      bench_fail($sformatf("%0d invalidations delivered for 16 snoops", model.deliveries.size() - start));
    else if (model.deliveries[start+15] - model.deliveries[start] > 17)
      bench_fail($sformatf("16 invalidations took %0d cycles on st_inv with st_inv_ready high",
                           model.deliveries[start+15] - model.deliveries[start] + 1));

    // A snoop taken after a barrier is younger and does not hold it back,
    // in both slots of every thread. The barriers wait for older lines and
    // an older snoop, which alone is let through.
    for (int round = 0; round < 2; round++) begin
      inv_allow = 0;
      from      = model.requests.size();
      for (int thread = 0; thread < 8; thread++) begin
        hold_ack_line[make_line(thread % 4, 41'h5D0 + 41'(8 * round + thread))] = 1'b1;
        send_line(thread, make_line(thread % 4, 41'h5D0 + 41'(8 * round + thread)));
      end
      snoop_queue.push_back(random_line());
      wait_sent_all(200);
      cycles(10);
      for (int thread = 0; thread < 8; thread++) send_barrier(thread);
      for (int thread = 0; thread < 8; thread++) begin
        t = store_of(thread, make_line(thread % 4, 41'h5C0 + 41'(8 * round + thread)), 0, '1);
        t.with_snoop = 1'b1;
        t.snoop_addr = random_line();
        core_queue.push_back(t);
        for (int c = 1; c < 4; c++) send_store(thread, make_line(thread % 4, 41'h5C0 + 41'(8 * round + thread)), c, '1);
      end
      wait_sent_all(200);
      cycles(60);
      hold_ack_line.delete();
      inv_allow = 1;
      for (int thread = 0; thread < 8; thread++)
        wait_request(make_line(thread % 4, 41'h5C0 + 41'(8 * round + thread)), from, 200, index);
      inv_allow = -1;
      drain();
    end

    // snoops delivered while barriers wait in the intake FIFO
    intake_snoop_case(0);
    intake_snoop_case(1);

    // sixteen barriers of eight threads fill every bank and wait for one
    // snoop, so its delivery releases them all at once
    inv_allow = 0;
    from      = model.requests.size();
    snoop_queue.push_back(random_line());
    cycles(10);
    for (int i = 0; i < 16; i++) send_barrier(i % 8);
    for (int thread = 0; thread < 8; thread++)
      send_store(thread, make_line(thread % 4, 41'h5B0 + 41'(thread)), thread % 4, 32'h0000_F00F);
    cycles(150);
    if (model.requests.size() != from)
      bench_fail("a store behind sixteen barriers was requested before their snoop was delivered");
    inv_allow = 1;
    for (int thread = 0; thread < 8; thread++)
      wait_request(make_line(thread % 4, 41'h5B0 + 41'(thread)), from, 300, index);
    inv_allow = -1;
    drain();

    // barriers among many snoops, so both counters wrap
    fill_line_pool();
    fabric_random();
    inv_ready_pct = 35;
    barrier_pct   = 10;
    snoop_pct     = 25;
    gen_left      = 700;
    gen_mode      = GEN_RANDOM;
    while (gen_left > 0) @(posedge clk);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Sixteen open partial entries in one bank
  // --------------------------------------------------------------------------

  task automatic expect_one_full(input logic [42:0] line, input int from);
    int index;
    index = find_request(line, from);
    if (count_requests(line, from) != 1 || index < 0 || !model.requests[index].full)
      bench_fail($sformatf("four stores of one thread to the chunks of line %h made %0d requests, expected one full request",
                           line, count_requests(line, from)));
  endtask

  task automatic expect_timeout(input logic [42:0] line, input int from, input int timeout);
    int index;
    index = find_request(line, from);
    if (count_requests(line, from) != 1 || index < 0)
      bench_fail($sformatf("lone partial line %h made %0d requests, expected one", line, count_requests(line, from)));
    else if (model.requests[index].cycle - model.requests[index].first_cycle < timeout)
      bench_fail($sformatf("lone partial line %h requested %0d cycles after its store, before the timeout of %0d",
                           line, model.requests[index].cycle - model.requests[index].first_cycle, timeout));
  endtask

  task automatic test_full_bank();
    transfer_t   t;
    logic [42:0] blocked;
    logic [42:0] behind;
    int          blocked_id;
    int          credit_cycle;
    int          stall;
    int          from;
    int          index;
    int          start;

    fabric_prompt();
    set_timeout(100);
    from  = model.requests.size();
    start = cyc;
    for (int i = 0; i < 16; i++) send_store(i % 8, make_line(0, 41'h6A0 + 41'(i)), i % 4, 32'h0000_00F0);
    blocked = make_line(0, 41'h6B0);
    behind  = make_line(1, 41'h6B1);
    send_store(1, blocked, 2, 32'h0F00_0000);
    send_line(2, behind);
    send_store(3, make_line(2, 41'h6B2), 0, 32'hFF);

    // the 17th store waits at the FIFO head for a timeout
    while (core_queue.size() > 5) @(posedge clk);
    blocked_id = model.next_id - 1;
    wait_request(blocked, from, 600, index);
    credit_cycle = model.credit_cycle_of(blocked_id);
    stall = credit_cycle - model.requests[index].first_cycle;
    $display("full bank: 17th store held %0d cycles at the FIFO head, timeout 100", stall);
    if (credit_cycle < 0 || stall < 100 - 24 || stall > 100 + 40)
      bench_fail($sformatf("17th store to a full bank left the FIFO after %0d cycles, expected about the timeout of 100", stall));

    // the full line behind it could not pass
    wait_request(behind, from, 600, index);
    if (model.requests[index].cycle <= credit_cycle)
      bench_fail("a full line behind the blocked FIFO head was requested before the head moved");
    if (model.requests[index].cycle - start < 100)
      bench_fail("a full line behind sixteen open entries was requested before any timeout");
    drain();

    // one thread holds every entry of the bank, and a whole line gathers
    // in the middle of them
    set_timeout(160);
    from = model.requests.size();
    for (int i = 0; i < 8; i++) send_store(5, make_line(0, 41'h6C0 + 41'(i)), i % 4, 32'h0000_FF00);
    send_line(5, make_line(0, 41'h6D0));
    for (int i = 8; i < 15; i++) send_store(5, make_line(0, 41'h6C0 + 41'(i)), i % 4, 32'h0000_FF00);
    drain();
    expect_one_full(make_line(0, 41'h6D0), from);
    for (int i = 0; i < 15; i++) expect_timeout(make_line(0, 41'h6C0 + 41'(i)), from, 160);

    // entries taken again while an older entry of the thread stays open
    set_timeout(200);
    from = model.requests.size();
    for (int i = 0; i < 8; i++) send_store(5, make_line(0, 41'h6E0 + 41'(i)), 1, 32'h00FF_0000);
    for (int i = 0; i < 7; i++) send_store(6, make_line(0, 41'h6E0 + 41'(i)), 2, 32'h00FF_0000);
    for (int i = 0; i < 7; i++) wait_request(make_line(0, 41'h6E0 + 41'(i)), from, 200, index);
    cycles(20);
    send_line(5, make_line(0, 41'h6F0));
    for (int i = 1; i < 7; i++) send_store(5, make_line(0, 41'h6F0 + 41'(i)), i % 4, 32'h0000_00FF);
    drain();
    expect_one_full(make_line(0, 41'h6F0), from);
    expect_timeout(make_line(0, 41'h6E7), from, 200);
    for (int i = 1; i < 7; i++) expect_timeout(make_line(0, 41'h6F0 + 41'(i)), from, 200);
    set_timeout(64);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST through the TAP
  // --------------------------------------------------------------------------

  task automatic test_mbist();
    logic [63:0] tdo;
    logic [3:0]  captured;
    logic [31:0] status;
    int          start;
    int          polls;
    int          earlier;
    bit          done;

    // TAP registers
    tap_idle(2);
    tap_shift_dr(32, 64'h0, tdo);
    if (tdo[31:0] !== IDCODE_VALUE)
      bench_fail($sformatf("TAP: IDCODE %h after reset, expected %h", tdo[31:0], IDCODE_VALUE));
    tap_load(IR_BYPASS);
    tap_shift_dr(9, 64'h0A5, tdo);
    if (tdo[8:0] !== 9'h14A)
      bench_fail($sformatf("TAP: BYPASS returned %h for a5, expected 14a", tdo[8:0]));
    tap_load(4'b0110);
    tap_shift_dr(9, 64'h15A, tdo);
    if (tdo[8:0] !== 9'h0B4)
      bench_fail($sformatf("TAP: unused code 0110 returned %h, expected BYPASS", tdo[8:0]));

    // an instruction scan paused half way, then an empty one that updates
    // the captured 0101 and so selects BYPASS
    tap_load_paused(IR_IDCODE, 3);
    tap_shift_dr(32, 64'h0, tdo);
    if (tdo[31:0] !== IDCODE_VALUE)
      bench_fail($sformatf("TAP: IDCODE %h after a paused instruction scan, expected %h", tdo[31:0], IDCODE_VALUE));
    tap_empty_scan(1'b1);
    tap_shift_dr(9, 64'h0A5, tdo);
    if (tdo[8:0] !== 9'h14A)
      bench_fail($sformatf("TAP: %h returned for a5 after an empty instruction scan, expected BYPASS", tdo[8:0]));

    // data register lengths: bits shifted in come out exactly LENGTH clocks later
    tap_load(IR_IDCODE);
    tap_shift_dr(40, 64'hC3, tdo);
    if (tdo[39:0] !== {8'hC3, IDCODE_VALUE})
      bench_fail($sformatf("TAP: IDCODE scan of 40 bits returned %h, expected %h", tdo[39:0], {8'hC3, IDCODE_VALUE}));
    tap_load(IR_BIST_CTRL);
    tap_shift_dr(9, 64'h0B4, tdo);
    if (tdo[8:0] !== 9'h168)
      bench_fail($sformatf("TAP: BIST_CTRL scan of 9 bits returned %h, expected 168", tdo[8:0]));
    tap_load(IR_BIST_STATUS);
    tap_shift_dr(29, 64'h5A, tdo);
    if (tdo[28:0] !== {8'h5A, 21'h0})
      bench_fail($sformatf("TAP: BIST_STATUS scan of 29 bits returned %h before any BIST, expected %h", tdo[28:0], {8'h5A, 21'h0}));

    // traffic with open entries when BIST is asked for
    fill_line_pool();
    fabric_prompt();
    set_timeout(200);
    barrier_pct = 3;
    snoop_pct   = 4;
    gen_left    = 1 << 20;
    gen_mode    = GEN_RANDOM;
    cycles(300);

    // a 1 that passes through the BIST_CTRL shift register but is not
    // updated into it must not start BIST
    tap_load(IR_BIST_CTRL);
    tap_shift_dr_paused(1'b1, 40, 1'b0);
    tap_empty_scan(1'b0);
    earlier = model.transfers;
    cycles(300);
    expect_progress(earlier, 40, "traffic after a BIST_CTRL scan that updates 0");
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b00)
      bench_fail($sformatf("STATUS %h after a BIST_CTRL scan that updates 0, BIST must not start", status));

    // TAP reset to BIST pass
    stall_limit = 20000;
    pulse_tap_reset();
    start = tap_reset_end;
    tap_load(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h1, tdo);
    no_credit_from = cyc + BIST_STOP_CYCLES;
    cycles(60);
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b01)
      bench_fail($sformatf("STATUS %h after a BIST start, expected BIST_RUNNING", status));
    tap_load(IR_BIST_STATUS);
    done  = 1'b0;
    polls = 0;
    while (!done) begin
      tap_shift_dr(21, 64'h0, tdo);
      done = tdo[0] === 1'b1;
      polls++;
      if (polls > 40) begin
        bench_fail("BIST not done after 40 status reads");
        break;
      end
    end
    $display("FIGURE mbist_cycles %0d", cyc - start);
    if (tdo[20:1] !== 20'h0)
      bench_fail($sformatf("BIST failed, fail bits %h", tdo[20:1]));
    if (cyc - start > 20000)
      bench_fail($sformatf("TAP reset to BIST pass took %0d cycles, at most 20000", cyc - start));
    // From release 1.2 QUEUE_EMPTY counts the transfers frozen in the intake.
    model.check_frozen_fifo();
    apb_read(REG_STATUS, status);
    if (status !== (model.held_transfers() == 0 ? 32'h6 : 32'h2))
      bench_fail($sformatf("STATUS %h after a BIST pass with %0d transfers frozen in the intake, expected %h",
                           status, model.held_transfers(), model.held_transfers() == 0 ? 32'h6 : 32'h2));

    // rst_n with the start level still high: no second run, and the reset
    // clears the finished BIST
    fabric_prompt();
    gen_mode = GEN_NONE;
    core_queue.delete();
    @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b0;
    cycles(60);
    apb_read(REG_STATUS, status);
    if (status !== 32'h4)
      bench_fail($sformatf("STATUS %h during rst_n after a BIST pass, expected 00000004, neither running nor done and the queue cleared", status));
    #(clk_period * 0.4);
    rst_n = 1'b1;
    gen_mode = GEN_RANDOM;
    earlier = model.transfers;
    cycles(400);
    expect_progress(earlier, 150, "traffic after rst_n with the BIST start level high");
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b00)
      bench_fail($sformatf("STATUS %h after rst_n, BIST must not run again", status));

    // TAP reset drops the level, which must not start BIST either
    earlier = model.transfers;
    pulse_tap_reset();
    cycles(400);
    expect_progress(earlier, 150, "traffic after a TAP reset");

    // a new start, then a TAP reset aborts it
    tap_load(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h1, tdo);
    no_credit_from = cyc + BIST_STOP_CYCLES;
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1) begin
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 10) begin
        bench_fail("second BIST start not seen in STATUS");
        break;
      end
    end
    pulse_tap_reset();
    cycles(60);
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b00)
      bench_fail($sformatf("STATUS %h after a TAP reset during BIST, expected neither running nor done", status));
    tap_load(IR_BIST_STATUS);
    tap_shift_dr(21, 64'h0, tdo);
    if (tdo[0] !== 1'b0)
      bench_fail("BIST_STATUS reports done after an abort");
    cycles(200);

    // rst_n makes the queue usable again
    gen_mode = GEN_NONE;
    core_queue.delete();
    pulse_rst_n(10);
    stall_limit = 3000;
    gen_mode = GEN_RANDOM;
    earlier = model.transfers;
    cycles(300);
    expect_progress(earlier, 100, "traffic after the aborted BIST and rst_n");

    // On an idle queue a falling start level aborts a running BIST, and
    // after a pass it clears done. An invalidation held at the L1 does not
    // delay the start and holds QUEUE_EMPTY at 0 until it is delivered.
    drain();
    stall_limit = 20000;
    inv_allow = 0;
    snoop_queue.push_back(random_line());
    wait_snoops_held(1, "snoop before a BIST start");
    tap_load(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h1, tdo);
    no_credit_from = cyc + BIST_STOP_CYCLES;
    cycles(200);
    apb_read(REG_STATUS, status);
    if (status !== 32'h1)
      bench_fail($sformatf("STATUS %h while BIST runs on an idle queue with an invalidation held at the L1, expected 00000001", status));
    tap_shift_dr(1, 64'h0, tdo);
    cycles(60);
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b00)
      bench_fail($sformatf("STATUS %h after the start level fell during BIST, expected neither running nor done", status));

    tap_shift_dr(1, 64'h1, tdo);
    tap_load(IR_BIST_STATUS);
    done  = 1'b0;
    polls = 0;
    while (!done) begin
      tap_shift_dr(21, 64'h0, tdo);
      done = tdo[0] === 1'b1;
      polls++;
      if (polls > 40) begin
        bench_fail("BIST on an idle queue not done after 40 status reads");
        break;
      end
    end
    if (tdo[20:1] !== 20'h0)
      bench_fail($sformatf("BIST on an idle queue failed, fail bits %h", tdo[20:1]));
    expect_status(32'h2, "BIST passed with an invalidation held at the L1");
    inv_allow = 1;
    wait_snoops_held(0, "snoop held through BIST");
    inv_allow = -1;
    expect_status_after(delivery_time, 32'h6, "read 4 apb_pclk cycles after the invalidation held through BIST reached the L1");
    tap_load(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h0, tdo);
    cycles(60);
    apb_read(REG_STATUS, status);
    if (status !== 32'h4)
      bench_fail($sformatf("STATUS %h after the start level fell after a pass, expected 00000004", status));
    tap_load(IR_BIST_STATUS);
    tap_shift_dr(21, 64'h0, tdo);
    if (tdo[20:0] !== 21'h0)
      bench_fail($sformatf("BIST_STATUS %h after the start level fell, expected done and fail cleared", tdo[20:0]));

    // The intake stays frozen until rst_n, so stores sent now stay in its
    // FIFO through another BIST, and QUEUE_EMPTY reads 0 until rst_n.
    for (int i = 0; i < 3; i++) send_store(i, make_line(i, 41'h9E0 + 41'(i)), i, '1);
    wait_sent_all(20);
    cycles(40);
    expect_status(32'h0, "three stores frozen in the intake after a BIST");
    tap_load(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h1, tdo);
    tap_load(IR_BIST_STATUS);
    done  = 1'b0;
    polls = 0;
    while (!done) begin
      tap_shift_dr(21, 64'h0, tdo);
      done = tdo[0] === 1'b1;
      polls++;
      if (polls > 40) begin
        bench_fail("BIST with stores frozen in the intake not done after 40 status reads");
        break;
      end
    end
    if (tdo[20:1] !== 20'h0)
      bench_fail($sformatf("BIST with stores frozen in the intake failed, fail bits %h", tdo[20:1]));
    if (model.held_transfers() != 3)
      bench_fail($sformatf("%0d transfers held in the intake after a BIST, expected the 3 frozen stores", model.held_transfers()));
    expect_status(32'h2, "BIST passed with three stores frozen in the intake");
    tap_load(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h0, tdo);
    cycles(60);
    expect_status(32'h0, "start level fell with three stores frozen in the intake");
    @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b0;
    cycles(40);
    expect_status(32'h4, "rst_n low after stores were frozen in the intake");
    #(clk_period * 0.4);
    rst_n = 1'b1;
    cycles(10);
    stall_limit = 3000;
    gen_mode = GEN_RANDOM;
    earlier = model.transfers;
    cycles(200);
    expect_progress(earlier, 60, "traffic after a BIST on an idle queue and rst_n");
    gen_mode = GEN_NONE;

    // BIST_STATUS captured around rst_n, fault-free memories
    bist_capture_sweep(-8.0, 48.0, 3);
    set_timeout(64);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // BIST_STATUS captured close to a queue reset
  // --------------------------------------------------------------------------

  // Drops and raises the start level, waits for BIST_DONE in STATUS and
  // leaves BIST_STATUS selected.
  task automatic bist_to_done();
    logic [63:0] tdo;
    logic [31:0] status;
    int          polls;
    tap_load(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h0, tdo);
    tap_shift_dr(1, 64'h1, tdo);
    no_credit_from = cyc + BIST_STOP_CYCLES;
    status = '0;
    polls  = 0;
    while (status[1] !== 1'b1) begin
      cycles(200);
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 40) begin
        bench_fail("BIST_DONE not seen in STATUS within 40 reads");
        return;
      end
    end
    tap_load(IR_BIST_STATUS);
  endtask

  // rst_n falls LEAD_NS before the Capture-DR edge of a BIST_STATUS scan
  // (after it where negative) and is held for 10 cycles. A capture before
  // the fall holds the finished run. One after it may hold the run or the
  // cleared state, but the 21 bits are captured together, so a done bit of
  // 1 comes with the run's fail bits and a done bit of 0 with none.
  task automatic bist_capture_case(input real lead_ns, input logic [19:0] fail_bits);
    logic [63:0] tdo;
    bist_to_done();
    @(posedge tap_tck);
    fork
      u_tap.shift_dr(21, 64'h0, tdo);
      begin
        #(3 * TCK_PERIOD - lead_ns);
        rst_n = 1'b0;
        cycles(10);
        #(clk_period * 0.4);
        rst_n = 1'b1;
      end
    join
    @(posedge clk);
    if (tdo[0] === 1'b1 && tdo[20:1] !== fail_bits)
      bench_fail($sformatf("BIST_STATUS %h captured %.1f ns after rst_n fell: done with fail bits %h, the run's are %h",
                           tdo[20:0], lead_ns, tdo[20:1], fail_bits));
    if (tdo[0] === 1'b0 && tdo[20:1] !== 20'h0)
      bench_fail($sformatf("BIST_STATUS %h captured %.1f ns after rst_n fell: fail bits without done", tdo[20:0], lead_ns));
    if (tdo[0] !== 1'b1 && lead_ns <= 0.0)
      bench_fail($sformatf("BIST_STATUS %h captured %.1f ns before rst_n fell, expected the finished run", tdo[20:0], -lead_ns));
    if ($isunknown(tdo[20:0]))
      bench_fail($sformatf("BIST_STATUS %h captured %.1f ns after rst_n fell holds unknown bits", tdo[20:0], lead_ns));
  endtask

  // The fail bits of a run come from +bist_fail (none without it), so a
  // bench that plants a memory fault can name them.
  task automatic bist_capture_sweep(input real first_ns, input real step_ns, input int count);
    logic [63:0] tdo;
    logic [19:0] fail_bits;
    if (!$value$plusargs("bist_fail=%h", fail_bits)) fail_bits = '0;
    drain();
    stall_limit = 20000;
    tap_idle(2);

    // one run read back well away from any reset
    bist_to_done();
    tap_shift_dr(21, 64'h0, tdo);
    if (tdo[20:0] !== {fail_bits, 1'b1})
      bench_fail($sformatf("BIST_STATUS %h after a run, expected %h", tdo[20:0], {fail_bits, 1'b1}));

    for (int i = 0; i < count; i++) bist_capture_case(first_ns + step_ns * i, fail_bits);

    // the reset cleared the run, and the start level left high starts none
    cycles(100);
    tap_shift_dr(21, 64'h0, tdo);
    if (tdo[20:0] !== 21'h0)
      bench_fail($sformatf("BIST_STATUS %h after rst_n, expected the run cleared", tdo[20:0]));
    tap_load(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h0, tdo);
    stall_limit = 3000;
  endtask

  task automatic test_bist_capture();
    fabric_prompt();
    bist_capture_sweep(-8.0, 4.0, 32);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // APB registers
  // --------------------------------------------------------------------------

  // A store that reaches an idle queue takes its entry credit as it leaves
  // the FIFO and then sits one cycle in the store bus register before the
  // credit count shows in the top's empty flop. QUEUE_EMPTY must stay 0
  // across that cycle. Fifty stores with zero byte enables, which the FIFO
  // head drops, hold it at 0 beforehand, and the store's line is held at
  // the fabric until the reads end. Each round moves the store by one clk
  // cycle against apb_pclk, so the twenty rounds meet the reads' phase.
  task automatic store_bus_sweep();
    logic [42:0] line;
    for (int round = 0; round < 20; round++) begin
      logic [31:0] values[$];
      line = make_line(round % 4, 41'h7D0 + 41'(round));
      hold_ack_line[line] = 1'b1;
      fork
        begin
          @(posedge apb_pclk);
          repeat (3) @(posedge apb_pclk);
          u_apb.read_burst(REG_STATUS, 6, values);
        end
        begin
          @(posedge apb_pclk);
          cycles(1 + round);
          repeat (50) send_store(round % 8, line, 0, 32'h0);
          send_store(round % 8, line, round % 4, 32'h0000_FF00);
        end
      join
      @(posedge clk);
      foreach (values[i])
        if (values[i] !== 32'h0)
          bench_fail($sformatf("STATUS %h in read %0d of round %0d, a store on its way from the port to bank %0d, expected 00000000",
                               values[i], i, round, round % 4));
      hold_ack_line.delete(line);
      drain();
    end
  endtask

  task automatic test_apb();
    transfer_t   t;
    logic [31:0] status;
    logic [42:0] line;
    int          from;
    int          index;
    int          start;

    // the default timeout is in use for a store sent as soon as the core
    // holds a credit after reset
    fabric_prompt();
    line = make_line(2, 41'h7A8);
    from = model.requests.size();
    send_store(1, line, 1, 32'h0000_F000);
    wait_request(line, from, 64 + 200, index);
    check_gather(line, index, 64);

    // reset values
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h40);
    apb_expect(REG_ERR, 32'h0);
    apb_expect(REG_STATUS, 32'h4);

    // low address bits are ignored
    apb_expect(12'h002, ID_VALUE);
    apb_expect(12'h007, 32'h40);

    // timeout field, its minimum, unused bits
    apb_write(REG_CTRL, 32'd100);
    apb_expect(REG_CTRL, 32'd100);
    apb_write(REG_CTRL, 32'd5);
    apb_expect(REG_CTRL, 32'd8);
    apb_write(REG_CTRL, 32'd0);
    apb_expect(REG_CTRL, 32'd8);
    apb_write(REG_CTRL, 32'd9);
    apb_expect(REG_CTRL, 32'd9);
    apb_write(REG_CTRL, 32'hFFFF_F0FF);
    apb_expect(REG_CTRL, 32'h0FF);
    apb_write(REG_CTRL, 32'h0000_0FFF);
    apb_expect(REG_CTRL, 32'hFFF);

    // read-only registers ignore writes without error
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h4);
    apb_write(REG_ERR, 32'hFFFF_FFFF);
    apb_expect(REG_ERR, 32'h0);

    // unmapped addresses
    apb_expect(12'h010, 32'h0, 1'b1);
    apb_expect(12'h100, 32'h0, 1'b1);
    apb_expect(12'hFFC, 32'h0, 1'b1);
    apb_write(12'h014, 32'h1234_5678, 1'b1);
    apb_write(12'h804, 32'd20, 1'b1);
    apb_expect(REG_CTRL, 32'hFFF);

    // error bit and its clear
    t = store_of(0, make_line(0, 41'h7A0), 0, '1);
    t.kind = 2'b11;
    core_queue.push_back(t);
    wait_sent_all(50);
    cycles(60);
    apb_expect(REG_ERR, ERR_BAD_TYPE);
    apb_write(REG_ERR, 32'h1D);
    apb_expect(REG_ERR, ERR_BAD_TYPE);
    apb_write(REG_ERR, ERR_BAD_TYPE);
    apb_expect(REG_ERR, 32'h0);

    // the timeout in use follows CTRL
    fabric_prompt();
    set_timeout(20);
    lone_partial_line(make_line(3, 41'h7B0), 20);
    set_timeout(300);

    // QUEUE_EMPTY drops while a partial line waits
    line = make_line(1, 41'h7C0);
    from = model.requests.size();
    send_store(2, line, 3, 32'hFF00_0000);
    wait_sent_all(20);
    cycles(40);
    apb_read(REG_STATUS, status);
    if (status !== 32'h0)
      bench_fail($sformatf("STATUS %h with an open entry, expected 00000000", status));

    // an open entry keeps the timeout it was allocated with
    cycles(100);
    if (find_request(line, from) >= 0)
      bench_fail("partial line requested before a timeout of 300");
    model.timeout_floor = 20;
    apb_write(REG_CTRL, 32'd20);
    start = cyc;
    wait_request(line, from, 300 + GATHER_SLACK, index);
    check_gather(line, index, 300);
    $display("apb: open entry requested %0d cycles after the timeout was lowered", model.requests[index].cycle - start);
    drain();

    // QUEUE_EMPTY counts the intake from release 1.2
    set_timeout(16);
    store_bus_sweep();
    set_timeout(64);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Random ready on every output channel
  // --------------------------------------------------------------------------

  task automatic test_ready();
    logic [42:0] line;
    int          waiting;
    int          start;

    // Grants held until every machine waits, then given to the even tags,
    // and to the rest only after new lines have filled the freed machines.
    // Forty lines of eight threads, each with bytes of its own, barriers
    // behind them and second stores to lines still held by a machine.
    fabric_prompt();
    set_timeout(24);
    grants_on      = 1'b0;
    grant_in_order = 1'b0;
    ack_in_order   = 1'b0;
    ack_delay_max  = 30;
    for (int i = 0; i < 40; i++) begin
      line = make_line(i % 4, 41'h8A0 + 41'(i));
      if (i % 8 == 0) begin
        send_line(i % 8, line);
      end else begin
        send_store(i % 8, line, i % 4, rand32() | 32'h1);
        for (int c = 0; c < 4; c++) if (c != i % 4 && chance(60)) send_store(i % 8, line, c, rand32() | 32'h1);
      end
    end
    for (int thread = 0; thread < 8; thread++) begin
      send_barrier(thread);
      send_store(thread, make_line((thread + 1) % 4, 41'h8A0 + 41'(thread + 1)), 2, random_be());
    end
    start   = cyc;
    waiting = 0;
    while (waiting < 32) begin
      if (cyc - start > 600) begin
        bench_fail($sformatf("cycle %0d: %0d machines requested with grants held, expected all 32", cyc, waiting));
        break;
      end
      @(posedge clk);
      waiting = 0;
      foreach (model.machine_state[m]) if (model.machine_state[m] == REQUESTED) waiting++;
    end
    cycles(20);
    for (int m = 0; m < 32; m += 2) forced_grants.push_back(m);
    cycles(200);
    grants_on = 1'b1;
    drain();

    // With the data held back, all thirty-two machines are granted in tag
    // order, so the grant order queue fills every place and then drains.
    // Sixteen grants between the two full rounds move the queue by half.
    for (int round = 0; round < 3; round++) begin
      fabric_prompt();
      grants_on     = 1'b0;
      dat_ready_pct = 0;
      for (int i = 0; i < (round == 1 ? 16 : 32); i++)
        send_line(i % 8, make_line(i % 4, 41'h8C0 + 41'(64 * round + i)));
      start   = cyc;
      waiting = 0;
      while (waiting < (round == 1 ? 16 : 32)) begin
        if (cyc - start > 600) begin
          bench_fail($sformatf("cycle %0d: %0d machines requested with grants held, expected %0d", cyc, waiting, round == 1 ? 16 : 32));
          break;
        end
        @(posedge clk);
        waiting = 0;
        foreach (model.machine_state[m]) if (model.machine_state[m] == REQUESTED) waiting++;
      end
      foreach (model.machine_state[m]) if (model.machine_state[m] == REQUESTED) forced_grants.push_back(m);
      while (forced_grants.size() > 0) @(posedge clk);
      cycles(10);
      dat_ready_pct = 100;
      drain();
    end
    fabric_prompt();

    fill_line_pool();
    fabric_random();
    set_timeout(24);
    barrier_pct = 3;
    burst_pct   = 30;
    snoop_pct   = 10;
    gen_left    = 1200;
    gen_mode    = GEN_RANDOM;
    while (gen_left > 0) begin
      fabric_random();
      req_ready_pct = rand_range(10, 60);
      dat_ready_pct = rand_range(10, 60);
      inv_ready_pct = rand_range(10, 60);
      cycles(150);
      req_ready_pct = 0;
      dat_ready_pct = 0;
      inv_ready_pct = 0;
      cycles(rand_range(5, 40));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    #0.1;
    rng_state = rng_state ^ (64'(seed) * 64'hD134_2543_DE82_EF95);
    for (int i = 0; i < test_name.len(); i++) rng_state = (rng_state ^ 64'(test_name[i])) * 64'h1000_0000_01B3;
    if (rng_state == 0) rng_state = 64'h1;
    void'(rand32());
    $display("test %s seed %0d clk period %.3f ns", test_name, seed, clk_period);
    if ($test$plusargs("verbose")) model.verbose = 1'b1;

    case (test_name)
      "workload":               cycle_limit = 8000;
      "barrier":                cycle_limit = 40000;
      "same_line":              cycle_limit = 12000;
      "random":                 cycle_limit = 16000;
      "errors":                 cycle_limit = 50000;
      "resets":                 cycle_limit = 16000;
      "snoop":                  cycle_limit = 12000;
      "full_bank":              cycle_limit = 8000;
      "mbist":                  cycle_limit = 60000;
      "apb":                    cycle_limit = 12000;
      "ready":                  cycle_limit = 20000;
      "merge_release":          cycle_limit = 8000;
      "err_clear":              cycle_limit = 40000;
      "bist_capture":           cycle_limit = 120000;
      "status_after_apb_reset": cycle_limit = 8000;
      default: begin
        bench_fail($sformatf("unknown test %s", test_name));
      end
    endcase

    start_up();
    case (test_name)
      "workload":               test_workload();
      "barrier":                test_barrier();
      "same_line":              test_same_line();
      "random":                 test_random();
      "errors":                 test_errors();
      "resets":                 test_resets();
      "snoop":                  test_snoop();
      "full_bank":              test_full_bank();
      "mbist":                  test_mbist();
      "apb":                    test_apb();
      "ready":                  test_ready();
      "merge_release":          test_merge_release();
      "err_clear":              test_err_clear();
      "bist_capture":           test_bist_capture();
      "status_after_apb_reset": test_status_after_apb_reset();
      default: ;
    endcase
  end

endmodule
