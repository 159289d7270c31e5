Revision 1 RTL

CTRL bit 1, REFRESH_EAGER, is one register beside REFRESH_EN in the configuration registers, reset by the
controller reset and loaded by a CTRL write. CTRL reads it in bit 1, and REVISION at 0x0C reads 1. Each
subchannel ORs it with the urgent compare of its refresh decision, so a REFA starts as soon as one is owed.
No other logic changes.

diff -ruN a/rtl/bank_scheduler.sv b/rtl/bank_scheduler.sv
--- a/rtl/bank_scheduler.sv
+++ b/rtl/bank_scheduler.sv
@@ -10,6 +10,7 @@
   input  logic                  scan_en,
   input  mc_timing_t            timing,
   input  logic                  refresh_enable,
+  input  logic                  refresh_eager,
   input  logic                  dfi_init_complete,
 
   input  logic                  rq_enq_valid,
@@ -190,6 +191,7 @@
     .reset             (reset),
     .timing            (timing),
     .refresh_enable    (refresh_enable),
+    .refresh_eager     (refresh_eager),
     .dfi_init_complete (dfi_init_complete),
     .timers_idle       (timers_idle),
     .precharge_all_ok  (precharge_all_ok),
diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -18,6 +18,7 @@
 
   output mc_timing_t  timing,
   output logic        refresh_enable,
+  output logic        refresh_eager,
 
   input  logic        dfi_init_complete,
   input  logic        read_queue_empty,
@@ -27,6 +28,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4C36_4D43;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
   localparam logic [31:0] TIMING0_RESET = 32'h0426_1010;
   localparam logic [31:0] TIMING1_RESET = 32'h0908_071E;
   localparam logic [31:0] TIMING2_RESET = 32'h1010_060C;
@@ -35,6 +37,7 @@
   localparam logic [5:0] INDEX_ID = 6'h00;
   localparam logic [5:0] INDEX_CTRL = 6'h01;
   localparam logic [5:0] INDEX_STATUS = 6'h02;
+  localparam logic [5:0] INDEX_REVISION = 6'h03;
   localparam logic [5:0] INDEX_TIMING0 = 6'h04;
   localparam logic [5:0] INDEX_TIMING1 = 6'h05;
   localparam logic [5:0] INDEX_TIMING2 = 6'h06;
@@ -59,8 +62,10 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       refresh_enable <= 1'b1;
+      refresh_eager <= 1'b0;
     end else if (write_access && index == INDEX_CTRL) begin
       refresh_enable <= access_wdata[0];
+      refresh_eager <= access_wdata[1];
     end
   end
 
@@ -187,8 +192,9 @@
   always_comb begin
     case (index)
       INDEX_ID:            read_word = ID_VALUE;
-      INDEX_CTRL:          read_word = {31'd0, refresh_enable};
+      INDEX_CTRL:          read_word = {30'd0, refresh_eager, refresh_enable};
       INDEX_STATUS:        read_word = {28'd0, startup_done, write_queue_empty, read_queue_empty, dfi_init_complete};
+      INDEX_REVISION:      read_word = REVISION_VALUE;
       INDEX_TIMING0:       read_word = timing_word[0];
       INDEX_TIMING1:       read_word = timing_word[1];
       INDEX_TIMING2:       read_word = timing_word[2];
diff -ruN a/rtl/lpddr6_mc.sv b/rtl/lpddr6_mc.sv
--- a/rtl/lpddr6_mc.sv
+++ b/rtl/lpddr6_mc.sv
@@ -420,6 +420,7 @@
   // Schedule commands
   mc_timing_t      timing;
   logic            refresh_enable;
+  logic            refresh_eager;
   logic [1:0]      view_slot;
   logic [1:0]      view_write_back;
   logic [1:0][1:0] view_quarter;
@@ -451,6 +452,7 @@
     .scan_en                (scan_en),
     .timing                 (timing),
     .refresh_enable         (refresh_enable),
+    .refresh_eager          (refresh_eager),
     .dfi_init_complete      (dfi_init_complete),
     .rq_enq_valid           (rq_enq_valid),
     .rq_enq_request         (rq_enq_request),
@@ -699,6 +701,7 @@
     .access_rdata      (access_rdata),
     .timing            (timing),
     .refresh_enable    (refresh_enable),
+    .refresh_eager     (refresh_eager),
     .dfi_init_complete (dfi_init_complete),
     .read_queue_empty  (read_queue_empty),
     .write_queue_empty (write_queue_empty),
diff -ruN a/rtl/refresh_control.sv b/rtl/refresh_control.sv
--- a/rtl/refresh_control.sv
+++ b/rtl/refresh_control.sv
@@ -9,6 +9,7 @@
   input  mc_timing_t      timing,
   // verilator lint_on UNUSEDSIGNAL
   input  logic            refresh_enable,
+  input  logic            refresh_eager,
   input  logic            dfi_init_complete,
 
   input  logic [1:0]      timers_idle,
@@ -79,7 +80,7 @@
 
     assign due = until_due == 16'd0;
     assign counted = due && !interval_changed;
-    assign want = refresh_enable && owed != 4'd0 && (owed >= URGENT || !pending[side]);
+    assign want = refresh_enable && owed != 4'd0 && (owed >= URGENT || refresh_eager || !pending[side]);
 
     // Step through the sequence
     always_ff @(posedge clk) begin
