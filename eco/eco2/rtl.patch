--- a/rtl/mxu_apb_registers.sv
+++ b/rtl/mxu_apb_registers.sv
@@ -15,6 +15,7 @@
   output logic        apb_pready,
   output logic        apb_pslverr,
   output logic        uop_enable,
+  output logic        load_enable,
   input  logic        unit_idle,
   input  logic [1:0]  error_flags,
   output logic        bist_request,
@@ -25,7 +26,7 @@
   output logic        bist_fail
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D58_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D58_0002;
 
   localparam logic [9:0] WORD_ID = 10'd0;
   localparam logic [9:0] WORD_CONTROL = 10'd1;
@@ -69,7 +70,7 @@
   always_comb begin
     case (word_address)
       WORD_ID: read_value = ID_VALUE;
-      WORD_CONTROL: read_value = {31'd0, uop_enable};
+      WORD_CONTROL: read_value = {30'd0, load_enable, uop_enable};
       WORD_STATUS: read_value = {30'd0, unit_idle, !core_reset_n};
       WORD_ERROR: read_value = {30'd0, error_flags};
       WORD_BIST_STATUS: read_value = {27'd0, status_aborted, status_refused, status_fail, status_done, status_busy};
@@ -108,8 +109,10 @@
   always_ff @(posedge pclk) begin
     if (!reset_n) begin
       uop_enable <= 1'b1;
+      load_enable <= 1'b1;
     end else if (write_done && word_address == WORD_CONTROL) begin
       uop_enable <= apb_pwdata[0];
+      load_enable <= apb_pwdata[1];
     end
   end
 
--- a/rtl/mxu_control.sv
+++ b/rtl/mxu_control.sv
@@ -17,6 +17,7 @@
   input  logic        test_mode,
   output logic        core_rst_n,
   output logic        uop_enable,
+  output logic        load_enable,
   output logic        ports_hold,
   input  logic        unit_idle,
   input  logic [1:0]  error_flags,
@@ -35,6 +36,7 @@
   logic core_cross_reset_n;
   logic apb_cross_reset_n;
   logic control_uop_enable;
+  logic control_load_enable;
   logic bist_request;
   logic bist_request_core;
   logic bist_acknowledge;
@@ -95,6 +97,7 @@
     .apb_pready(apb_pready),
     .apb_pslverr(apb_pslverr),
     .uop_enable(control_uop_enable),
+    .load_enable(control_load_enable),
     .unit_idle(unit_status_apb[0]),
     .error_flags(unit_status_apb[2:1]),
     .bist_request(bist_request),
@@ -113,6 +116,14 @@
     .sync_out(uop_enable)
   );
 
+  // Pass LOAD_ENABLE to the core domain in the same way
+  mxu_sync u_load_enable_sync (
+    .clk(clk),
+    .rst_n(core_cross_reset_n),
+    .async_in(control_load_enable),
+    .sync_out(load_enable)
+  );
+
   // Sample unit_idle and the error flags as one word
   mxu_data_sync #(
     .WIDTH(3)
--- a/rtl/mxu_load_port.sv
+++ b/rtl/mxu_load_port.sv
@@ -7,6 +7,7 @@
   output logic         load_ready,
   input  logic [8:0]   load_addr,
   input  logic [255:0] load_data,
+  input  logic         load_enable,
   input  logic         ports_hold,
   input  logic [3:0]   mma_bank_claim,
 
@@ -154,7 +155,7 @@
     end
   end
 
-  // Keep ready high while each beat leaves the register in its first cycle
+  // Keep ready high while each beat leaves the register in its first cycle, and low while CONTROL.LOAD_ENABLE is 0
   // A beat that lands at this edge is judged from the pins: an element beat leaves at once unless an earlier MMA,
   // or one that transfers at the same edge, reads its bank. A scale beat always drops ready for a cycle.
   assign incoming_leaves = load_addr[8] ? load_addr[7:6] != 2'b00 : !bank_busy[incoming_bank] && !mma_bank_claim[incoming_bank];
@@ -164,7 +165,7 @@
       ready <= 1'b0;
       ready_delayed <= 1'b0;
     end else begin
-      ready <= !ports_hold && (incoming ? incoming_leaves : !beat_stays);
+      ready <= !ports_hold && load_enable && (incoming ? incoming_leaves : !beat_stays);
       ready_delayed <= ready;
     end
   end
--- a/rtl/mxu_top.sv
+++ b/rtl/mxu_top.sv
@@ -50,6 +50,7 @@
   // Reset, control and BIST
   logic        core_rst_n;
   logic        uop_enable;
+  logic        load_enable;
   logic        ports_hold;
   logic        unit_idle;
   logic [1:0]  error_flags;
@@ -182,6 +183,7 @@
     .test_mode(test_mode),
     .core_rst_n(core_rst_n),
     .uop_enable(uop_enable),
+    .load_enable(load_enable),
     .ports_hold(ports_hold),
     .unit_idle(unit_idle),
     .error_flags(error_flags),
@@ -271,6 +273,7 @@
     .load_ready(load_ready),
     .load_addr(load_addr),
     .load_data(load_data),
+    .load_enable(load_enable),
     .ports_hold(ports_hold),
     .mma_bank_claim(mma_bank_claim),
     .bank_busy(bank_busy),
