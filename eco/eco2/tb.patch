--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -116,6 +116,14 @@
   localparam int BIST_MIN_CYCLES = 2560;
   localparam int BIST_LIMIT_CYCLES = 20000;
 
+  // ID after ECO 2, and the CONTROL fields
+  localparam logic [31:0] ID_VALUE = 32'h4D58_0002;
+  localparam logic [31:0] UOP_ENABLE = 32'h1;
+  localparam logic [31:0] LOAD_ENABLE = 32'h2;
+
+  // CONTROL.LOAD_ENABLE (ECO 2) reaches load_ready by this clk edge after the pclk edge of its write
+  localparam int LOAD_ENABLE_EDGES = 4;
+
   // Bench state
   mxu_unit_model model;
   string test_name;
@@ -200,6 +208,119 @@
     $error("%s", message);
   endfunction
 
+  // CONTROL.LOAD_ENABLE (ECO 2)
+  // Cycles are counted as the bench counts them: a pclk edge at cycle W is followed by clk edges W+1, W+2, ...
+  realtime last_clk_rise;
+  bit     load_enable_value;
+  longint load_enable_cleared_cycle;
+  longint load_enable_set_cycle;
+  longint control_write_cycle;
+  logic [31:0] control_write_data;
+  real    control_write_phase;
+  real    write_phase [longint];
+  int     apb_low_edges;
+  int     apb_high_edges;
+  bit     apb_in_reset;
+  longint apb_enter_cycle;
+  longint apb_leave_cycle;
+  longint apb_open_cycle;
+  longint apb_rise_cycle;
+  longint apb_fall_cycle;
+  longint core_leave_cycle;
+  logic   ready_at [4096];
+
+  always @(posedge clk)
+    last_clk_rise = $realtime;
+
+  // Follow CONTROL.LOAD_ENABLE in the APB domain: a completed CONTROL write sets it, and the APB domain's reset,
+  // which begins at the third rising edge of pclk after presetn falls and ends at the third after it rises,
+  // returns it to 1
+  always @(posedge pclk) begin : load_enable_register
+    if (!presetn) begin
+      apb_high_edges = 0;
+      apb_low_edges = apb_low_edges + 1;
+      if (apb_low_edges == 3) begin
+        apb_in_reset = 1;
+        apb_enter_cycle = cycle;
+        if (!load_enable_value)
+          load_enable_set_cycle = cycle;
+        load_enable_value = 1;
+        load_enable_cleared_cycle = -1;
+      end
+    end else begin
+      apb_low_edges = 0;
+      if (apb_high_edges < 1000000)
+        apb_high_edges = apb_high_edges + 1;
+      if (apb_high_edges == 3) begin
+        if (apb_in_reset)
+          apb_leave_cycle = cycle;
+        apb_in_reset = 0;
+        apb_open_cycle = cycle;
+      end
+      if (apb_high_edges > 3 && apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1
+          && apb_paddr[11:2] == REG_CONTROL[11:2]) begin
+        control_write_cycle = cycle;
+        control_write_data = apb_pwdata;
+        control_write_phase = ($realtime - last_clk_rise) / clk_period_ns;
+        write_phase[cycle] = control_write_phase;
+        if (load_enable_value && !apb_pwdata[1])
+          load_enable_cleared_cycle = cycle;
+        if (!load_enable_value && apb_pwdata[1])
+          load_enable_set_cycle = cycle;
+        load_enable_value = apb_pwdata[1];
+      end
+    end
+  end
+
+  // The table of "Load enable (ECO 2)" counts the clk edges after a write's pclk edge or a reset pin's change:
+  // a transfer at edge k needs load_ready high after edge k-1.
+  // An APB reset: no transfer from edge 6 after presetn falls until it rises, so load_ready is low after edges 5
+  // up to the last edge before the rise. It is checked from the record when the pin rises.
+  always @(negedge presetn)
+    apb_fall_cycle = cycle;
+
+  always @(posedge presetn) begin
+    apb_rise_cycle = cycle;
+    if (apb_fall_cycle > 10)
+      for (longint c = apb_fall_cycle + LOAD_ENABLE_EDGES + 1; c < cycle && c > cycle - 4000; c++)
+        if (ready_after(c) !== 1'b0) begin
+          fail($sformatf("load_ready high after clk edge %0d after presetn fell, with presetn still low",
+                         c - apb_fall_cycle));
+          break;
+        end
+  end
+
+  // LOAD_ENABLE surely lets load_ready follow the table of the load port in this cycle: transfers may take place
+  // again from edge 5 after a write of 1, and from edge 7 after presetn or rst_n rises
+  function automatic bit load_gate_open();
+    if (!load_enable_value || cycle < load_enable_set_cycle + LOAD_ENABLE_EDGES)
+      return 0;
+    if (!presetn || cycle < apb_rise_cycle + 6)
+      return 0;
+    return rst_n && core_edges_high >= 6;
+  endfunction
+
+  // load_ready must be low in this cycle because of LOAD_ENABLE: no transfer from edge 5 after a write of 0
+  function automatic bit load_gate_closed();
+    return !load_enable_value && load_enable_cleared_cycle >= 0
+           && cycle >= load_enable_cleared_cycle + LOAD_ENABLE_EDGES;
+  endfunction
+
+  // Record load_ready after each clk edge, and check it wherever LOAD_ENABLE holds it low
+  always @(negedge clk) begin : load_enable_checks
+    ready_at[int'(cycle % 4096)] = load_ready;
+    if (rst_n && core_edges_high == 3)
+      core_leave_cycle = cycle;
+    if (load_gate_closed() && load_ready !== 1'b0)
+      fail($sformatf("load_ready high %0d clk edges after CONTROL.LOAD_ENABLE was written 0",
+                     cycle - load_enable_cleared_cycle));
+  end
+
+  // load_ready after clk edge c, from the record
+  function automatic logic ready_after(input longint c);
+    return ready_at[int'(c % 4096)];
+  endfunction
+
   // Clocks
 
   // Split the period into halves on the 1 ps grid, so it stays exact
@@ -313,7 +434,7 @@
     target = load_target(address);
     last_load_cycle = cycle;
     last_load_may_wait = target != TARGET_NONE && read_by_pass(address, 1100);
-    if (cycle < load_checks_quiet_until || core_edges_high <= 4)
+    if (cycle < load_checks_quiet_until || core_edges_high <= 4 || !load_gate_open())
       return;
     ready_checks++;
     if (target == TARGET_NONE && load_ready !== 1'b1)
@@ -331,7 +452,7 @@
 
   // An idle load port is ready, with a beat offered or not
   function automatic void check_ready_when_idle();
-    if (cycle < load_checks_quiet_until || !rst_n || core_edges_high <= 5)
+    if (cycle < load_checks_quiet_until || !rst_n || core_edges_high <= 5 || !load_gate_open())
       return;
     if (cycle - last_load_cycle <= (last_load_may_wait ? 1200 : 40))
       return;
@@ -1759,7 +1880,7 @@
     // presetn alone in mid-traffic, with an APB read in flight
     for (int variant = 0; variant < 2; variant++) begin
       drain_stall_percent = 30;
-      apb_write(REG_CONTROL, 32'h1);
+      apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
       mid_traffic(variant);
       wait_cycles($urandom_range(900, 100));
       // Start the read once the APB domain is in reset, so it waits for the port
@@ -1768,7 +1889,7 @@
         begin
           #(25.0 + 3.0 * variant);
           apb_read(REG_ID, data);
-          if (data !== 32'h4D58_0001)
+          if (data !== ID_VALUE)
             fail($sformatf("ID read across an APB reset gives %h", data));
         end
       join
@@ -1846,9 +1967,9 @@
     #50.0;
     set_apb_reset(1'b1);
     apb_write(REG_CONTROL, 32'h0);
-    apb_expect(REG_CONTROL, 32'h0, 32'h1);
-    apb_write(REG_CONTROL, 32'h1);
-    apb_expect(REG_CONTROL, 32'h1, 32'h1);
+    apb_expect(REG_CONTROL, 32'h0);
+    apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+    apb_expect(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
     recovery_pass(0);
     $display("reset: APB write in the first cycle after presetn rose was taken");
   endtask
@@ -1867,8 +1988,8 @@
     mma_waits_for_loads = 1;
 
     // Reset values
-    apb_expect(REG_ID, 32'h4D58_0001);
-    apb_expect(REG_CONTROL, 32'h1, 32'h1);
+    apb_expect(REG_ID, ID_VALUE);
+    apb_expect(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
     apb_expect(REG_STATUS, 32'h2, 32'h3);
     apb_expect(REG_ERROR, 32'h0, 32'h3);
     apb_expect(REG_BIST_CONTROL, 32'h0);
@@ -1879,12 +2000,12 @@
 
     // Address bits 1:0 are ignored
     for (int low = 1; low < 4; low++)
-      apb_expect(REG_ID | 12'(low), 32'h4D58_0001);
+      apb_expect(REG_ID | 12'(low), ID_VALUE);
 
     // Read-only registers keep their values
     foreach (read_only[index])
       apb_access(1'b1, read_only[index], 32'hFFFF_FFFF, ignored, slverr);
-    apb_expect(REG_ID, 32'h4D58_0001);
+    apb_expect(REG_ID, ID_VALUE);
     apb_expect(REG_STATUS, 32'h2, 32'h3);
     apb_expect(REG_ERROR, 32'h0, 32'h3);
     apb_expect(REG_BIST_STATUS, 32'h0);
@@ -1902,11 +2023,11 @@
         fail($sformatf("unmapped address %h reads %h", unmapped[index], data));
       apb_write(unmapped[index], 32'h0, 1'b1);
     end
-    apb_expect(REG_CONTROL, 32'h1, 32'h1);
+    apb_expect(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
     $display("apb: reset values, read-only fields and unmapped addresses checked");
 
     // CONTROL.UOP_ENABLE = 0 stops micro-ops but not loads
-    apb_write(REG_CONTROL, 32'h0);
+    apb_write(REG_CONTROL, LOAD_ENABLE);
     wait_cycles(10);
     queue_operands(0, 0, 0, 0);
     wait_loads_sent();
@@ -1915,7 +2036,7 @@
     wait_cycles(300);
     if (mma_count != mmas_before || !uop_valid)
       fail("an MMA was taken while CONTROL.UOP_ENABLE was 0");
-    apb_write(REG_CONTROL, 32'h1);
+    apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
     enable_cycle = apb_access_cycle;
     wait_mma_accepted(mmas_before);
     $display("apb: MMA taken %0d cycles after UOP_ENABLE was written back to 1",
@@ -1968,8 +2089,8 @@
     wait_core_open();
     repeat (6) @(posedge pclk);
     apb_expect(REG_ERROR, 32'h0, 32'h3);
-    apb_expect(REG_CONTROL, 32'h0, 32'h1);
-    apb_write(REG_CONTROL, 32'h1);
+    apb_expect(REG_CONTROL, 32'h0);
+    apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
     recovery_pass(0);
     $display("apb: core reset cleared ERROR and kept CONTROL");
   endtask
@@ -2448,6 +2569,8 @@
     end
 
     // Reset APB in a load burst
+    // After ECO 2 an APB reset alone closes the port, which may take transfers again from the seventh clk edge
+    // after presetn rises, so the burst may take as long as 128 beats plus the cycles from the fall to that edge.
     wait_idle();
     queue_operands(0, 0, 0, 0);
     wait_loads_sent();
@@ -2460,8 +2583,9 @@
         apb_reset_pulse(40.0);
       end
     join
-    $display("reset: presetn in a burst of 128 element beats, burst took %0d cycles", span);
-    if (span > 128)
+    $display("reset: presetn in a burst of 128 element beats, burst took %0d cycles, %0d allowed", span,
+             128 + apb_rise_cycle + 6 - apb_fall_cycle);
+    if (span > 128 + apb_rise_cycle + 6 - apb_fall_cycle)
       fail($sformatf("128 element beats across presetn took %0d cycles", span));
     uop_queue.push_back(mma(1, 1, 1, 1, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
     drain_tiles(0, 1);
@@ -2485,15 +2609,18 @@
       fail($sformatf("128 drain beats across presetn took %0d cycles", span));
 
     // Offer traffic right after presetn
+    // After ECO 2 the beat waits until LOAD_ENABLE has crossed again, and is taken by the seventh clk edge after
+    // presetn rises
     wait_idle();
     apb_reset_pulse(40.0);
     load_log.delete();
     load_queue.push_back(beat_of(a_bank_address(1, 9), random_word(0)));
     uop_queue.push_back(drain(0));
-    apb_expect(REG_ID, 32'h4D58_0001);
+    apb_expect(REG_ID, ID_VALUE);
     wait_loads_sent();
-    if (load_log[0] != load_offer_cycle + 1)
-      fail("beat offered in the first cycle after presetn rose not taken at once");
+    if (load_log[0] > apb_rise_cycle + 7)
+      fail($sformatf("beat offered in the first cycle after presetn rose taken at clk edge %0d after the rise",
+                     load_log[0] - apb_rise_cycle));
     wait_drains_done();
     uop_queue.push_back(mma(1, 1, 1, 1, 0, 0, FORMAT_E5M2, FORMAT_E5M2));
     drain_tiles(1);
@@ -2619,6 +2746,524 @@
     $display("bist: START during a DRAIN with drain_ready toggling refused");
   endtask
 
+  // CONTROL.LOAD_ENABLE (ECO 2)
+
+  // Check the clk edges at which a CONTROL write reached load_ready. Edge k is the k-th rising edge of clk after
+  // the pclk edge that completed the write. After a write of 0 no transfer takes place from edge 5, so load_ready
+  // is low after edge 4; after a write of 1 transfers may take place again from edge 5 at the latest, so it is
+  // high after edge 4 at the latest where the port is otherwise ready. It is registered behind a two-flop clk
+  // synchronizer whose first stage takes the first edge or, close to an edge, the second, so it keeps its old
+  // level after edges 1 and 2; that is checked where the port would otherwise hold that level (follows = 1).
+  task automatic check_load_enable_edges(input longint write_cycle, input bit level, input bit follows,
+                                         input string name);
+    int first;
+    string word;
+    while (cycle < write_cycle + 8)
+      @(posedge clk);
+    first = -1;
+    for (int k = 6; k >= 1; k--)
+      if (ready_after(write_cycle + k) === level)
+        first = k;
+    word = level ? "high" : "low";
+    $display("%s: LOAD_ENABLE = %0b written %0.2f clk periods after a clk edge, load_ready %s after edge %0d",
+             name, level, write_phase.exists(write_cycle) ? write_phase[write_cycle] : -1.0, word, first);
+    // A write of 0 holds load_ready low from edge 4 on; a write of 1 lets it rise by edge 4, when the port is
+    // otherwise ready
+    if (level == 1'b0 && ready_after(write_cycle + LOAD_ENABLE_EDGES) !== 1'b0)
+      fail($sformatf("%s: load_ready still high at the fourth clk edge after LOAD_ENABLE was written 0", name));
+    if (level == 1'b1 && (first < 0 || first > LOAD_ENABLE_EDGES))
+      fail($sformatf("%s: load_ready still low at the fourth clk edge after LOAD_ENABLE was written 1", name));
+    if (follows)
+      for (int k = 1; k <= 2; k++)
+        if (ready_after(write_cycle + k) !== !level)
+          fail($sformatf("%s: load_ready followed LOAD_ENABLE = %0b at clk edge %0d after the write, ahead of its two-flop synchronizer",
+                         name, level, k));
+  endtask
+
+  // Count the transfers that took place at clk edges from first to last
+  function automatic int transfers_between(input longint first, input longint last);
+    int count;
+    count = 0;
+    foreach (load_log[index])
+      if (load_log[index] >= first && load_log[index] <= last)
+        count++;
+    return count;
+  endfunction
+
+  // Wait for a count of transfers, then go on at a random point of the clk cycle
+  task automatic wait_transfers(input int count);
+    while (load_log.size() < count)
+      @(posedge clk);
+    #($urandom_range(900, 50) * 0.001 * clk_period_ns);
+  endtask
+
+  // Close the port while beats are offered, check that none is taken while it is closed, and open it again
+  // either at the first APB access after (hold_cycles = 0) or after hold_cycles
+  task automatic close_and_open(input int hold_cycles, input bit follows, input string name);
+    longint cleared;
+    longint set_cycle;
+    apb_write(REG_CONTROL, UOP_ENABLE);
+    cleared = control_write_cycle;
+    if (hold_cycles > 0) begin
+      wait_cycles(hold_cycles);
+      if (!load_valid)
+        fail($sformatf("%s: no beat left to offer while the port is closed", name));
+    end
+    apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+    set_cycle = control_write_cycle;
+    check_load_enable_edges(cleared, 1'b0, follows, name);
+    check_load_enable_edges(set_cycle, 1'b1, follows, name);
+    if (transfers_between(cleared + LOAD_ENABLE_EDGES + 1, set_cycle + 2) != 0)
+      fail($sformatf("%s: a beat was taken while LOAD_ENABLE was 0", name));
+    // Two writes complete at least two pclk periods apart, so a clear followed at once by a set closes the port
+    // for at least 15 cycles
+    if (follows && closed_cycles(cleared, set_cycle + LOAD_ENABLE_EDGES) < 15)
+      fail($sformatf("%s: the port closed for %0d cycles between the write of 0 and the write of 1", name,
+                     closed_cycles(cleared, set_cycle + LOAD_ENABLE_EDGES)));
+    $display("%s: last beat before the port closed at clk edge %0d, port closed %0d cycles", name,
+             last_transfer_before(cleared + LOAD_ENABLE_EDGES + 1) - cleared,
+             set_cycle - cleared);
+  endtask
+
+  // The longest run of cycles with load_ready low after the edges from first to last
+  function automatic int closed_cycles(input longint first, input longint last);
+    int run;
+    int longest;
+    run = 0;
+    longest = 0;
+    for (longint c = first; c <= last; c++) begin
+      run = ready_after(c) === 1'b0 ? run + 1 : 0;
+      if (run > longest)
+        longest = run;
+    end
+    return longest;
+  endfunction
+
+  function automatic longint last_transfer_before(input longint limit);
+    longint last;
+    last = -1;
+    foreach (load_log[index])
+      if (load_log[index] < limit)
+        last = load_log[index];
+    return last;
+  endfunction
+
+  // A pass over the loaded banks and slots, drained and checked against the model
+  task automatic check_pass(input int tile, input int a_bank, input int b_bank, input int a_slot, input int b_slot);
+    wait_loads_sent();
+    uop_queue.push_back(mma(tile, 1, a_bank, b_bank, a_slot, b_slot, random_format(), random_format()));
+    drain_tiles(tile);
+  endtask
+
+  // Offer one beat at the n-th falling edge of clk after the pclk edge of a CONTROL write that clears
+  // LOAD_ENABLE, so that it is taken just before the port closes or waits until the port opens again
+  task automatic beat_at_close(input logic [264:0] beat, input int lead, output longint cleared,
+                               output longint taken);
+    int count_before;
+    count_before = load_log.size();
+    fork
+      apb_write(REG_CONTROL, UOP_ENABLE);
+      begin
+        @(posedge pclk iff (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1));
+        repeat (lead + 1)
+          @(negedge clk);
+        load_queue.push_back(beat);
+      end
+    join
+    cleared = control_write_cycle;
+    wait_cycles(60);
+    taken = load_log.size() > count_before ? load_log[count_before] : -1;
+  endtask
+
+  // With LOAD_ENABLE at 0 and no pass or drain left, every beat taken has completed: STATUS.IDLE reads 1
+  task automatic expect_unit_idle(input string name);
+    logic [31:0] data;
+    wait_cycles(40);
+    repeat (10) @(posedge pclk);
+    apb_read(REG_STATUS, data);
+    if (data[1] !== 1'b1)
+      fail($sformatf("%s: STATUS %h, a beat taken before the port closed has not completed", name, data));
+  endtask
+
+  // LOAD_ENABLE cleared in mid-burst with load_valid held, and set again
+  task automatic test_load_enable();
+    int queued;
+    int lead;
+    longint cleared;
+    longint taken;
+    longint set_cycle;
+    logic [31:0] error;
+    logic [264:0] beat;
+    mma_waits_for_loads = 1;
+    load_log.delete();
+    queued = 0;
+
+    // Scales for the checking passes
+    queue_scales(0, 0, random_scales(122, 132), random_scales(122, 132));
+    queue_scales(1, 0, random_scales(122, 132), random_scales(122, 132));
+    queued += 4;
+    wait_loads_sent();
+
+    // Element beats to banks that no MMA reads: the port is otherwise ready in every cycle
+    for (int variant = 0; variant < 8; variant++) begin
+      queue_element_words(variant % 2, variant % 2);
+      queued += 128;
+      wait_transfers(queued - 128 + 2 + 2 * variant);
+      close_and_open(variant % 2 == 0 ? 0 : 40 + 25 * variant, 1,
+                     $sformatf("load_enable: element burst %0d", variant));
+      check_pass(variant % 2, variant % 2, variant % 2, 0, 0);
+    end
+
+    // Scale beats: each keeps the port closed until it has moved into the scale write buffer
+    for (int variant = 0; variant < 4; variant++) begin
+      for (int slot = 4 * variant; slot < 4 * variant + 4; slot++) begin
+        queue_scales(0, slot, random_scales(118, 136), random_scales(118, 136));
+        queue_scales(1, slot, random_scales(118, 136), random_scales(118, 136));
+      end
+      queued += 16;
+      wait_transfers(queued - 16 + 1 + variant);
+      close_and_open(variant % 2 == 0 ? 0 : 60, 0, $sformatf("load_enable: scale burst %0d", variant));
+      wait_loads_sent();
+      check_pass(variant % 2, 0, 1, 4 * variant + 3, 4 * variant + 3 - variant % 2);
+    end
+
+    // One beat offered at each clk edge around the close: taken before it, it completes; held, it waits
+    for (int variant = 0; variant < 12; variant++) begin
+      lead = variant % 4;
+      case (variant / 4)
+        0: beat = beat_of(a_bank_address(1, 7 + variant), random_word(0));
+        1: beat = beat_of(b_scale_address(2, variant % 2), random_scales(118, 136));
+        default: beat = beat_of(b_bank_address(0, 60 - variant), random_word(0));
+      endcase
+      beat_at_close(beat, lead, cleared, taken);
+      queued++;
+      if (taken >= 0 && taken > cleared + LOAD_ENABLE_EDGES + 1)
+        fail("load_enable: a beat was taken while LOAD_ENABLE was 0");
+
+      // A beat taken before the close has completed while the port is still closed, and a pass that reads its
+      // bank or slot, taken while LOAD_ENABLE is 0, uses it
+      wait_passes_done();
+      expect_unit_idle("load_enable: beat at the close");
+      if (taken >= 0) begin
+        uop_queue.push_back(mma(0, 1, 1, 0, 0, 2, random_format(), random_format()));
+        drain_tiles(0);
+      end
+      if (!load_enable_value)
+        apb_expect(REG_CONTROL, UOP_ENABLE);
+      apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+      set_cycle = control_write_cycle;
+      wait_loads_sent();
+      if (taken < 0)
+        taken = load_log[load_log.size() - 1];
+      $display("load_enable: beat offered %0d clk edges after the close was written, taken at edge %0d after it",
+               lead + 1, taken - cleared);
+    end
+    check_pass(0, 1, 0, 2, 2);
+
+    // An element beat taken and waiting for an earlier MMA completes while LOAD_ENABLE is 0; the beat behind it
+    // waits for LOAD_ENABLE
+    free_offers = 1;
+    start_pass(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+    wait_cycles(30);
+    load_queue.push_back(beat_of(a_bank_address(0, 3), random_word(0)));
+    load_queue.push_back(beat_of(b_bank_address(1, 5), random_word(0)));
+    queued += 2;
+    while (load_log.size() < queued - 1)
+      @(posedge clk);
+    wait_cycles(20);
+    apb_write(REG_CONTROL, UOP_ENABLE);
+    cleared = control_write_cycle;
+    wait_passes_done();
+    wait_cycles(300);
+    if (load_log.size() != queued - 1)
+      fail("load_enable: the beat behind a waiting beat was taken while LOAD_ENABLE was 0");
+    expect_unit_idle("load_enable: beat waiting for an MMA");
+    apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+    set_cycle = control_write_cycle;
+    check_load_enable_edges(set_cycle, 1'b1, 1, "load_enable: beat behind a waiting beat");
+    wait_loads_sent();
+    free_offers = 0;
+    check_pass(1, 0, 1, 0, 0);
+    $display("load_enable: a beat waiting for an MMA was written while LOAD_ENABLE was 0");
+    // An unmapped beat taken just before the port closes is flagged while the port is still closed. A core reset
+    // clears ERROR before each offer, so each flag comes from that beat alone.
+    for (int lead = 0; lead < 4; lead++) begin
+      core_reset_pulse(40.0);
+      wait_core_open();
+      wait_cycles(20);
+      beat_at_close(beat_of(9'h1A0 + 9'(lead), random_word(0)), lead, cleared, taken);
+      queued++;
+      wait_cycles(20);
+      repeat (10) @(posedge pclk);
+      apb_read(REG_ERROR, error);
+      if (taken >= 0 && error[1] !== 1'b1)
+        fail($sformatf("load_enable: unmapped beat taken at clk edge %0d after the close was written, ERROR reads %h while the port is closed",
+                       taken - cleared, error));
+      if (taken < 0 && error[1] !== 1'b0)
+        fail($sformatf("load_enable: unmapped beat still offered, ERROR reads %h", error));
+      apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+      wait_loads_sent();
+      wait_cycles(20);
+      repeat (10) @(posedge pclk);
+      apb_expect(REG_ERROR, 32'h2, 32'h3);
+      if (taken >= 0)
+        $display("load_enable: unmapped beat offered %0d clk edges after the close was written, taken before the port closed, ERROR.BAD_LOAD set",
+                 lead + 1);
+      else
+        $display("load_enable: unmapped beat offered %0d clk edges after the close was written, taken after it opened, ERROR.BAD_LOAD set",
+                 lead + 1);
+    end
+    // Every beat offered was taken exactly once
+    $display("load_enable: %0d beats queued, %0d transfers", queued, load_log.size());
+    if (load_log.size() != queued)
+      fail($sformatf("load_enable: %0d beats queued, %0d transfers", queued, load_log.size()));
+  endtask
+
+  // LOAD_ENABLE and BIST starts
+  task automatic test_load_enable_bist();
+    longint start;
+    longint cleared;
+    longint set_cycle;
+    int count_before;
+    logic [31:0] status;
+    mma_waits_for_loads = 1;
+
+    // Scale beats keep arriving with LOAD_ENABLE at 1: the START is refused, as before ECO 2
+    for (int variant = 0; variant < 2; variant++) begin
+      wait_idle();
+      for (int slot = 0; slot < 16; slot++)
+        queue_scales(variant, slot, random_scales(118, 136), random_scales(118, 136));
+      wait_cycles(10 + 13 * variant);
+      bist_start(start);
+      bist_wait(start, status);
+      check_session_result(status, BIST_DONE | BIST_REFUSED, 14'd0, "load_enable_bist: START with loads arriving");
+      wait_loads_sent();
+      $display("load_enable_bist: START with scale beats arriving and LOAD_ENABLE at 1 refused");
+    end
+    queue_operands(0, 0, 5, 5);
+    check_pass(0, 0, 0, 5, 5);
+
+    // LOAD_ENABLE cleared while the beats arrive, START at the next APB access: the session starts, and the
+    // port stays closed after it until LOAD_ENABLE is set
+    for (int variant = 0; variant < 3; variant++) begin
+      wait_idle();
+      for (int slot = 0; slot < 16; slot++) begin
+        queue_scales(variant % 2, slot, random_scales(118, 136), random_scales(118, 136));
+        load_queue.push_back(beat_of(a_bank_address(1, slot), random_word(0)));
+      end
+      wait_cycles(5 + 11 * variant);
+      #($urandom_range(900, 50) * 0.001 * clk_period_ns);
+      apb_write(REG_CONTROL, UOP_ENABLE);
+      cleared = control_write_cycle;
+      bist_start(start);
+      $display("load_enable_bist: START written %0d clk edges after LOAD_ENABLE = 0", start_write_cycle - cleared);
+      bist_wait(start, status);
+      check_session_result(status, BIST_DONE, 14'd0, "load_enable_bist: START after LOAD_ENABLE cleared in a burst");
+      model.clear_all();
+      count_before = load_log.size();
+      wait_cycles(300);
+      if (!load_valid)
+        fail("load_enable_bist: no beat left to offer after the session");
+      if (load_log.size() != count_before || transfers_between(cleared + LOAD_ENABLE_EDGES + 1, cycle) != 0)
+        fail("load_enable_bist: a beat was taken after LOAD_ENABLE = 0, across the session");
+      apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+      set_cycle = control_write_cycle;
+      check_load_enable_edges(set_cycle, 1'b1, 1, "load_enable_bist: after the session");
+      wait_loads_sent();
+      load_queue.push_back(beat_of(a_scale_address(3, 0), random_scales(122, 132)));
+      load_queue.push_back(beat_of(a_scale_address(3, 1), random_scales(122, 132)));
+      queue_element_words(variant % 2, 1 - variant % 2);
+      check_pass(variant % 2, variant % 2, 1 - variant % 2, 3, 15);
+      $display("load_enable_bist: session ran after LOAD_ENABLE = 0 stopped the loads, variant %0d", variant);
+    end
+
+    // A START with LOAD_ENABLE at 0 on an idle unit runs; the port reopens after it only once LOAD_ENABLE is 1
+    wait_idle();
+    apb_write(REG_CONTROL, UOP_ENABLE);
+    load_queue.push_back(beat_of(b_bank_address(0, 1), random_word(0)));
+    bist_start(start);
+    bist_wait(start, status);
+    check_session_result(status, BIST_DONE, 14'd0, "load_enable_bist: START on an idle unit with LOAD_ENABLE at 0");
+    model.clear_all();
+    wait_cycles(100);
+    if (!load_valid)
+      fail("load_enable_bist: beat taken after a session with LOAD_ENABLE at 0");
+    apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+    set_cycle = control_write_cycle;
+    check_load_enable_edges(set_cycle, 1'b1, 1, "load_enable_bist: after an idle session");
+    wait_loads_sent();
+    zero_readback();
+    $display("load_enable_bist: idle session with LOAD_ENABLE at 0, port opened by the write");
+
+    // LOAD_ENABLE = 0 written at the APB access after START changes nothing in the session, which runs; the port
+    // stays closed after the session until a write of 1
+    wait_idle();
+    bist_start(start);
+    apb_write(REG_CONTROL, UOP_ENABLE);
+    $display("load_enable_bist: LOAD_ENABLE = 0 written %0d clk edges after START", control_write_cycle - start_write_cycle);
+    load_queue.push_back(beat_of(a_bank_address(0, 2), random_word(0)));
+    bist_wait(start, status);
+    check_session_result(status, BIST_DONE, 14'd0, "load_enable_bist: LOAD_ENABLE = 0 written after START");
+    model.clear_all();
+    wait_cycles(200);
+    if (!load_valid)
+      fail("load_enable_bist: beat taken after a session in which LOAD_ENABLE was written 0");
+    apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+    set_cycle = control_write_cycle;
+    check_load_enable_edges(set_cycle, 1'b1, 1, "load_enable_bist: after LOAD_ENABLE = 0 in a session");
+    wait_loads_sent();
+    zero_readback();
+    $display("load_enable_bist: LOAD_ENABLE = 0 written after START, the session ran and the port opened by the write");
+  endtask
+
+  // Each domain's reset alone with LOAD_ENABLE at 0, at the minimum length of 40 ns
+  task automatic test_load_enable_reset();
+    longint cleared;
+    longint set_cycle;
+    longint fall;
+    logic [255:0] probe;
+    mma_waits_for_loads = 1;
+    load_log.delete();
+
+    // APB reset alone: LOAD_ENABLE returns to 1, no beat is taken until presetn rises, and beats are taken again
+    // by the seventh clk edge after it
+    for (int variant = 0; variant < 4; variant++) begin
+      wait_idle();
+      apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+      queue_element_words(variant % 2, variant % 2);
+      wait_transfers(load_log.size() + 3 + variant);
+      apb_write(REG_CONTROL, UOP_ENABLE);
+      cleared = control_write_cycle;
+      wait_cycles(20 + 17 * variant);
+      #($urandom_range(900, 50) * 0.001 * clk_period_ns);
+      fall = cycle;
+      apb_reset_pulse(40.0);
+      wait_cycles(8);
+      // No transfer until presetn rises; transfers may take place again from edge 7 after the rise at the latest,
+      // which can come before the APB domain leaves reset
+      if (transfers_between(cleared + LOAD_ENABLE_EDGES + 1, apb_rise_cycle) != 0)
+        fail("load_enable_reset: a beat was taken with LOAD_ENABLE at 0 before presetn rose");
+      if (transfers_between(apb_rise_cycle + 1, apb_rise_cycle + 7) == 0)
+        fail("load_enable_reset: no beat taken by the seventh clk edge after presetn rose");
+      while (apb_in_reset)
+        @(posedge clk);
+      $display("load_enable_reset: presetn low from %0d to %0d cycles after LOAD_ENABLE = 0, the APB domain in reset from %0d to %0d, first beat taken at %0d",
+               apb_fall_cycle - cleared, apb_rise_cycle - cleared, apb_enter_cycle - cleared, apb_leave_cycle - cleared,
+               load_log[load_log.size() - 1] > apb_rise_cycle ? first_transfer_after(apb_rise_cycle) - cleared : -1);
+      apb_expect(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+      wait_loads_sent();
+      queue_scales(0, 6, random_scales(122, 132), random_scales(122, 132));
+      queue_scales(1, 6, random_scales(122, 132), random_scales(122, 132));
+      check_pass(variant % 2, variant % 2, variant % 2, 6, 6);
+    end
+
+    // Core reset alone: LOAD_ENABLE stays 0 and the port stays closed until a write sets it
+    for (int variant = 0; variant < 3; variant++) begin
+      wait_idle();
+      queue_element_words(variant % 2, 1 - variant % 2);
+      wait_transfers(load_log.size() + 5 + 3 * variant);
+      apb_write(REG_CONTROL, UOP_ENABLE);
+      cleared = control_write_cycle;
+      wait_cycles(10 + 9 * variant);
+      #($urandom_range(900, 50) * 0.001 * clk_period_ns);
+      core_reset_pulse(40.0);
+      wait_core_open();
+      wait_cycles(300);
+      if (!load_valid || transfers_between(cleared + LOAD_ENABLE_EDGES + 1, cycle) != 0)
+        fail("load_enable_reset: a beat was taken after a core reset with LOAD_ENABLE at 0");
+      apb_expect(REG_CONTROL, UOP_ENABLE);
+      apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+      set_cycle = control_write_cycle;
+      check_load_enable_edges(set_cycle, 1'b1, 1, "load_enable_reset: after a core reset");
+      load_queue.delete();
+      recovery_pass(variant % 2);
+      $display("load_enable_reset: core reset with LOAD_ENABLE at 0, port opened by the write, variant %0d", variant);
+    end
+
+    // Core reset alone with LOAD_ENABLE at 1: a beat offered in the first cycle after rst_n rises is taken by the
+    // seventh clk edge after the rise (the core domain leaves reset at the third)
+    for (int variant = 0; variant < 3; variant++) begin
+      int count_before;
+      longint taken;
+      wait_idle();
+      #($urandom_range(900, 50) * 0.001 * clk_period_ns);
+      core_reset_pulse(40.0);
+      count_before = load_log.size();
+      offer_after_reset(probe);
+      wait_core_open();
+      wait_loads_sent();
+      taken = load_log.size() > count_before ? load_log[count_before] : -1;
+      $display("load_enable_reset: core reset with LOAD_ENABLE at 1, beat taken at clk edge %0d after rst_n rose",
+               taken - core_leave_cycle + 3);
+      if (taken < 0 || taken > core_leave_cycle + 4)
+        fail("load_enable_reset: beat not taken by the seventh clk edge after rst_n rose");
+      wait_drains_done();
+      check_probe(variant % 2);
+    end
+  endtask
+
+  function automatic longint first_transfer_after(input longint from);
+    foreach (load_log[index])
+      if (load_log[index] > from)
+        return load_log[index];
+    return -1;
+  endfunction
+
+  // CONTROL reads back both bits, ID reads the ECO 2 revision, unused bits read zero
+  task automatic test_control();
+    logic [31:0] data;
+    logic [31:0] values [8];
+    int mmas_before;
+    int drains_before;
+    values = '{32'h0, 32'h1, 32'h2, 32'h3, 32'hFFFF_FFFC, 32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'h5A5A_A5A6};
+    mma_waits_for_loads = 1;
+
+    apb_expect(REG_ID, ID_VALUE);
+    apb_expect(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+    foreach (values[index]) begin
+      apb_write(REG_CONTROL, values[index]);
+      apb_expect(REG_CONTROL, values[index] & 32'h3);
+    end
+    apb_write(REG_CONTROL, 32'hFFFF_FFFF);
+    apb_expect(REG_CONTROL, 32'h3);
+    apb_expect(REG_ID, ID_VALUE);
+
+    // Unused bits of every register read zero
+    apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFC);
+    apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFC);
+    apb_expect(REG_BIST_CONTROL, 32'h0);
+    apb_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFE0);
+    apb_expect(REG_BIST_RESULT, 32'h0, 32'hFFFF_C000);
+    $display("control: CONTROL reads back both bits, ID %h, unused bits zero", ID_VALUE);
+
+    // LOAD_ENABLE = 0 stops loads and nothing else: an MMA and a DRAIN go on
+    queue_operands(0, 0, 0, 0);
+    wait_loads_sent();
+    apb_write(REG_CONTROL, UOP_ENABLE);
+    wait_cycles(10);
+    load_log.delete();
+    load_queue.push_back(beat_of(a_bank_address(0, 0), random_word(0)));
+    mmas_before = mma_count;
+    drains_before = drain_count;
+    free_offers = 1;
+    uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
+    uop_queue.push_back(drain(0));
+    for (int wait_count = 0; wait_count < 3000 && drain_count != drains_before + 1; wait_count++)
+      @(posedge clk);
+    if (mma_count != mmas_before + 1 || drain_count != drains_before + 1)
+      fail("control: MMA or DRAIN not taken while LOAD_ENABLE was 0");
+    if (load_log.size() != 0 || !load_valid)
+      fail("control: a beat was taken while LOAD_ENABLE was 0");
+    apb_expect(REG_CONTROL, UOP_ENABLE);
+    apb_write(REG_CONTROL, UOP_ENABLE | LOAD_ENABLE);
+    wait_drains_done();
+    free_offers = 0;
+    wait_loads_sent();
+    uop_queue.push_back(mma(1, 1, 0, 0, 0, 0, FORMAT_E5M2, FORMAT_E4M3));
+    drain_tiles(1);
+    $display("control: MMA and DRAIN taken while LOAD_ENABLE was 0, the beat after it was set");
+  endtask
+
   // Tests of the clock crossings, the resets and the clock gates
   `include "mxu_tb_phases.svh"
   `include "mxu_tb_reset_sweep.svh"
@@ -2652,6 +3297,10 @@
       "drain_start": test_drain_start();
       "bist_stream": test_bist_stream();
       "port_reset_sweep": test_port_reset_sweep();
+      "control": test_control();
+      "load_enable": test_load_enable();
+      "load_enable_bist": test_load_enable_bist();
+      "load_enable_reset": test_load_enable_reset();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2752,6 +3401,19 @@
     last_load_may_wait = 0;
     load_checks_quiet_until = 0;
     ready_checks = 0;
+    load_enable_value = 1;
+    load_enable_cleared_cycle = -1;
+    load_enable_set_cycle = 0;
+    control_write_cycle = -1;
+    apb_low_edges = 0;
+    apb_high_edges = 0;
+    apb_in_reset = 0;
+    apb_enter_cycle = -1;
+    apb_leave_cycle = -1;
+    apb_open_cycle = 0;
+    apb_rise_cycle = -1;
+    apb_fall_cycle = -1;
+    core_leave_cycle = -1;
 
     rst_n = 1'b0;
     presetn = 1'b0;
