diff -ruN a/tb/stq_ref_model.sv b/tb/stq_ref_model.sv
--- a/tb/stq_ref_model.sv
+++ b/tb/stq_ref_model.sv
@@ -224,6 +224,14 @@
       foreach (inflight[i]) if (inflight[i].id == id) inflight[i].credit_cycle = cycle;
     endfunction
 
+    // transfers taken at the port whose credit has not come back
+    function int held_transfers();
+      int count;
+      count = 0;
+      foreach (owed[i]) if (owed[i] >= 0) count++;
+      return count;
+    endfunction
+
     function int credit_cycle_of(int id);
       foreach (pending[i])  if (pending[i].id == id)  return pending[i].credit_cycle;
       foreach (inflight[i]) if (inflight[i].id == id) return inflight[i].credit_cycle;
diff -ruN a/tb/stq_tb.sv b/tb/stq_tb.sv
--- a/tb/stq_tb.sv
+++ b/tb/stq_tb.sv
@@ -356,6 +356,8 @@
   int          snoop_pct   = 0;
   bit          snp_waiting = 1'b0;
   int          snoops_taken = 0;
+  bit          release_on_snoop = 1'b0;
+  realtime     delivery_time    = 0.0;
 
   // previous cycle, for the hold rule
   logic         last_req_valid = 1'b0;
@@ -618,6 +620,13 @@
     ack_waiting = fab_ack_valid && !ack_taken;
     snp_waiting = fab_snp_valid && !snp_taken;
 
