diff -ruN a/rtl/top/stq_intake.sv b/rtl/top/stq_intake.sv
--- a/rtl/top/stq_intake.sv
+++ b/rtl/top/stq_intake.sv
@@ -44,6 +44,7 @@
   // BIST and status
   input  logic                          bist_request,
   output logic                          entries_free,
+  output logic                          intake_empty,
 
   // error events
   output logic                          overflow_event,
@@ -306,6 +307,12 @@
     alloc_done   <= head_done || delivery_count == head_stamp;
   end
 
+  // Status copy of QUEUE_EMPTY only. The store bus register is counted
+  // because the entry credit that a pop takes reaches the top's empty flop
+  // one cycle late. Flops only, since the flag's register feeds a
+  // synchronizer.
+  assign intake_empty = !port_valid && entry_valid == '0 && bank_valid == '0;
+
   // ==========================================================================
   // Bank entry credits
   // ==========================================================================
diff -ruN a/rtl/top/stq_snoop.sv b/rtl/top/stq_snoop.sv
--- a/rtl/top/stq_snoop.sv
+++ b/rtl/top/stq_snoop.sv
@@ -22,7 +22,10 @@
 
   // port counts for barriers
   output logic [4:0]            snoop_stamp,
-  output logic [4:0]            delivery_count
+  output logic [4:0]            delivery_count,
+
+  // status
+  output logic                  snoop_empty
 );
 
   localparam int POINTER_WIDTH = $clog2(SNOOP_DEPTH);
@@ -133,6 +136,13 @@
   end
 
   // ==========================================================================
+  // Status
+  // ==========================================================================
+  // Built from flops only, never from pop, which depends on st_inv_ready.
+
+  assign snoop_empty = !in_valid && count == '0 && !st_inv_valid;
+
+  // ==========================================================================
   // Port counts
   // ==========================================================================
   // Both counters wrap. At most ten snoops sit between the two ports, so five
diff -ruN a/rtl/top/stq_top.sv b/rtl/top/stq_top.sv
--- a/rtl/top/stq_top.sv
+++ b/rtl/top/stq_top.sv
@@ -175,6 +175,9 @@
   logic [4:0]                         err_event;
   logic                               entries_free;
   logic                               queue_empty;
+  logic                               intake_empty;
+  logic                               snoop_empty;
+  logic                               status_empty;
   logic                               bist_start_level;
   logic                               bist_request;
   logic                               bist_run;
@@ -219,6 +222,7 @@
     .bank_credit    (in_credit),
     .bist_request   (bist_request),
     .entries_free   (entries_free),
+    .intake_empty   (intake_empty),
     .overflow_event (err_event[0]),
     .bad_type_event (err_event[1])
   );
@@ -477,7 +481,8 @@
     .st_inv_addr    (st_inv_addr),
     .st_inv_ready   (st_inv_ready),
     .snoop_stamp    (snoop_stamp),
-    .delivery_count (delivery_count)
+    .delivery_count (delivery_count),
+    .snoop_empty    (snoop_empty)
   );
 
   // ==========================================================================
@@ -504,6 +509,10 @@
     end
   end
 
+  // The status copy also counts the intake and the snoop path. BIST start
+  // keeps the flop alone, because a BIST request freezes the intake FIFO.
+  assign status_empty = queue_empty && intake_empty && snoop_empty;
+
   stq_apb u_apb (
     .apb_pclk     (apb_pclk),
     .apb_rst_n    (apb_reset_n),
@@ -521,7 +530,7 @@
     .err_event    (err_event),
     .bist_running (bist_running),
     .bist_done    (bist_done),
-    .queue_empty  (queue_empty)
+    .queue_empty  (status_empty)
   );
 
   stq_tap u_tap (
