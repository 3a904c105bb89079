--- a/rtl/mxu_drain_collector.sv
+++ b/rtl/mxu_drain_collector.sv
@@ -29,7 +29,7 @@
 
   import mxu_pkg::*;
 
-  localparam int FIFO_DEPTH = 4;
+  localparam int FIFO_DEPTH = 8;
 
   // Cycles from a read at the northern pins to both halves of the beat in the collect registers
   localparam int RETURN_STAGES = DRAIN_READ_LATENCY + 2;
@@ -38,7 +38,7 @@
   logic         read_tile;
   logic [6:0]   read_count;
   logic         read_issue;
-  logic [2:0]   reserved;
+  logic [3:0]   reserved;
 
   logic         north_read;
   logic         north_tile;
@@ -58,9 +58,9 @@
   logic [FIFO_DEPTH-1:0] fifo_last;
   logic [FIFO_DEPTH-1:0] fifo_tile;
   logic [FIFO_DEPTH-1:0] fifo_clock;
-  logic [1:0]   write_pointer;
-  logic [1:0]   read_pointer;
-  logic [2:0]   fifo_count;
+  logic [2:0]   write_pointer;
+  logic [2:0]   read_pointer;
+  logic [3:0]   fifo_count;
   logic         fifo_write;
   logic         fifo_pop;
 
@@ -71,7 +71,7 @@
   logic         taken;
 
   // Issue a read only while the FIFO has a free place to reserve for it
-  assign read_issue = read_active && reserved < 3'(FIFO_DEPTH);
+  assign read_issue = read_active && reserved < 4'(FIFO_DEPTH);
   assign drain_reads_done = read_issue && read_count == 7'd127;
   assign drain_reading = read_active;
 
@@ -96,9 +96,9 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      reserved <= 3'd0;
+      reserved <= 4'd0;
     end else begin
-      reserved <= reserved + 3'(read_issue) - 3'(fifo_pop);
+      reserved <= reserved + 4'(read_issue) - 4'(fifo_pop);
     end
   end
 