+    // the invalidation held at the L1 leaves in the cycle of a snoop handshake
+    if (release_on_snoop && snp_taken && st_inv_valid === 1'b1) begin
+      st_inv_ready     = 1'b1;
+      inv_taken        = 1'b1;
+      release_on_snoop = 1'b0;
+    end
+
     // ------------------------------------------------------------------------
     // Transfers of this cycle, into the model
     // ------------------------------------------------------------------------
@@ -628,7 +637,10 @@
     end
     if (credit_seen) model.credit_return(cyc);
     if (sent) void'(model.store_in(cyc, t));
-    if (inv_taken) model.inv_accept(cyc);
+    if (inv_taken) begin
+      model.inv_accept(cyc);
+      delivery_time = $realtime + clk_period * 0.75;
+    end
     if (req_taken) model.req_accept(cyc, fab_req);
     if (gnt_taken) begin
       int tag;
@@ -1108,6 +1120,31 @@
       bench_fail($sformatf("%s: ERR_STATUS %h, the bit came back after a clear that took effect when it was visible", what, data));
   endtask
 
+  task automatic expect_status(input logic [31:0] value, input string what);
+    logic [31:0] data;
+    apb_read(REG_STATUS, data);
+    if (data !== value)
+      bench_fail($sformatf("%s: STATUS %h, expected %h", what, data, value));
+  endtask
+
+  // STATUS follows its clk levels with the lag of an error bit.
+  task automatic expect_status_after(input realtime moment, input logic [31:0] value, input string what);
+    u_apb.after_edges(moment, ERR_VISIBLE_EDGES - 1);
+    expect_status(value, what);
+  endtask
+
+  task automatic wait_snoops_held(input int count, input string what);
+    int start;
+    start = cyc;
+    while (model.snoops.size() != count || (st_inv_valid === 1'b1) != (count > 0) || fab_snp_valid || snoop_queue.size() != 0) begin
+      if (cyc - start > 200) begin
+        bench_fail($sformatf("cycle %0d: %s: %0d snoops wait at the L1, expected %0d", cyc, what, model.snoops.size(), count));
+        return;
+      end
+      @(posedge clk);
+    end
+  endtask
+
   // APB and TAP accesses end on edges of their own clocks. Each wrapper
   // returns on a clk edge, so that the sequence never changes bench state
   // in the same instant as a cycle step.
@@ -2231,6 +2268,66 @@
     drain();
   endtask
 
+  // Every entry and machine is free while the L1 holds st_inv_ready low, so
+  // only the snoop path holds QUEUE_EMPTY at 0. A single snoop waits in the
+  // st_inv output register alone, with the snoop FIFO empty.
+  task automatic held_invalidation_case(input int count);
+    string what;
+    what = $sformatf("%0d invalidations held at the L1 with every entry and machine free", count);
+    inv_allow = 0;
+    repeat (count) snoop_queue.push_back(random_line());
+    wait_snoops_held(count, what);
+    cycles(40);
+    expect_status(32'h0, what);
+    if (count > 1) begin
+      inv_allow = count - 1;
+      wait_snoops_held(1, what);
+      cycles(40);
+      expect_status(32'h0, $sformatf("last of %0d invalidations held at the L1", count));
+    end
+    cycles(100);
+    expect_status(32'h0, what);
+    inv_allow = 1;
+    wait_snoops_held(0, what);
+    expect_status_after(delivery_time, 32'h4, $sformatf("read 4 apb_pclk cycles after the last of %0d invalidations reached the L1", count));
+    inv_allow = -1;
+  endtask
+
+  // A snoop taken in the cycle in which the held invalidation reaches the L1
+  // sits one cycle in the fab_snp input register and one in the FIFO while
+  // the output register is empty, and QUEUE_EMPTY must stay 0 across them.
+  // Each round takes the snoop one clk cycle later against apb_pclk, so the
+  // twenty rounds meet both phases of the reads, which sample every other
+  // apb_pclk edge.
+  task automatic snoop_meets_delivery_sweep();
+    inv_allow = 0;
+    snoop_queue.push_back(random_line());
+    wait_snoops_held(1, "snoop before the sweep");
+    cycles(40);
+    for (int round = 0; round < 20; round++) begin
+      logic [31:0] values[$];
+      fork
+        u_apb.read_burst(REG_STATUS, 5, values);
+        begin
+          @(posedge apb_pclk);
+          cycles(1 + round);
+          release_on_snoop = 1'b1;
+          snoop_queue.push_back(random_line());
+        end
+      join
+      @(posedge clk);
+      if (release_on_snoop)
+        bench_fail($sformatf("round %0d: the snoop was not taken while the L1 held the one before", round));
+      foreach (values[i])
+        if (values[i] !== 32'h0)
+          bench_fail($sformatf("STATUS %h in read %0d of round %0d, a snoop taken as the held one is delivered, expected 00000000", values[i], i, round));
+      wait_snoops_held(1, $sformatf("round %0d", round));
+    end
+    inv_allow = 1;
+    wait_snoops_held(0, "snoop after the sweep");
+    inv_allow = -1;
+  endtask
+
   task automatic test_snoop();
     transfer_t   t;
     logic [42:0] older;
@@ -2242,6 +2339,11 @@
 
     fabric_prompt();
 
+    // QUEUE_EMPTY counts the snoop path from release 1.2
+    held_invalidation_case(1);
+    held_invalidation_case(6);
+    snoop_meets_delivery_sweep();
+
     // snoops before and in the barrier's cycle hold it, the one after does not
     older   = make_line(0, 41'h5A0);
     younger = make_line(3, 41'h5A1);
@@ -2555,10 +2657,12 @@
       bench_fail($sformatf("BIST failed, fail bits %h", tdo[20:1]));
     if (cyc - start > 20000)
       bench_fail($sformatf("TAP reset to BIST pass took %0d cycles, at most 20000", cyc - start));
+    // From release 1.2 QUEUE_EMPTY counts the transfers frozen in the intake.
     model.check_frozen_fifo();
     apb_read(REG_STATUS, status);
-    if (status !== 32'h6)
-      bench_fail($sformatf("STATUS %h after a BIST pass, expected 00000006", status));
+    if (status !== (model.held_transfers() == 0 ? 32'h6 : 32'h2))
+      bench_fail($sformatf("STATUS %h after a BIST pass with %0d transfers frozen in the intake, expected %h",
+                           status, model.held_transfers(), model.held_transfers() == 0 ? 32'h6 : 32'h2));
 
     // rst_n with the start level still high: no second run, and the reset
     // clears the finished BIST
@@ -2570,8 +2674,8 @@
     rst_n = 1'b0;
     cycles(60);
     apb_read(REG_STATUS, status);
-    if (status[1:0] !== 2'b00)
-      bench_fail($sformatf("STATUS %h during rst_n after a BIST pass, expected neither running nor done", status));
+    if (status !== 32'h4)
+      bench_fail($sformatf("STATUS %h during rst_n after a BIST pass, expected 00000004, neither running nor done and the queue cleared", status));
     #(clk_period * 0.4);
     rst_n = 1'b1;
     gen_mode = GEN_RANDOM;
@@ -2623,17 +2727,21 @@
     cycles(300);
     expect_progress(earlier, 100, "traffic after the aborted BIST and rst_n");
 
-    // on an idle queue a falling start level aborts a running BIST, and
-    // after a pass it clears done
+    // On an idle queue a falling start level aborts a running BIST, and
+    // after a pass it clears done. An invalidation held at the L1 does not
+    // delay the start and holds QUEUE_EMPTY at 0 until it is delivered.
     drain();
     stall_limit = 20000;
+    inv_allow = 0;
+    snoop_queue.push_back(random_line());
+    wait_snoops_held(1, "snoop before a BIST start");
     tap_load(IR_BIST_CTRL);
     tap_shift_dr(1, 64'h1, tdo);
     no_credit_from = cyc + BIST_STOP_CYCLES;
     cycles(200);
     apb_read(REG_STATUS, status);
-    if (status[1:0] !== 2'b01)
-      bench_fail($sformatf("STATUS %h while BIST runs on an idle queue, expected BIST_RUNNING", status));
+    if (status !== 32'h1)
+      bench_fail($sformatf("STATUS %h while BIST runs on an idle queue with an invalidation held at the L1, expected 00000001", status));
     tap_shift_dr(1, 64'h0, tdo);
     cycles(60);
     apb_read(REG_STATUS, status);
@@ -2655,6 +2763,11 @@
     end
     if (tdo[20:1] !== 20'h0)
       bench_fail($sformatf("BIST on an idle queue failed, fail bits %h", tdo[20:1]));
+    expect_status(32'h2, "BIST passed with an invalidation held at the L1");
+    inv_allow = 1;
+    wait_snoops_held(0, "snoop held through BIST");
+    inv_allow = -1;
+    expect_status_after(delivery_time, 32'h6, "read 4 apb_pclk cycles after the invalidation held through BIST reached the L1");
     tap_load(IR_BIST_CTRL);
     tap_shift_dr(1, 64'h0, tdo);
     cycles(60);
@@ -2666,7 +2779,43 @@
     if (tdo[20:0] !== 21'h0)
       bench_fail($sformatf("BIST_STATUS %h after the start level fell, expected done and fail cleared", tdo[20:0]));
 
-    pulse_rst_n(10);
+    // The intake stays frozen until rst_n, so stores sent now stay in its
+    // FIFO through another BIST, and QUEUE_EMPTY reads 0 until rst_n.
+    for (int i = 0; i < 3; i++) send_store(i, make_line(i, 41'h9E0 + 41'(i)), i, '1);
+    wait_sent_all(20);
+    cycles(40);
+    expect_status(32'h0, "three stores frozen in the intake after a BIST");
+    tap_load(IR_BIST_CTRL);
+    tap_shift_dr(1, 64'h1, tdo);
+    tap_load(IR_BIST_STATUS);
+    done  = 1'b0;
+    polls = 0;
+    while (!done) begin
+      tap_shift_dr(21, 64'h0, tdo);
+      done = tdo[0] === 1'b1;
+      polls++;
+      if (polls > 40) begin
+        bench_fail("BIST with stores frozen in the intake not done after 40 status reads");
+        break;
+      end
+    end
+    if (tdo[20:1] !== 20'h0)
+      bench_fail($sformatf("BIST with stores frozen in the intake failed, fail bits %h", tdo[20:1]));
+    if (model.held_transfers() != 3)
+      bench_fail($sformatf("%0d transfers held in the intake after a BIST, expected the 3 frozen stores", model.held_transfers()));
+    expect_status(32'h2, "BIST passed with three stores frozen in the intake");
+    tap_load(IR_BIST_CTRL);
+    tap_shift_dr(1, 64'h0, tdo);
+    cycles(60);
+    expect_status(32'h0, "start level fell with three stores frozen in the intake");
+    @(posedge clk);
+    #(clk_period * 0.6);
+    rst_n = 1'b0;
+    cycles(40);
+    expect_status(32'h4, "rst_n low after stores were frozen in the intake");
+    #(clk_period * 0.4);
+    rst_n = 1'b1;
+    cycles(10);
     stall_limit = 3000;
     gen_mode = GEN_RANDOM;
     earlier = model.transfers;
@@ -2681,6 +2830,42 @@
   // APB registers
   // --------------------------------------------------------------------------
 
+  // A store that reaches an idle queue takes its entry credit as it leaves
+  // the FIFO and then sits one cycle in the store bus register before the
+  // credit count shows in the top's empty flop. QUEUE_EMPTY must stay 0
+  // across that cycle. Fifty stores with zero byte enables, which the FIFO
+  // head drops, hold it at 0 beforehand, and the store's line is held at
+  // the fabric until the reads end. Each round moves the store by one clk
+  // cycle against apb_pclk, so the twenty rounds meet the reads' phase.
+  task automatic store_bus_sweep();
+    logic [42:0] line;
+    for (int round = 0; round < 20; round++) begin
+      logic [31:0] values[$];
+      line = make_line(round % 4, 41'h7D0 + 41'(round));
+      hold_ack_line[line] = 1'b1;
+      fork
+        begin
+          @(posedge apb_pclk);
+          repeat (3) @(posedge apb_pclk);
+          u_apb.read_burst(REG_STATUS, 6, values);
+        end
+        begin
+          @(posedge apb_pclk);
+          cycles(1 + round);
+          repeat (50) send_store(round % 8, line, 0, 32'h0);
+          send_store(round % 8, line, round % 4, 32'h0000_FF00);
+        end
+      join
+      @(posedge clk);
+      foreach (values[i])
+        if (values[i] !== 32'h0)
+          bench_fail($sformatf("STATUS %h in read %0d of round %0d, a store on its way from the port to bank %0d, expected 00000000",
+                               values[i], i, round, round % 4));
+      hold_ack_line.delete(line);
+      drain();
+    end
+  endtask
+
   task automatic test_apb();
     transfer_t   t;
     logic [31:0] status;
@@ -2777,6 +2962,10 @@
     check_gather(line, index, 300);
     $display("apb: open entry requested %0d cycles after the timeout was lowered", model.requests[index].cycle - start);
     drain();
+
+    // QUEUE_EMPTY counts the intake from release 1.2
+    set_timeout(16);
+    store_bus_sweep();
     set_timeout(64);
     finish_run();
   endtask
