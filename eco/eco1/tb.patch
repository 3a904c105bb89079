--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -169,6 +169,27 @@
   bit model_hold;
   bit held_is_uop [$];
   logic [264:0] held_transfer [$];
+  longint held_cycles [$];
+
+  // Port timing records and controls
+  longint load_log [$];
+  longint drain_log [$];
+  bit drain_script [$];
+  int last_beat_stall;
+  int last_beat_wait;
+  logic [264:0] paired_loads [$];
+  longint load_not_before;
+  longint load_offer_cycle;
+  longint uop_not_before;
+  bit free_offers;
+
+  // Passes that may still read a bank or scale slot, for the load_ready checks
+  longint reading_cycles [$];
+  logic [63:0] reading_uops [$];
+  longint last_load_cycle;
+  bit last_load_may_wait;
+  longint load_checks_quiet_until;
+  int ready_checks;
 
   // Failure reporting
 
@@ -246,6 +267,7 @@
 
   task automatic release_held();
     while (held_transfer.size() != 0) begin
+      void'(held_cycles.pop_front());
       if (held_is_uop.pop_front())
         apply_uop(held_transfer.pop_front()[63:0]);
       else begin
@@ -257,6 +279,68 @@
     model_hold = 0;
   endtask
 
+  // load_ready checks
+
+  // Record passes that read
+  function automatic void note_reading_pass(input logic [63:0] uop);
+    if (!uop_is_good_mma(uop))
+      return;
+    reading_cycles.push_back(cycle);
+    reading_uops.push_back(uop);
+  endfunction
+
+  // Whether a pass taken at this edge or up to age cycles before reads the target of a load
+  function automatic bit read_by_pass(input logic [8:0] address, input int age);
+    while (reading_cycles.size() != 0 && cycle - reading_cycles[0] > 1200) begin
+      void'(reading_cycles.pop_front());
+      void'(reading_uops.pop_front());
+    end
+    foreach (reading_uops[index])
+      if (cycle - reading_cycles[index] <= age && load_feeds_mma(address, reading_uops[index]))
+        return 1;
+    return 0;
+  endfunction
+
+  // A pass reads its banks until its last octet, which starts 896 cycles into the pass.
+  // Every pass has read its last word 1,100 cycles after it was taken.
+  function automatic void check_ready_after_load(input logic [8:0] address);
+    load_target_t target;
+    target = load_target(address);
+    last_load_cycle = cycle;
+    last_load_may_wait = target != TARGET_NONE && read_by_pass(address, 1100);
+    if (cycle < load_checks_quiet_until || core_edges_high <= 4)
+      return;
+    ready_checks++;
+    if (target == TARGET_NONE && load_ready !== 1'b1)
+      fail($sformatf("load_ready low in the cycle after a beat to unmapped address %h", address));
+    if ((target == TARGET_A_SCALE || target == TARGET_B_SCALE) && load_ready !== 1'b0)
+      fail($sformatf("load_ready high in the cycle after the scale beat to %h", address));
+    if (target == TARGET_A_BANK || target == TARGET_B_BANK) begin
+      if (read_by_pass(address, 896) && load_ready !== 1'b0)
+        fail($sformatf("load_ready high after an element beat to %h, a bank that an earlier MMA reads",
+                       address));
+      if (!read_by_pass(address, 1100) && load_ready !== 1'b1)
+        fail($sformatf("load_ready low after an element beat to %h, a bank that no MMA reads", address));
+    end
+  endfunction
+
+  // An idle load port is ready, with a beat offered or not
+  function automatic void check_ready_when_idle();
+    if (cycle < load_checks_quiet_until || !rst_n || core_edges_high <= 5)
+      return;
+    if (cycle - last_load_cycle <= (last_load_may_wait ? 1200 : 40))
+      return;
+    if (load_ready !== 1'b1)
+      fail($sformatf("load_ready low on an idle load port, %0d cycles after the last beat",
+                     cycle - last_load_cycle));
+  endfunction
+
+  // Quiet the checks after START
+  always @(posedge pclk)
+    if (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 && apb_paddr == REG_BIST_CONTROL
+        && apb_pwdata[0])
+      load_checks_quiet_until = cycle + 6000;
+
   // Drain beat check
 
   task automatic retire_beat(input logic [255:0] data, input logic last);
@@ -331,17 +415,31 @@
     if (load_offer_pending())
       return;
     load_valid = 1'b0;
-    if (load_queue.size() == 0)
+
+    // Offer a paired beat with a taken micro-op
+    if (paired_loads.size() != 0) begin
+      if (uop_offer_pending() && uop_ready === 1'b1) begin
+        item = paired_loads.pop_front();
+        load_addr = item[264:256];
+        load_data = item[255:0];
+        load_valid = 1'b1;
+        load_offer_cycle = cycle;
+      end
+      return;
+    end
+
+    if (load_queue.size() == 0 || cycle < load_not_before)
       return;
     if (load_gap_percent > 0 && $urandom_range(99) < load_gap_percent)
       return;
     item = load_queue[0];
-    if (uop_offer_pending() && load_feeds_mma(item[264:256], uop_data))
+    if (!free_offers && uop_offer_pending() && load_feeds_mma(item[264:256], uop_data))
       return;
     void'(load_queue.pop_front());
     load_addr = item[264:256];
     load_data = item[255:0];
     load_valid = 1'b1;
+    load_offer_cycle = cycle;
   endtask
 
   task automatic drive_uop();
@@ -349,12 +447,12 @@
     if (uop_offer_pending())
       return;
     uop_valid = 1'b0;
-    if (uop_queue.size() == 0)
+    if (uop_queue.size() == 0 || cycle < uop_not_before)
       return;
     if (uop_gap_percent > 0 && $urandom_range(99) < uop_gap_percent)
       return;
     uop = uop_queue[0];
-    if (uop_is_good_mma(uop)) begin
+    if (uop_is_good_mma(uop) && !free_offers) begin
       if (load_valid && load_feeds_mma(load_addr, uop))
         return;
       if (mma_waits_for_loads && (load_valid || load_queue.size() != 0))
@@ -366,7 +464,14 @@
   endtask
 
   task automatic drive_drain_ready();
-    if (drain_hold)
+    if (drain_valid !== 1'b1 || drain_last !== 1'b1)
+      last_beat_wait = 0;
+    if (last_beat_wait < last_beat_stall && drain_valid === 1'b1 && drain_last === 1'b1) begin
+      drain_ready = 1'b0;
+      last_beat_wait++;
+    end else if (drain_script.size() != 0)
+      drain_ready = drain_script.pop_front();
+    else if (drain_hold)
       drain_ready = 1'b0;
     else if (drain_stall_percent == 0)
       drain_ready = 1'b1;
@@ -377,44 +482,61 @@
   // Every core port is driven and sampled at the falling edge of clk, away
   // from the rising edge where the unit and its gated clocks act.
   always @(negedge clk) begin : core_step
-    // Forget the unit's state once the reset pin falls
-    if (!rst_n && !core_reset_handled) begin
-      model.forget_all();
-      expected_beats.delete();
-      expected_known.delete();
-      expected_tiles.delete();
-      held_transfer.delete();
-      held_is_uop.delete();
-      beat_index = 0;
-      core_reset_handled = 1;
-    end
-    if (rst_n)
-      core_reset_handled = 0;
-
     // Retire the transfers of the last edge
     if (uop_fire || load_fire || drain_fire)
       last_progress_cycle = cycle;
+
+    // Take a micro-op before a load of the same edge, which is later
     if (!edge_discarded) begin
-      if (load_fire) begin
-        last_load_accept_cycle = cycle;
-        if (model_hold) begin
-          held_is_uop.push_back(0);
-          held_transfer.push_back({load_addr, load_data});
-        end else
-          apply_load(load_addr, load_data);
-      end
       if (uop_fire) begin
         last_uop_accept_cycle = cycle;
+        note_reading_pass(uop_data);
         if (model_hold) begin
           held_is_uop.push_back(1);
           held_transfer.push_back({201'd0, uop_data});
+          held_cycles.push_back(cycle);
         end else
           apply_uop(uop_data);
       end
-      if (drain_fire)
+      if (load_fire) begin
+        last_load_accept_cycle = cycle;
+        load_log.push_back(cycle);
+        check_ready_after_load(load_addr);
+        if (model_hold) begin
+          held_is_uop.push_back(0);
+          held_transfer.push_back({load_addr, load_data});
+          held_cycles.push_back(cycle);
+        end else
+          apply_load(load_addr, load_data);
+      end
+      if (drain_fire) begin
+        drain_log.push_back(cycle);
         retire_beat(drain_sample_data, drain_sample_last);
+      end
     end
 
+    // Forget the unit's state after a reset pin falls
+    // This comes after the retirement, because a transfer at the edge before the fall is valid.
+    if (!rst_n && !core_reset_handled) begin
+      model.forget_all();
+      expected_beats.delete();
+      expected_known.delete();
+      expected_tiles.delete();
+      held_transfer.delete();
+      held_is_uop.delete();
+      held_cycles.delete();
+      reading_cycles.delete();
+      reading_uops.delete();
+      last_load_may_wait = 0;
+      beat_index = 0;
+      core_reset_handled = 1;
+    end
+    if (rst_n)
+      core_reset_handled = 0;
+
+    // Check load_ready on an idle port
+    check_ready_when_idle();
+
     // Drive the next offers
     drive_load();
     drive_uop();
@@ -1847,6 +1969,706 @@
     $display("apb: core reset cleared ERROR and kept CONTROL");
   endtask
 
+  // Port tasks of the full-rate tests
+
+  // Offer an MMA and wait for it
+  task automatic start_pass(input logic [63:0] uop);
+    int mmas_before;
+    mmas_before = mma_count;
+    uop_queue.push_back(uop);
+    wait_mma_accepted(mmas_before);
+  endtask
+
+  // Drain tiles with every beat checked
+  task automatic drain_tiles(input int first, input int second = -1);
+    int checked_before;
+    checked_before = beats_checked;
+    uop_queue.push_back(drain(first));
+    if (second >= 0)
+      uop_queue.push_back(drain(second));
+    wait_drains_done();
+    if (beats_checked - checked_before != (second >= 0 ? 256 : 128))
+      fail($sformatf("%0d drained beats checked, the model did not know every operand",
+                     beats_checked - checked_before));
+  endtask
+
+  // Time the queued beats
+  task automatic timed_loads(input int count, output int span);
+    load_log.delete();
+    wait_loads_sent();
+    if (load_log.size() != count) begin
+      fail($sformatf("%0d load transfers seen, %0d queued", load_log.size(), count));
+      span = 0;
+      return;
+    end
+    span = int'(load_log[count - 1] - load_log[0] + 1);
+  endtask
+
+  // Queue a pass in the recommended order
+  task automatic queue_pass_in_order(input int a_bank, input int b_bank, input int a_slot, input int b_slot);
+    for (int side = 0; side < 2; side++)
+      for (int block = 0; block < 2; block++) begin
+        if (side == 0)
+          load_queue.push_back(beat_of(a_scale_address(a_slot, block), random_scales(122, 132)));
+        else
+          load_queue.push_back(beat_of(b_scale_address(b_slot, block), random_scales(122, 132)));
+        for (int word = 32 * block; word < 32 * block + 32; word++)
+          if (side == 0)
+            load_queue.push_back(beat_of(a_bank_address(a_bank, word), random_word(0)));
+          else
+            load_queue.push_back(beat_of(b_bank_address(b_bank, word), random_word(0)));
+      end
+  endtask
+
+  // Queue two whole banks
+  task automatic queue_element_words(input int a_bank, input int b_bank);
+    for (int word = 0; word < 64; word++) begin
+      load_queue.push_back(beat_of(a_bank_address(a_bank, word), random_word(0)));
+      load_queue.push_back(beat_of(b_bank_address(b_bank, word), random_word(0)));
+    end
+  endtask
+
+  // Pick a beat that a pass fetches first
+  function automatic logic [264:0] first_fetch_beat(input int side, input int bank, input int slot);
+    case (side)
+      0: return beat_of(a_bank_address(bank, 0), random_word(0));
+      1: return beat_of(b_bank_address(bank, 0), random_word(0));
+      2: return beat_of(a_scale_address(slot, 0), random_scales(118, 136));
+      default: return beat_of(b_scale_address(slot, 0), random_scales(118, 136));
+    endcase
+  endfunction
+
+  // Name a side
+  function automatic string side_name(input int side);
+    case (side)
+      0: return "A bank";
+      1: return "B bank";
+      2: return "A scale slot";
+      default: return "B scale slot";
+    endcase
+  endfunction
+
+  // Load port at full rate
+  task automatic test_load_port();
+    int span;
+    int window;
+    longint first_accept;
+    logic [63:0] first_pass;
+    logic [63:0] second_pass;
+    int beat_slots [6];
+    beat_slots = '{0, 3, 4, 8, 15, 6};
+    mma_waits_for_loads = 1;
+
+    // Check the idle port
+    wait_cycles(50);
+    if (load_ready !== 1'b1)
+      fail("load_ready low on an idle port after reset");
+    load_log.delete();
+    load_queue.push_back(beat_of(a_bank_address(0, 0), random_word(0)));
+    wait_loads_sent();
+    if (load_log.size() != 1 || load_log[0] != load_offer_cycle + 1)
+      fail("beat on an idle port not taken in the first cycle of its offer");
+    queue_operands(0, 0, 0, 0);
+    queue_operands(1, 1, 1, 1);
+    wait_loads_sent();
+    $display("load: idle port ready, beat taken in the first cycle of its offer");
+
+    // Measure element beats beside a pass
+    start_pass(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+    queue_element_words(1, 1);
+    timed_loads(128, span);
+    $display("FIGURE load_element_cycles %0d", span);
+    if (span > 128)
+      fail($sformatf("128 element beats took %0d cycles, over 128", span));
+    uop_queue.push_back(mma(1, 1, 1, 1, 1, 1, FORMAT_E5M2, FORMAT_MXINT8));
+    drain_tiles(0, 1);
+
+    // Measure a pass's beats beside a pass
+    start_pass(mma(1, 1, 1, 1, 1, 1, FORMAT_E4M3, FORMAT_E5M2));
+    queue_pass_in_order(0, 0, 2, 2);
+    timed_loads(132, span);
+    $display("FIGURE load_pass_cycles %0d", span);
+    if (span > 160)
+      fail($sformatf("a pass's 132 beats took %0d cycles, over 160", span));
+    uop_queue.push_back(mma(0, 1, 0, 0, 2, 2, FORMAT_MXINT8, FORMAT_E4M3));
+    drain_tiles(1, 0);
+
+    // Repeat on an idle unit
+    wait_passes_done();
+    queue_pass_in_order(1, 1, 3, 3);
+    timed_loads(132, span);
+    $display("load: a pass's 132 beats on an idle unit took %0d cycles", span);
+    if (span > 160)
+      fail($sformatf("a pass's 132 beats on an idle unit took %0d cycles, over 160", span));
+
+    // Hold beats behind a waiting beat
+    free_offers = 1;
+    start_pass(mma(0, 1, 0, 0, 2, 2, FORMAT_E4M3, FORMAT_E4M3));
+    wait_cycles(30);
+    load_log.delete();
+    load_queue.push_back(beat_of(a_bank_address(0, 17), random_word(0)));
+    for (int word = 0; word < 6; word++)
+      load_queue.push_back(beat_of(b_bank_address(1, word), random_word(0)));
+    load_queue.push_back(beat_of(9'h150, random_word(0)));
+    load_queue.push_back(beat_of(a_scale_address(3, 1), random_scales(118, 136)));
+    load_queue.push_back(beat_of(a_bank_address(1, 5), random_word(0)));
+    wait_loads_sent();
+    if (load_log[1] - load_log[0] < 800)
+      fail($sformatf("beat behind a waiting element beat taken %0d cycles after it",
+                     load_log[1] - load_log[0]));
+    $display("load: element beat to a read bank waited, the next beat was taken %0d cycles later",
+             load_log[1] - load_log[0]);
+    uop_queue.push_back(mma(1, 1, 1, 1, 3, 3, FORMAT_E5M2, FORMAT_E5M2));
+    uop_queue.push_back(mma(0, 0, 0, 1, 2, 3, FORMAT_E4M3, FORMAT_MXINT8));
+    drain_tiles(1);
+    drain_tiles(0);
+
+    // Find the next MMA's edge without a load
+    first_pass = mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E5M2);
+    second_pass = mma(1, 1, 0, 0, 0, 0, FORMAT_E5M2, FORMAT_E4M3);
+    wait_passes_done();
+    start_pass(first_pass);
+    first_accept = last_mma_accept_cycle;
+    uop_not_before = first_accept + 900;
+    start_pass(second_pass);
+    window = int'(last_mma_accept_cycle - first_accept);
+    $display("load: the next MMA is taken %0d cycles after the first", window);
+    drain_tiles(0, 1);
+
+    // Sweep a load up to that edge
+    // The load waits for the first pass and is needed by the next, which must see it unless both are taken
+    // at one edge.
+    for (int side = 0; side < 4; side++)
+      for (int lead = 0; lead < 4; lead++) begin
+        wait_passes_done();
+        start_pass(first_pass);
+        first_accept = last_mma_accept_cycle;
+        uop_not_before = first_accept + 900;
+        load_not_before = first_accept + window - 1 - lead;
+        load_log.delete();
+        load_queue.push_back(first_fetch_beat(side, 0, 0));
+        uop_queue.push_back(second_pass);
+        wait_uops_sent();
+        wait_loads_sent();
+        $display("load: %s beat taken %0d cycles after the first MMA, the next MMA at %0d", side_name(side),
+                 load_log[0] - first_accept, last_mma_accept_cycle - first_accept);
+        if (load_log[0] != first_accept + window - lead)
+          fail($sformatf("%s beat not taken in the first cycle of its offer", side_name(side)));
+        drain_tiles(0, 1);
+      end
+    uop_not_before = 0;
+    load_not_before = 0;
+
+    // Forward scale beats from the port register
+    // A K-block 1 beat fills the scale write buffer, so the K-block 0 beat behind it still waits in the
+    // port register when the next pass fetches its first scales. The last variants load another slot.
+    for (int slot = 0; slot < 16; slot++)
+      for (int block = 0; block < 2; block++) begin
+        load_queue.push_back(beat_of(a_scale_address(slot, block), random_scales(118, 136)));
+        load_queue.push_back(beat_of(b_scale_address(slot, block), random_scales(118, 136)));
+      end
+    wait_loads_sent();
+    for (int variant = 0; variant < 10; variant++) begin
+      int read_slot;
+      int beat_slot;
+      int lead;
+      read_slot = variant < 6 ? beat_slots[variant] : 0;
+      beat_slot = variant < 6 ? beat_slots[variant] : 1 << (variant - 6);
+      lead = 2 + 2 * (variant % 3);
+      wait_passes_done();
+      start_pass(mma(0, 1, 0, 0, 11, 11, FORMAT_E4M3, FORMAT_E4M3));
+      first_accept = last_mma_accept_cycle;
+      uop_not_before = first_accept + 900;
+      load_not_before = first_accept + window - 1 - lead;
+      load_log.delete();
+      if (variant % 2 == 0) begin
+        load_queue.push_back(beat_of(a_scale_address(beat_slot, 1), random_scales(118, 136)));
+        load_queue.push_back(beat_of(a_scale_address(beat_slot, 0), random_scales(118, 136)));
+      end else begin
+        load_queue.push_back(beat_of(b_scale_address(beat_slot, 1), random_scales(118, 136)));
+        load_queue.push_back(beat_of(b_scale_address(beat_slot, 0), random_scales(118, 136)));
+      end
+      uop_queue.push_back(mma(1, 1, 1, 1, read_slot, read_slot, FORMAT_E5M2, FORMAT_E4M3));
+      wait_uops_sent();
+      wait_loads_sent();
+      $display("load: %s slot %0d beats taken %0d and %0d cycles from the MMA on slot %0d",
+               variant % 2 == 0 ? "A" : "B", beat_slot, load_log[0] - last_mma_accept_cycle,
+               load_log[1] - last_mma_accept_cycle, read_slot);
+      drain_tiles(0, 1);
+    end
+    uop_not_before = 0;
+    load_not_before = 0;
+
+    // Pair a load with an MMA on an idle unit
+    // The MMA is the earlier of the two, so it must not see the load.
+    for (int side = 0; side < 6; side++) begin
+      wait_passes_done();
+      if (side < 4)
+        paired_loads.push_back(first_fetch_beat(side, 0, 0));
+      else if (side == 4)
+        paired_loads.push_back(beat_of(a_bank_address(1, 0), random_word(0)));
+      else
+        paired_loads.push_back(beat_of(b_scale_address(1, 0), random_scales(118, 136)));
+      load_log.delete();
+      start_pass(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+      wait_loads_sent();
+      if (paired_loads.size() != 0 || load_log.size() != 1 || load_log[0] != last_mma_accept_cycle)
+        fail("load not taken at the edge of the MMA on an idle unit");
+      uop_queue.push_back(mma(1, 1, 0, 0, 0, 0, FORMAT_E5M2, FORMAT_E4M3));
+      drain_tiles(0, 1);
+      $display("load: %s beat and an MMA taken at one edge on an idle unit",
+               side < 4 ? side_name(side) : side == 4 ? "other A bank" : "other B scale slot");
+    end
+
+    // Pair a load with an MMA after a pass
+    for (int side = 0; side < 3; side++) begin
+      wait_passes_done();
+      start_pass(mma(1, 1, 1, 1, 1, 1, FORMAT_E4M3, FORMAT_E4M3));
+      case (side)
+        0: paired_loads.push_back(first_fetch_beat(0, 0, 0));
+        1: paired_loads.push_back(beat_of(a_bank_address(1, 63), random_word(0)));
+        default: paired_loads.push_back(first_fetch_beat(3, 0, 0));
+      endcase
+      load_log.delete();
+      start_pass(mma(0, 1, 0, 0, 0, 0, FORMAT_MXINT8, FORMAT_E4M3));
+      wait_loads_sent();
+      if (paired_loads.size() != 0 || load_log.size() != 1 || load_log[0] != last_mma_accept_cycle)
+        fail("load not taken at the edge of the MMA at the end of a pass");
+      uop_queue.push_back(mma(1, 1, 1, 0, 1, 0, FORMAT_E5M2, FORMAT_E4M3));
+      drain_tiles(0, 1);
+      $display("load: beat taken at the edge of an MMA at the end of a pass, case %0d", side);
+    end
+
+    // Stream scale beats beside a pass
+    wait_passes_done();
+    start_pass(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+    wait_cycles(40);
+    load_log.delete();
+    for (int slot = 4; slot < 6; slot++)
+      for (int block = 0; block < 2; block++)
+        load_queue.push_back(beat_of(a_scale_address(slot, block), random_scales(118, 136)));
+    wait_loads_sent();
+    for (int index = 1; index < 4; index++) begin
+      $display("load: scale beat %0d taken %0d cycles after the one before", index,
+               load_log[index] - load_log[index - 1]);
+      if (load_log[index] - load_log[index - 1] > 20)
+        fail("scale beats during a pass more than 20 cycles apart");
+    end
+
+    // Load the running pass's slot
+    load_queue.push_back(beat_of(b_scale_address(0, 0), random_scales(118, 136)));
+    load_queue.push_back(beat_of(a_scale_address(0, 1), random_scales(118, 136)));
+    load_queue.push_back(beat_of(a_scale_address(6, 0), random_scales(118, 136)));
+    load_queue.push_back(beat_of(a_scale_address(6, 1), random_scales(118, 136)));
+    uop_queue.push_back(mma(1, 1, 1, 1, 0, 0, FORMAT_E5M2, FORMAT_E5M2));
+    wait_uops_sent();
+    wait_loads_sent();
+    uop_queue.push_back(mma(0, 1, 1, 0, 4, 0, FORMAT_E4M3, FORMAT_MXINT8));
+    uop_queue.push_back(mma(1, 0, 0, 1, 6, 0, FORMAT_E4M3, FORMAT_E5M2));
+    drain_tiles(0, 1);
+    $display("load: scale beats into a slot that the running pass reads");
+
+    // Load the waiting MMA's slot
+    wait_passes_done();
+    start_pass(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+    first_accept = last_mma_accept_cycle;
+    uop_not_before = first_accept + 900;
+    paired_loads.push_back(beat_of(a_scale_address(5, 0), random_scales(118, 136)));
+    load_queue.push_back(beat_of(a_scale_address(5, 1), random_scales(118, 136)));
+    load_queue.push_back(beat_of(a_scale_address(6, 0), random_scales(118, 136)));
+    load_queue.push_back(beat_of(a_scale_address(5, 0), random_scales(118, 136)));
+    load_log.delete();
+    start_pass(mma(1, 1, 1, 1, 5, 1, FORMAT_E4M3, FORMAT_E4M3));
+    first_accept = last_mma_accept_cycle;
+    wait_loads_sent();
+    if (load_log[0] != first_accept)
+      fail("scale beat not taken at the edge of the MMA that reads its slot");
+    uop_not_before = 0;
+    uop_queue.push_back(mma(0, 1, 1, 1, 5, 1, FORMAT_E5M2, FORMAT_E4M3));
+    drain_tiles(1, 0);
+    $display("load: scale beats into the slot of a waiting MMA, taken %0d to %0d cycles after it",
+             load_log[0] - first_accept, load_log[3] - first_accept);
+    free_offers = 0;
+    $display("load: %0d load_ready checks after transfers", ready_checks);
+  endtask
+
+  // Queue a drain_ready pattern
+  task automatic script_drain_ready(input int high_cycles, input int low_cycles);
+    repeat (high_cycles)
+      drain_script.push_back(1'b1);
+    repeat (low_cycles)
+      drain_script.push_back(1'b0);
+  endtask
+
+  // Drain port at full rate and under back-pressure
+  task automatic test_drain_port();
+    int span;
+    longint accepted;
+    mma_waits_for_loads = 1;
+
+    // Fill both tiles
+    queue_operands(0, 0, 0, 0);
+    queue_operands(1, 1, 1, 1);
+    wait_loads_sent();
+    uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E5M2));
+    start_pass(mma(1, 1, 1, 1, 1, 1, FORMAT_MXINT8, FORMAT_E4M3));
+
+    // Measure one DRAIN beside a pass
+    wait_cycles(100);
+    drain_log.delete();
+    uop_queue.push_back(drain(0));
+    wait_uops_sent();
+    accepted = last_uop_accept_cycle;
+    wait_drains_done();
+    span = int'(drain_log[drain_log.size() - 1] - drain_log[0] + 1);
+    $display("drain: first beat %0d cycles after the DRAIN was taken", drain_log[0] - accepted);
+    $display("FIGURE drain_tile_cycles %0d", span);
+    if (drain_log.size() != 128)
+      fail($sformatf("%0d drain beats seen for one DRAIN", drain_log.size()));
+    if (span > 128)
+      fail($sformatf("one DRAIN's 128 beats took %0d cycles, over 128", span));
+
+    // Toggle drain_ready each cycle
+    wait_passes_done();
+    start_pass(mma(0, 0, 1, 0, 1, 0, FORMAT_E5M2, FORMAT_E5M2));
+    wait_cycles(20);
+    repeat (600)
+      script_drain_ready(1, 1);
+    uop_queue.push_back(drain(1));
+    uop_queue.push_back(drain(1));
+    wait_drains_done();
+    drain_script.delete();
+    $display("drain: two DRAINs with drain_ready toggling each cycle");
+
+    // Stall for long stretches
+    wait_passes_done();
+    start_pass(mma(1, 0, 0, 1, 0, 1, FORMAT_E4M3, FORMAT_MXINT8));
+    wait_cycles(20);
+    script_drain_ready(0, 60);
+    script_drain_ready(5, 200);
+    script_drain_ready(1, 120);
+    script_drain_ready(3, 40);
+    for (int run = 1; run <= 12; run++)
+      script_drain_ready(run, 13 - run);
+    for (int gap = 1; gap <= 9; gap++)
+      script_drain_ready(8 + gap % 4, gap);
+    uop_queue.push_back(drain(0));
+    wait_drains_done();
+    drain_script.delete();
+    $display("drain: stalls of 1 to 200 cycles at each phase of the reads in flight");
+
+    // Stall each last beat with the tile's next DRAIN and MMA offered
+    wait_passes_done();
+    last_beat_stall = 150;
+    uop_queue.push_back(drain(0));
+    uop_queue.push_back(drain(0));
+    uop_queue.push_back(mma(0, 0, 1, 0, 1, 0, FORMAT_E4M3, FORMAT_E4M3));
+    uop_queue.push_back(drain(0));
+    wait_drains_done();
+    last_beat_stall = 0;
+    $display("drain: last beats held 150 cycles with the next DRAIN and MMA of the tile offered");
+
+    // Apply random back-pressure
+    drain_stall_percent = 50;
+    wait_passes_done();
+    drain_tiles(0, 1);
+    drain_stall_percent = 0;
+    $display("drain: random back-pressure on both tiles");
+  endtask
+
+  // Resets of one domain alone in a burst on the load and drain ports
+  task automatic test_port_reset();
+    int span;
+    int beats;
+    logic [255:0] probe;
+    mma_waits_for_loads = 1;
+
+    // Reset the core in a load burst
+    for (int variant = 0; variant < 3; variant++) begin
+      wait_idle();
+      queue_operands(0, 0, 0, 0);
+      wait_loads_sent();
+      if (variant == 2) begin
+        start_pass(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+        queue_element_words(1, 1);
+      end else if (variant == 1) begin
+        for (int index = 0; index < 16; index++)
+          load_queue.push_back(beat_of(a_scale_address(0, index % 2), random_scales(118, 136)));
+      end else
+        queue_element_words(1, 1);
+      load_log.delete();
+      beats = variant == 1 ? 2 + $urandom_range(10) : 3 + $urandom_range(40);
+      while (load_log.size() < beats)
+        @(posedge clk);
+      #($urandom_range(1000) * 0.001 * clk_period_ns);
+      beats = load_log.size();
+      core_reset_pulse(40.0);
+      load_queue.delete();
+      offer_after_reset(probe);
+      wait_drains_done();
+      check_probe(variant % 2);
+      $display("reset: rst_n after %0d beats of load burst %0d, beat in the first cycle after it taken", beats,
+               variant);
+    end
+
+    // Reset the core in a DRAIN
+    for (int variant = 0; variant < 2; variant++) begin
+      wait_idle();
+      queue_operands(0, 0, 0, 0);
+      queue_operands(1, 1, 1, 1);
+      wait_loads_sent();
+      uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+      start_pass(mma(1, 1, 1, 1, 1, 1, FORMAT_E5M2, FORMAT_E4M3));
+      wait_cycles(50);
+      drain_log.delete();
+      uop_queue.push_back(drain(0));
+      beats = 10 + $urandom_range(60);
+      while (drain_log.size() < beats)
+        @(posedge clk);
+      if (variant == 1) begin
+        drain_hold = 1;
+        wait_cycles(30);
+      end
+      #($urandom_range(1000) * 0.001 * clk_period_ns);
+      beats = drain_log.size();
+      core_reset_pulse(40.0);
+      drain_hold = 0;
+      offer_after_reset(probe);
+      wait_drains_done();
+      check_probe(variant);
+      if (variant == 1)
+        $display("reset: rst_n after %0d beats of a DRAIN with its buffer full, DRAIN after it taken", beats);
+      else
+        $display("reset: rst_n after %0d beats of a DRAIN at full rate, DRAIN after it taken", beats);
+    end
+
+    // Reset APB in a load burst
+    wait_idle();
+    queue_operands(0, 0, 0, 0);
+    wait_loads_sent();
+    start_pass(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+    queue_element_words(1, 1);
+    fork
+      timed_loads(128, span);
+      begin
+        wait_cycles(20);
+        apb_reset_pulse(40.0);
+      end
+    join
+    $display("reset: presetn in a burst of 128 element beats, burst took %0d cycles", span);
+    if (span > 128)
+      fail($sformatf("128 element beats across presetn took %0d cycles", span));
+    uop_queue.push_back(mma(1, 1, 1, 1, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+    drain_tiles(0, 1);
+
+    // Reset APB in a DRAIN
+    start_pass(mma(0, 1, 1, 1, 0, 0, FORMAT_MXINT8, FORMAT_E4M3));
+    wait_cycles(40);
+    drain_log.delete();
+    uop_queue.push_back(drain(1));
+    fork
+      wait_drains_done();
+      begin
+        while (drain_log.size() < 20)
+          @(posedge clk);
+        apb_reset_pulse(40.0);
+      end
+    join
+    span = int'(drain_log[drain_log.size() - 1] - drain_log[0] + 1);
+    $display("reset: presetn in a DRAIN, 128 beats took %0d cycles", span);
+    if (span > 128)
+      fail($sformatf("128 drain beats across presetn took %0d cycles", span));
+
+    // Offer traffic right after presetn
+    wait_idle();
+    apb_reset_pulse(40.0);
+    load_log.delete();
+    load_queue.push_back(beat_of(a_bank_address(1, 9), random_word(0)));
+    uop_queue.push_back(drain(0));
+    apb_expect(REG_ID, 32'h4D58_0001);
+    wait_loads_sent();
+    if (load_log[0] != load_offer_cycle + 1)
+      fail("beat offered in the first cycle after presetn rose not taken at once");
+    wait_drains_done();
+    uop_queue.push_back(mma(1, 1, 1, 1, 0, 0, FORMAT_E5M2, FORMAT_E5M2));
+    drain_tiles(1);
+    $display("reset: load, DRAIN and APB read in the first cycle after presetn rose");
+  endtask
+
+  // START while beats wait in the load port, the scale write buffer or the drain buffer
+  task automatic test_port_bist();
+    longint start;
+    logic [31:0] status;
+    bit refused;
+    bit cleared;
+    mma_waits_for_loads = 1;
+    queue_operands(0, 0, 0, 0);
+    queue_operands(1, 1, 1, 1);
+    wait_loads_sent();
+
+    // Start during scale beats
+    for (int slot = 8; slot < 16; slot++)
+      for (int block = 0; block < 2; block++) begin
+        load_queue.push_back(beat_of(a_scale_address(slot, block), random_scales(118, 136)));
+        load_queue.push_back(beat_of(b_scale_address(slot, block), random_scales(118, 136)));
+      end
+    wait_cycles(10);
+    bist_start(start);
+    bist_wait(start, status);
+    check_session_result(status, BIST_DONE | BIST_REFUSED, 14'd0, "START during scale beats");
+    wait_loads_sent();
+    uop_queue.push_back(mma(0, 1, 0, 0, 8, 15, FORMAT_E4M3, FORMAT_E4M3));
+    uop_queue.push_back(mma(1, 1, 1, 1, 15, 8, FORMAT_E5M2, FORMAT_MXINT8));
+    drain_tiles(0, 1);
+    $display("bist: START during back-to-back scale beats refused, the beats written");
+
+    // Start with an element beat waiting
+    free_offers = 1;
+    start_pass(mma(0, 1, 0, 0, 8, 15, FORMAT_E4M3, FORMAT_MXINT8));
+    wait_cycles(100);
+    load_queue.push_back(beat_of(a_bank_address(0, 0), random_word(0)));
+    load_queue.push_back(beat_of(b_bank_address(1, 3), random_word(0)));
+    wait_cycles(10);
+    bist_start(start);
+    bist_wait(start, status);
+    check_session_result(status, BIST_DONE | BIST_REFUSED, 14'd0, "START with an element beat waiting");
+    wait_loads_sent();
+    free_offers = 0;
+    uop_queue.push_back(mma(1, 1, 0, 1, 8, 15, FORMAT_E5M2, FORMAT_E4M3));
+    drain_tiles(0, 1);
+    $display("bist: START with an element beat waiting in the port register refused, the beat written");
+
+    // Start during element beats
+    // A refusal and a session are both legal here, so the model follows the reported outcome.
+    for (int variant = 0; variant < 2; variant++) begin
+      wait_idle();
+      model_hold = 1;
+      for (int round = 0; round < 2; round++)
+        queue_element_words(variant, 1 - variant);
+      wait_cycles(5 + 20 * variant);
+      bist_start(start);
+      bist_wait(start, status);
+      refused = status[3];
+      if (status[1] !== 1'b1 || status[2] !== 1'b0 || status[4] !== 1'b0)
+        fail($sformatf("START during element beats: BIST_STATUS %h", status));
+      wait_loads_sent();
+      cleared = 0;
+      while (held_transfer.size() != 0) begin
+        logic [264:0] item;
+        longint taken;
+        taken = held_cycles.pop_front();
+        item = held_transfer.pop_front();
+        if (held_is_uop.pop_front())
+          fail("micro-op taken around START with none offered");
+        if (taken > start + 100 && taken < start + BIST_MIN_CYCLES)
+          fail("load taken while a BIST session could run");
+
+        // Clear the model where the session ran
+        if (!refused && !cleared && taken >= start + BIST_MIN_CYCLES) begin
+          model.clear_all();
+          cleared = 1;
+        end
+        apply_load(item[264:256], item[255:0]);
+      end
+      if (!refused && !cleared)
+        model.clear_all();
+      model_hold = 0;
+      queue_scales(0, 3, {32{8'h7F}}, {32{8'h7F}});
+      queue_scales(1, 3, {32{8'h7F}}, {32{8'h7F}});
+      wait_loads_sent();
+      uop_queue.push_back(mma(0, 1, 0, 0, 3, 3, FORMAT_E4M3, FORMAT_E4M3));
+      uop_queue.push_back(mma(1, 1, 1, 1, 3, 3, FORMAT_MXINT8, FORMAT_E5M2));
+      drain_tiles(0, 1);
+      $display("bist: START during element beats, %s", refused ? "refused" : "session ran");
+    end
+
+    // Start with a full drain buffer
+    wait_idle();
+    queue_operands(0, 0, 0, 0);
+    wait_loads_sent();
+    uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+    wait_passes_done();
+    drain_log.delete();
+    uop_queue.push_back(drain(0));
+    while (drain_log.size() < 118)
+      @(posedge clk);
+    drain_hold = 1;
+    wait_cycles(40);
+    bist_start(start);
+    bist_wait(start, status);
+    check_session_result(status, BIST_DONE | BIST_REFUSED, 14'd0, "START with beats in the drain buffer");
+    drain_hold = 0;
+    wait_drains_done();
+    $display("bist: START with the last beats in the drain buffer refused, the beats sent");
+
+    // Start while drain_ready toggles
+    repeat (400)
+      script_drain_ready(1, 1);
+    uop_queue.push_back(drain(0));
+    wait_cycles(30);
+    bist_start(start);
+    bist_wait(start, status);
+    check_session_result(status, BIST_DONE | BIST_REFUSED, 14'd0, "START during a DRAIN");
+    wait_drains_done();
+    drain_script.delete();
+    $display("bist: START during a DRAIN with drain_ready toggling refused");
+  endtask
+
+  // Test selection
+  task automatic run_test(input string name);
+    case (name)
+      "model": ;
+      "workload": test_workload();
+      "random": test_random();
+      "special": test_special();
+      "ordering": test_ordering();
+      "bist": test_bist();
+      "bist_fault": test_bist_fault();
+      "reset_core": test_reset_core();
+      "reset_apb": test_reset_apb();
+      "apb": test_apb();
+      "load_port": test_load_port();
+      "drain_port": test_drain_port();
+      "port_reset": test_port_reset();
+      "port_bist": test_port_bist();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Reset both domains between tests
+  task automatic restart_unit();
+    wait_idle();
+    uop_gap_percent = 0;
+    load_gap_percent = 0;
+    drain_stall_percent = 0;
+    drain_hold = 0;
+    free_offers = 0;
+    mma_waits_for_loads = 1;
+    set_apb_reset(1'b0);
+    set_core_reset(1'b0);
+    #60.0;
+    set_apb_reset(1'b1);
+    set_core_reset(1'b1);
+    wait_core_open();
+    repeat (4) @(posedge pclk);
+  endtask
+
+  // Split a comma-separated list
+  task automatic run_list(input string list);
+    int first;
+    first = 0;
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list[index] == ",") begin
+        if (first > 0) begin
+          wait_idle();
+          restart_unit();
+        end
+        $display("running test %s", list.substr(first, index - 1));
+        run_test(list.substr(first, index - 1));
+        first = index + 1;
+      end
+  endtask
+
   // Watchdog
   initial begin
     longint limit_ns;
@@ -1900,6 +2722,15 @@
     drain_end_cycle[1] = -1;
     last_mma_accept_cycle = -2000;
     model_hold = 0;
+    load_not_before = 0;
+    uop_not_before = 0;
+    free_offers = 0;
+    last_beat_stall = 0;
+    last_beat_wait = 0;
+    last_load_cycle = 0;
+    last_load_may_wait = 0;
+    load_checks_quiet_until = 0;
+    ready_checks = 0;
 
     rst_n = 1'b0;
     presetn = 1'b0;
@@ -1928,19 +2759,8 @@
     // Check the model itself before every test
     test_model();
 
-    case (test_name)
-      "model": ;
-      "workload": test_workload();
-      "random": test_random();
-      "special": test_special();
-      "ordering": test_ordering();
-      "bist": test_bist();
-      "bist_fault": test_bist_fault();
-      "reset_core": test_reset_core();
-      "reset_apb": test_reset_apb();
-      "apb": test_apb();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Run the listed tests
+    run_list(test_name);
 
     wait_idle();
     repeat (10) @(posedge clk);
--- a/tb/mxu_port_checker.sv
+++ b/tb/mxu_port_checker.sv
@@ -89,6 +89,8 @@
       assert (!uop_fire) else report("uop port accepted a transfer while the core domain is in reset");
       assert (!load_fire) else report("load port accepted a transfer while the core domain is in reset");
       assert (!drain_valid) else report("drain_valid high while the core domain is in reset");
+      assert (load_ready !== 1'b1) else report("load_ready high while the core domain is in reset");
+      assert (uop_ready !== 1'b1) else report("uop_ready high while the core domain is in reset");
     end
 
     if (open) begin
@@ -97,9 +99,9 @@
       if (drain_valid)
         assert (!$isunknown(drain_last)) else report("drain_last unknown on a beat");
 
-      // The unit sees an offer one cycle after it appears
+      // The unit sees a micro-op one cycle after it appears. The load port
+      // may take a beat in the first cycle of its offer.
       assert (!(uop_fire && !last_uop_valid)) else report("uop transfer in the first cycle of an offer");
-      assert (!(load_fire && !last_load_valid)) else report("load transfer in the first cycle of an offer");
 
       // Offers are held until taken
       if (last_uop_valid && !last_uop_fire)