@@ -155,7 +155,7 @@
   for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
     mxu_clock_gate u_entry_gate (
       .clk(clk),
-      .enable((fifo_write && write_pointer == 2'(e)) || !rst_n),
+      .enable((fifo_write && write_pointer == 3'(e)) || !rst_n),
       .scan_en(scan_en),
       .gated_clk(fifo_clock[e])
     );
@@ -177,24 +177,24 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      write_pointer <= 2'd0;
-      read_pointer <= 2'd0;
-      fifo_count <= 3'd0;
+      write_pointer <= 3'd0;
+      read_pointer <= 3'd0;
+      fifo_count <= 4'd0;
     end else begin
       if (fifo_write) begin
-        write_pointer <= write_pointer + 2'd1;
+        write_pointer <= write_pointer + 3'd1;
       end
       if (fifo_pop) begin
-        read_pointer <= read_pointer + 2'd1;
+        read_pointer <= read_pointer + 3'd1;
       end
-      fifo_count <= fifo_count + 3'(fifo_write) - 3'(fifo_pop);
+      fifo_count <= fifo_count + 4'(fifo_write) - 4'(fifo_pop);
     end
   end
 
   // Advance the output register on the edge that takes its beat. drain_ready reaches this enable before any
   // register, because a captured copy would come one cycle late and the beat would be sent twice.
   assign taken = output_valid && drain_ready;
-  assign fifo_pop = fifo_count != 3'd0 && (!output_valid || taken);
+  assign fifo_pop = fifo_count != 4'd0 && (!output_valid || taken);
 
   mxu_clock_gate u_output_gate (
     .clk(clk),
@@ -230,6 +230,6 @@
 
   assign drain_valid = output_valid;
   assign drain_last = output_last;
-  assign busy = read_active || reserved != 3'd0 || output_valid;
+  assign busy = read_active || reserved != 4'd0 || output_valid;
 
 endmodule
--- a/rtl/mxu_load_port.sv
+++ b/rtl/mxu_load_port.sv
@@ -8,6 +8,7 @@
   input  logic [8:0]   load_addr,
   input  logic [255:0] load_data,
   input  logic         ports_hold,
+  input  logic [3:0]   mma_bank_claim,
 
   // Hazards against earlier micro-ops
   input  logic [3:0]   bank_busy,
@@ -51,9 +52,11 @@
   logic         offer_valid;
   logic [8:0]   offer_addr;
   logic [255:0] offer_data;
-  logic         offer_fresh;
   logic         ready;
   logic         ready_delayed;
+  logic         incoming;
+  logic         incoming_leaves;
+  logic [1:0]   incoming_bank;
   logic         transfer;
   logic         held;
   logic         beat_valid;
@@ -80,10 +83,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       offer_valid <= 1'b0;
-      offer_fresh <= 1'b0;
     end else begin
       offer_valid <= load_valid;
-      offer_fresh <= capture_enable;
     end
   end
 
@@ -139,21 +140,31 @@
   assign scale_beat_is_b = offer_addr[5];
   assign scale_beat = offer_addr[4:0];
 
-  // Flag element banks with a load that a micro-op offered now must see
+  // Flag element banks with a load that a micro-op offered now must see, the beat on the pins included
+  assign incoming = load_valid && ready;
+  assign incoming_bank = load_addr[7:6];
+
   always_comb begin
     load_bank_pending = 4'd0;
-    if ((beat_valid || ready) && is_element) begin
+    if (beat_valid && is_element) begin
       load_bank_pending[offer_addr[7:6]] = 1'b1;
     end
+    if (incoming && !load_addr[8]) begin
+      load_bank_pending[incoming_bank] = 1'b1;
+    end
   end
 
-  // Raise ready for one transfer of a held offer, once the beat register is free
+  // Keep ready high while each beat leaves the register in its first cycle
+  // A beat that lands at this edge is judged from the pins: an element beat leaves at once unless an earlier MMA,
+  // or one that transfers at the same edge, reads its bank. A scale beat always drops ready for a cycle.
+  assign incoming_leaves = load_addr[8] ? load_addr[7:6] != 2'b00 : !bank_busy[incoming_bank] && !mma_bank_claim[incoming_bank];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ready <= 1'b0;
       ready_delayed <= 1'b0;
     end else begin
-      ready <= offer_valid && offer_fresh && !ready && !ready_delayed && !beat_stays && !ports_hold;
+      ready <= !ports_hold && (incoming ? incoming_leaves : !beat_stays);
       ready_delayed <= ready;
     end
   end
--- a/rtl/mxu_top.sv
+++ b/rtl/mxu_top.sv
@@ -78,6 +78,7 @@
   logic         beat_to_buffer;
   logic         buffer_valid;
   logic [3:0]   load_bank_pending;
+  logic [3:0]   mma_bank_claim;
   logic         scale_beat_valid;
   logic         scale_beat_is_b;
   logic [4:0]   scale_beat;
@@ -216,6 +217,7 @@
     .drain_slot_busy(drain_slot_busy),
     .tile_draining(tile_draining),
     .load_bank_pending(load_bank_pending),
+    .mma_bank_claim(mma_bank_claim),
     .accept_valid(accept_valid),
     .accept_data(accept_data)
   );
@@ -270,6 +272,7 @@
     .load_addr(load_addr),
     .load_data(load_data),
     .ports_hold(ports_hold),
+    .mma_bank_claim(mma_bank_claim),
     .bank_busy(bank_busy),
     .scale_blocked(scale_blocked),
     .beat_held(beat_held),
--- a/rtl/mxu_uop_port.sv
+++ b/rtl/mxu_uop_port.sv
@@ -11,6 +11,7 @@
   input  logic [1:0]  drain_slot_busy,
   input  logic [1:0]  tile_draining,
   input  logic [3:0]  load_bank_pending,
+  output logic [3:0]  mma_bank_claim,
   output logic        accept_valid,
   output logic [19:0] accept_data
 );
@@ -91,4 +92,13 @@
 
   assign uop_ready = ready;
 
+  // Name the banks of an MMA that transfers at the next edge
+  always_comb begin
+    mma_bank_claim = 4'd0;
+    if (ready && is_mma) begin
+      mma_bank_claim[{1'b0, a_bank}] = 1'b1;
+      mma_bank_claim[{1'b1, b_bank}] = 1'b1;
+    end
+  end
+
 endmodule
