// Ilorin-MXU top-level testbench
`timescale 1ns / 1ps
module mxu_tb;
  import mxu_model_pkg::*;
  import mxu_stimulus_pkg::*;

  // Clocks and resets
  real  clk_period_ns;
  real  pclk_half_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // Core ports
  logic         uop_valid;
  logic         uop_ready;
  logic [63:0]  uop_data;
  logic         load_valid;
  logic         load_ready;
  logic [8:0]   load_addr;
  logic [255:0] load_data;
  logic         drain_valid;
  logic         drain_ready;
  logic [255:0] drain_data;
  logic         drain_last;

  // APB and test ports
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  int checker_failures;

  mxu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .uop_valid   (uop_valid),
    .uop_ready   (uop_ready),
    .uop_data    (uop_data),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  mxu_port_checker port_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .uop_valid   (uop_valid),
    .uop_ready   (uop_ready),
    .uop_data    (uop_data),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pready  (apb_pready),
    .failures    (checker_failures)
  );

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h010;
  localparam logic [11:0] REG_BIST_STATUS = 12'h014;
  localparam logic [11:0] REG_BIST_RESULT = 12'h018;

  localparam logic [31:0] BIST_BUSY = 32'h01;
  localparam logic [31:0] BIST_DONE = 32'h02;
  localparam logic [31:0] BIST_FAIL = 32'h04;
  localparam logic [31:0] BIST_REFUSED = 32'h08;
  localparam logic [31:0] BIST_ABORTED = 32'h10;

  // A March C- session over the 256-word scale memories takes at least this long
  localparam int BIST_MIN_CYCLES = 2560;
  localparam int BIST_LIMIT_CYCLES = 20000;

  // Bench state
  mxu_unit_model model;
  string test_name;
  int seed;
  int failures;
  longint cycle;
  longint apb_access_cycle;
  realtime last_clk_edge;
  realtime last_pclk_edge;
  longint last_progress_cycle;
  int core_edges_high;

  // Offer queues and port behaviour
  logic [63:0]  uop_queue [$];
  logic [264:0] load_queue [$];
  int uop_gap_percent;
  int load_gap_percent;
  int drain_stall_percent;
  bit drain_hold;
  bit mma_waits_for_loads;

  // Transfers at the coming edge
  bit uop_fire;
  bit load_fire;
  bit drain_fire;
  logic [255:0] drain_sample_data;
  logic drain_sample_last;
  bit edge_discarded;
  bit core_reset_handled;

  // Acceptance records
  longint mma_accept_cycles [$];
  longint last_uop_accept_cycle;
  longint last_load_accept_cycle;
  longint last_mma_accept_cycle;
  int mma_count;
  int drain_count;
  int beats_checked;
  int nan_values;
  int inf_values;
  int zero_values;
  int finite_values;

  // Expected drain beats, oldest first
  logic [255:0] expected_beats [$];
  bit expected_known [$];
  int expected_tiles [$];
  int beat_index;
  longint drain_end_cycle [2];

  // Transfers held back from the model until a BIST outcome is known
  bit model_hold;
  bit held_is_uop [$];
  logic [264:0] held_transfer [$];

  // Failure reporting

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $error("%s", message);
  endfunction

  // Clocks

  // Split the period into halves on the 1 ps grid, so it stays exact
  initial begin
    real high_ns;
    clk_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Start pclk off the clk grid, so the two drift through every phase
  // +pclk_half_ns= sets the half period (5.0 ns by default), so that a pclk period that is no whole multiple of
  // clk's sweeps the phase between the clocks
  initial begin
    pclk_half_ns = 5.0;
    void'($value$plusargs("pclk_half_ns=%f", pclk_half_ns));
    pclk = 1'b0;
    #2.3;
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  always @(clk)
    last_clk_edge = $realtime;

  always @(pclk)
    last_pclk_edge = $realtime;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n)
      core_edges_high = 0;
    else if (core_edges_high < 1000000)
      core_edges_high = core_edges_high + 1;
    edge_discarded = !rst_n || core_edges_high <= 3;
  end

  // Model updates

  task automatic apply_load(input logic [8:0] address, input logic [255:0] data);
    model.load(address, data);
  endtask

  task automatic apply_uop(input logic [63:0] uop);
    int t;
    t = int'(uop[4]);
    if (uop_is_good_mma(uop)) begin
      mma_count++;
      mma_accept_cycles.push_back(cycle);
      last_mma_accept_cycle = cycle;
    end
    if (uop_is_drain(uop)) begin
      foreach (expected_tiles[index])
        if (expected_tiles[index] == t)
          fail($sformatf("DRAIN of tile %0d accepted before the earlier DRAIN of that tile sent its last beat", t));
      if (drain_end_cycle[t] >= cycle)
        fail($sformatf("DRAIN of tile %0d accepted in the cycle of the earlier DRAIN's last beat", t));
      expected_tiles.push_back(t);
      for (int beat = 0; beat < 128; beat++) begin
        expected_beats.push_back(model.drain_beat(t, beat));
        expected_known.push_back(model.tile_known[t]);
      end
    end
    model.micro_op(uop);
  endtask

  task automatic release_held();
    while (held_transfer.size() != 0) begin
      if (held_is_uop.pop_front())
        apply_uop(held_transfer.pop_front()[63:0]);
      else begin
        logic [264:0] item;
        item = held_transfer.pop_front();
        apply_load(item[264:256], item[255:0]);
      end
    end
    model_hold = 0;
  endtask

  // Drain beat check

  task automatic retire_beat(input logic [255:0] data, input logic last);
    logic [255:0] expected;
    bit known;
    int t;
    if (expected_beats.size() == 0) begin
      fail("drain beat with no DRAIN outstanding");
      return;
    end
    expected = expected_beats.pop_front();
    known = expected_known.pop_front();
    t = expected_tiles[0];
    if (known && data !== expected) begin
      for (int p = 0; p < 4; p++)
        for (int half = 0; half < 2; half++)
          if (data[64*p + 32*half +: 32] !== expected[64*p + 32*half +: 32]) begin
            int i;
            int j;
            int h;
            i = beat_index / 16;
            j = (beat_index % 16) / 2;
            h = beat_index % 2;
            fail($sformatf("drain %0d tile %0d beat %0d C[%0d][%0d] is %h, model %h", drain_count, t,
                           beat_index, 4*i + p, 4*j + 2*h + half,
                           data[64*p + 32*half +: 32], expected[64*p + 32*half +: 32]));
            return;
          end
    end
    if (known) begin
      beats_checked++;
      for (int index = 0; index < 8; index++)
        count_value(data[32*index +: 32]);
    end
    if (last !== (beat_index == 127))
      fail($sformatf("drain_last is %0b on beat %0d", last, beat_index));
    beat_index++;
    if (beat_index == 128) begin
      beat_index = 0;
      drain_end_cycle[t] = cycle;
      void'(expected_tiles.pop_front());
      drain_count++;
    end
  endtask

  // Count checked values by class
  function automatic void count_value(input logic [31:0] value);
    if (value[30:23] == 8'hFF && value[22:0] != 0)
      nan_values++;
    else if (value[30:23] == 8'hFF)
      inf_values++;
    else if (value[30:0] == 0)
      zero_values++;
    else
      finite_values++;
  endfunction

  // Port drivers

  function automatic bit uop_offer_pending();
    return uop_valid && !uop_fire;
  endfunction

  function automatic bit load_offer_pending();
    return load_valid && !load_fire;
  endfunction

  // A load and an MMA reading its bank or slot are never offered together,
  // so their order at the ports is always the order the bench intends.
  task automatic drive_load();
    logic [264:0] item;
    if (load_offer_pending())
      return;
    load_valid = 1'b0;
    if (load_queue.size() == 0)
      return;
    if (load_gap_percent > 0 && $urandom_range(99) < load_gap_percent)
      return;
    item = load_queue[0];
    if (uop_offer_pending() && load_feeds_mma(item[264:256], uop_data))
      return;
    void'(load_queue.pop_front());
    load_addr = item[264:256];
    load_data = item[255:0];
    load_valid = 1'b1;
  endtask

  task automatic drive_uop();
    logic [63:0] uop;
    if (uop_offer_pending())
      return;
    uop_valid = 1'b0;
    if (uop_queue.size() == 0)
      return;
    if (uop_gap_percent > 0 && $urandom_range(99) < uop_gap_percent)
      return;
    uop = uop_queue[0];
    if (uop_is_good_mma(uop)) begin
      if (load_valid && load_feeds_mma(load_addr, uop))
        return;
      if (mma_waits_for_loads && (load_valid || load_queue.size() != 0))
        return;
    end
    void'(uop_queue.pop_front());
    uop_data = uop;
    uop_valid = 1'b1;
  endtask

  task automatic drive_drain_ready();
    if (drain_hold)
      drain_ready = 1'b0;
    else if (drain_stall_percent == 0)
      drain_ready = 1'b1;
    else
      drain_ready = $urandom_range(99) >= drain_stall_percent;
  endtask

  // Every core port is driven and sampled at the falling edge of clk, away
  // from the rising edge where the unit and its gated clocks act.
  always @(negedge clk) begin : core_step
    // Forget the unit's state once the reset pin falls
    if (!rst_n && !core_reset_handled) begin
      model.forget_all();
      expected_beats.delete();
      expected_known.delete();
      expected_tiles.delete();
      held_transfer.delete();
      held_is_uop.delete();
      beat_index = 0;
      core_reset_handled = 1;
    end
    if (rst_n)
      core_reset_handled = 0;

    // Retire the transfers of the last edge
    if (uop_fire || load_fire || drain_fire)
      last_progress_cycle = cycle;
    if (!edge_discarded) begin
      if (load_fire) begin
        last_load_accept_cycle = cycle;
        if (model_hold) begin
          held_is_uop.push_back(0);
          held_transfer.push_back({load_addr, load_data});
        end else
          apply_load(load_addr, load_data);
      end
      if (uop_fire) begin
        last_uop_accept_cycle = cycle;
        if (model_hold) begin
          held_is_uop.push_back(1);
          held_transfer.push_back({201'd0, uop_data});
        end else
          apply_uop(uop_data);
      end
      if (drain_fire)
        retire_beat(drain_sample_data, drain_sample_last);
    end

    // Drive the next offers
    drive_load();
    drive_uop();
    drive_drain_ready();

    // Sample the registered outputs for the coming edge
    uop_fire = uop_valid && uop_ready === 1'b1;
    load_fire = load_valid && load_ready === 1'b1;
    drain_fire = drain_valid === 1'b1 && drain_ready;
    drain_sample_data = drain_data;
    drain_sample_last = drain_last;
  end

  // APB accesses

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;

    // Sample just ahead of each rising edge of pclk
    forever begin
      #(pclk_half_ns - 1.0);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_access_cycle = cycle;
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic expect_error = 1'b0);
    logic [31:0] ignored;
    logic slverr;
    apb_access(1'b1, address, data, ignored, slverr);
    if (slverr !== expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input logic expect_error = 1'b0);
    logic slverr;
    apb_access(1'b0, address, 32'd0, data, slverr);
    if (slverr !== expect_error)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, slverr, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_loads_sent();
    while (load_queue.size() != 0 || load_valid)
      @(posedge clk);
  endtask

  task automatic wait_uops_sent();
    while (uop_queue.size() != 0 || uop_valid)
      @(posedge clk);
  endtask

  task automatic wait_drains_done();
    wait_uops_sent();
    while (expected_tiles.size() != 0)
      @(posedge clk);
  endtask

  // Wait until every accepted pass has written its last value
  task automatic wait_passes_done();
    wait_uops_sent();
    while (cycle < last_mma_accept_cycle + 1100)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    wait_loads_sent();
    wait_drains_done();
    wait_passes_done();
  endtask

  // Operand generation

  function automatic logic [255:0] random_word(input int special_percent);
    return mxu_stimulus::random_word(special_percent);
  endfunction


  function automatic logic [255:0] random_scales(input int low, input int high);
    return mxu_stimulus::random_scales(low, high);
  endfunction

  function automatic logic [264:0] beat_of(input int address, input logic [255:0] data);
    return {9'(address), data};
  endfunction

  function automatic int a_bank_address(input int bank, input int word);
    return 64*bank + word;
  endfunction

  function automatic int b_bank_address(input int bank, input int word);
    return 128 + 64*bank + word;
  endfunction

  function automatic int a_scale_address(input int slot, input int block);
    return 256 + 2*slot + block;
  endfunction

  function automatic int b_scale_address(input int slot, input int block);
    return 288 + 2*slot + block;
  endfunction

  // Queue a fresh A bank, B bank and both scale slots, in shuffled order
  task automatic queue_operands(input int a_bank, input int b_bank, input int a_slot,
                                input int b_slot, input int special_percent = 0,
                                input int scale_low = 122, input int scale_high = 132,
                                input int skip_address = -1);
    logic [264:0] beats [$];
    logic [264:0] swap;
    int other;
    for (int word = 0; word < 64; word++) begin
      beats.push_back(beat_of(a_bank_address(a_bank, word), random_word(special_percent)));
      beats.push_back(beat_of(b_bank_address(b_bank, word), random_word(special_percent)));
    end
    for (int block = 0; block < 2; block++) begin
      beats.push_back(beat_of(a_scale_address(a_slot, block), random_scales(scale_low, scale_high)));
      beats.push_back(beat_of(b_scale_address(b_slot, block), random_scales(scale_low, scale_high)));
    end
    for (int index = beats.size() - 1; index > 0; index--) begin
      other = $urandom_range(index);
      swap = beats[index];
      beats[index] = beats[other];
      beats[other] = swap;
    end
    foreach (beats[index])
      if (int'(beats[index][264:256]) != skip_address)
        load_queue.push_back(beats[index]);
  endtask

  task automatic queue_scales(input int side, input int slot, input logic [255:0] block0,
                              input logic [255:0] block1, input bit block1_first = 0);
    int address0;
    int address1;
    address0 = side == 0 ? a_scale_address(slot, 0) : b_scale_address(slot, 0);
    address1 = address0 + 1;
    if (block1_first) begin
      load_queue.push_back(beat_of(address1, block1));
      load_queue.push_back(beat_of(address0, block0));
    end else begin
      load_queue.push_back(beat_of(address0, block0));
      load_queue.push_back(beat_of(address1, block1));
    end
  endtask

  // Micro-ops, with their ignored bits randomized

  function automatic logic [63:0] mma(input int tile, input bit zero, input int a_bank,
                                      input int b_bank, input int a_slot, input int b_slot,
                                      input logic [1:0] a_format, input logic [1:0] b_format);
    logic [63:0] uop;
    uop = mma_uop(tile, zero, a_bank, b_bank, a_slot, b_slot, a_format, b_format);
    uop[63:20] = {12'($urandom), 32'($urandom)};
    return uop;
  endfunction

  function automatic logic [63:0] drain(input int tile);
    logic [63:0] uop;
    uop = drain_uop(tile);
    uop[63:5] = {27'($urandom), 32'($urandom)};
    return uop;
  endfunction

  function automatic logic [1:0] random_format();
    return 2'($urandom_range(2));
  endfunction

  // Resets

  // Keep reset pin changes 30 ps clear of every clock edge, so the bench and
  // the synchronizers count the same edges
  task automatic clear_of_edges();
    for (int step = 0; step < 10; step++) begin
      if ($realtime - last_clk_edge >= 0.03 && $realtime - last_clk_edge <= clk_period_ns / 2.0 - 0.04
          && $realtime - last_pclk_edge >= 0.03 && $realtime - last_pclk_edge <= pclk_half_ns - 0.04)
        break;
      #0.05;
    end
  endtask

  task automatic set_core_reset(input logic level);
    clear_of_edges();
    rst_n = level;
  endtask

  task automatic set_apb_reset(input logic level);
    clear_of_edges();
    presetn = level;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    set_core_reset(1'b0);
    #(length_ns);
    set_core_reset(1'b1);
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    set_apb_reset(1'b0);
    #(length_ns);
    set_apb_reset(1'b1);
  endtask

  // Wait for the end of a reset seen at the pins, plus the synchronizer
  task automatic wait_core_open();
    while (!rst_n || core_edges_high <= 4)
      @(posedge clk);
  endtask

  // BIST helpers

  // Mark the completing access phase of every START write and each rise of bist_done
  longint start_write_cycle;
  longint done_rise_cycle;

  always @(posedge pclk)
    if (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 && apb_paddr == REG_BIST_CONTROL
        && apb_pwdata[0])
      start_write_cycle = cycle;

  always @(posedge bist_done)
    done_rise_cycle = cycle;

  task automatic bist_start(output longint start_cycle);
    apb_write(REG_BIST_CONTROL, 32'h1);
    start_cycle = apb_access_cycle;
  endtask

  // Poll BIST_STATUS until BUSY falls and return the final status
  task automatic bist_wait(input longint start_cycle, output logic [31:0] status,
                           input int limit_cycles = BIST_LIMIT_CYCLES + 2000);
    logic [31:0] data;
    forever begin
      apb_read(REG_BIST_STATUS, data);
      if (!data[0])
        break;
      if (cycle - start_cycle > limit_cycles) begin
        fail($sformatf("BIST still busy %0d cycles after START", cycle - start_cycle));
        break;
      end
      repeat (20) @(posedge pclk);
    end
    status = data;

    // A session that reports a result has run March C- over 256 words at least
    if (status[1] && !status[3] && !status[4] && cycle - start_cycle < BIST_MIN_CYCLES)
      fail($sformatf("BIST result reported %0d cycles after START, too soon for a session",
                     cycle - start_cycle));
  endtask

  // Recovery after a reset: fresh operands, a pass from zero, a checked drain
  task automatic recovery_pass(input int tile);
    queue_operands(0, 0, 0, 0);
    wait_loads_sent();
    uop_queue.push_back(mma(tile, 1, 0, 0, 0, 0, random_format(), random_format()));
    uop_queue.push_back(drain(tile));
    wait_drains_done();
  endtask

  // String search for the fault plusarg
  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len())
      return 0;
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic logic [13:0] expected_fault_bits(input string fault);
    string names [14];
    logic [13:0] bits;
    names = '{"dut.u_bank_a0", "dut.u_bank_a1", "dut.u_bank_b0", "dut.u_bank_b1",
              "dut.u_scale_a", "dut.u_scale_b",
              "dut.u_partition_nw.u_accumulator0", "dut.u_partition_nw.u_accumulator1",
              "dut.u_partition_ne.u_accumulator0", "dut.u_partition_ne.u_accumulator1",
              "dut.u_partition_sw.u_accumulator0", "dut.u_partition_sw.u_accumulator1",
              "dut.u_partition_se.u_accumulator0", "dut.u_partition_se.u_accumulator1"};
    bits = '0;
    for (int index = 0; index < 14; index++)
      bits[index] = contains(names[index], fault);
    return bits;
  endfunction

  // Reference model alone, on hand-worked cases and whole passes
  task automatic test_model();
    logic [223:0] cases [0:63];
    logic [31:0] result;
    logic [255:0] word;
    logic [255:0] beat;
    mxu_unit_model check;
    int count;
    int value;
    int top;
    int low;
    int a_exponent [2];
    int b_exponent [2];
    logic [31:0] expected;

    // Hand-worked octets
    for (int index = 0; index < 64; index++)
      cases[index] = '1;
    $readmemh("tests/cases/model_cases.hex", cases);
    count = 0;
    foreach (cases[index]) begin
      if (cases[index] == '1)
        continue;
      result = mxu_unit_model::accumulate_octet(cases[index][63:32], cases[index][217:216],
                                                cases[index][209:208], cases[index][191:128],
                                                cases[index][127:64], cases[index][207:200],
                                                cases[index][199:192]);
      count++;
      if (result !== cases[index][31:0])
        fail($sformatf("model case %0d gives %h, hand-worked %h", index, result, cases[index][31:0]));
    end
    if (count < 30)
      fail($sformatf("only %0d hand-worked cases read", count));
    $display("model: %0d hand-worked octet cases checked", count);

    // Pass of all-ones operands: every value is 64, then 128
    check = new();
    for (int word_index = 0; word_index < 64; word_index++) begin
      check.load(9'(a_bank_address(0, word_index)), {32{8'h38}});
      check.load(9'(b_bank_address(1, word_index)), {32{8'h38}});
    end
    for (int block = 0; block < 2; block++) begin
      check.load(9'(a_scale_address(3, block)), {32{8'h7F}});
      check.load(9'(b_scale_address(4, block)), {32{8'h7F}});
    end
    check.micro_op(mma_uop(1, 1, 0, 1, 3, 4, FORMAT_E4M3, FORMAT_E4M3));
    if (check.tile[1][5][7] !== 32'h4280_0000 || check.tile[1][31][0] !== 32'h4280_0000)
      fail("model pass of ones does not give 64.0");
    check.micro_op(mma_uop(1, 0, 0, 1, 3, 4, FORMAT_E4M3, FORMAT_E4M3));
    if (check.tile[1][0][31] !== 32'h4300_0000 || !check.tile_known[1])
      fail("model accumulating pass does not give 128.0");

    // Element and drain layout: B is the identity in MXINT8 (64 is 1.0), so C = A / 64
    for (int octet = 0; octet < 8; octet++)
      for (int group = 0; group < 8; group++) begin
        for (int r = 0; r < 4; r++)
          for (int k = 0; k < 8; k++) begin
            value = ((4*group + r) * 7 + (8*octet + k) * 3) % 255 - 127;
            word[64*r + 8*k +: 8] = 8'(value);
          end
        check.load(9'(a_bank_address(1, 8*octet + group)), word);
        for (int c = 0; c < 4; c++)
          for (int k = 0; k < 8; k++)
            word[64*c + 8*k +: 8] = (8*octet + k == 4*group + c) ? 8'd64 : 8'd0;
        check.load(9'(b_bank_address(0, 8*octet + group)), word);
      end
    check.micro_op(mma_uop(0, 1, 1, 0, 3, 4, FORMAT_MXINT8, FORMAT_MXINT8));
    for (int b = 0; b < 128; b++) begin
      beat = check.drain_beat(0, b);
      for (int p = 0; p < 4; p++)
        for (int half = 0; half < 2; half++) begin
          int row;
          int column;
          row = 4*(b / 16) + p;
          column = 4*((b % 16) / 2) + 2*(b % 2) + half;
          value = (row * 7 + column * 3) % 255 - 127;
          expected = value == 0 ? 32'd0
                   : mxu_unit_model::to_fp32(value < 0, 128'(value < 0 ? -value : value), -6);
          if (beat[64*p + 32*half +: 32] !== expected)
            fail($sformatf("model layout: beat %0d C[%0d][%0d] is %h, expected %h", b, row, column,
                           beat[64*p + 32*half +: 32], expected));
        end
    end

    // Scale layout: ones times per-row and per-column scales of each K-block
    for (int block = 0; block < 2; block++) begin
      for (int index = 0; index < 32; index++) begin
        beat[8*index +: 8] = 8'(120 + (index * (block + 1)) % 11);
        word[8*index +: 8] = 8'(125 + (index * (3 - block)) % 7);
      end
      check.load(9'(a_scale_address(9, block)), beat);
      check.load(9'(b_scale_address(10, block)), word);
    end
    check.micro_op(mma_uop(1, 1, 0, 1, 9, 10, FORMAT_E4M3, FORMAT_E4M3));
    for (int row = 0; row < 32; row++)
      for (int column = 0; column < 32; column++) begin
        for (int block = 0; block < 2; block++) begin
          a_exponent[block] = 120 + (row * (block + 1)) % 11;
          b_exponent[block] = 125 + (column * (3 - block)) % 7;
        end
        // 32 x 2^(Xa + Xb - 254) from each K-block
        top = a_exponent[0] + b_exponent[0] - 254 + 5;
        low = a_exponent[1] + b_exponent[1] - 254 + 5;
        if (low > top) begin
          value = top;
          top = low;
          low = value;
        end
        if (top == low)
          expected = {1'b0, 8'(top + 1 + 127), 23'd0};
        else
          expected = {1'b0, 8'(top + 127), 23'(1 << (23 - (top - low)))};
        if (check.tile[1][row][column] !== expected)
          fail($sformatf("model scales: C[%0d][%0d] is %h, expected %h", row, column,
                         check.tile[1][row][column], expected));
      end
    $display("model: pass, element, scale and drain layouts checked");
  endtask

  // Sustained workload: fresh operands for every pass, drains alongside
  task automatic test_workload();
    int passes;
    int accepted_before;
    longint offered;
    real mean;
    passes = 18;
    mma_waits_for_loads = 1;
    queue_operands(0, 0, 0, 0);
    wait_loads_sent();
    for (int n = 0; n < passes; n++) begin
      accepted_before = mma_count;
      uop_queue.push_back(mma(n % 2, n < 2 || n % 5 == 0, n % 2, n % 2, n % 16, n % 16,
                              2'(n % 3), 2'((n / 3) % 3)));
      while (mma_count == accepted_before)
        @(posedge clk);
      $display("workload: pass %0d accepted at cycle %0d", n, last_mma_accept_cycle);
      if (n > 0) begin
        offered = cycle;
        uop_queue.push_back(drain((n - 1) % 2));
        wait_uops_sent();
        if (cycle - offered > 8)
          fail($sformatf("DRAIN with a free slot taken %0d cycles after it was offered", cycle - offered));
      end
      if (n + 1 < passes) begin
        queue_operands((n + 1) % 2, (n + 1) % 2, (n + 1) % 16, (n + 1) % 16);
        wait_loads_sent();
      end
    end
    uop_queue.push_back(drain((passes - 1) % 2));
    wait_drains_done();
    mean = real'(mma_accept_cycles[passes - 1] - mma_accept_cycles[0]) / real'(passes - 1);
    $display("FIGURE pass_cycles %0d", int'($ceil(mean)));
    if (mean > 1024.0)
      fail($sformatf("mean interval between MMAs is %0.2f cycles, over 1024", mean));
  endtask

  // Random mixes of micro-ops and loads with back-pressure
  task automatic test_random();
    bit tile_started [2];
    bit any_bad_uop;
    bit any_bad_load;
    int choice;
    int tile;
    int count;
    int address;
    logic [63:0] uop;
    logic [31:0] error;

    uop_gap_percent = 10 + 10 * (seed % 3);
    load_gap_percent = 20;
    drain_stall_percent = 25 + 15 * (seed % 3);
    mma_waits_for_loads = 0;
    any_bad_uop = 0;
    any_bad_load = 0;
    tile_started = '{0, 0};

    // Fill every bank and scale slot
    for (int bank = 0; bank < 2; bank++)
      for (int word = 0; word < 64; word++) begin
        load_queue.push_back(beat_of(a_bank_address(bank, word), random_word(0)));
        load_queue.push_back(beat_of(b_bank_address(bank, word), random_word(0)));
      end
    for (int slot = 0; slot < 16; slot++)
      for (int block = 0; block < 2; block++) begin
        load_queue.push_back(beat_of(a_scale_address(slot, block), random_scales(118, 136)));
        load_queue.push_back(beat_of(b_scale_address(slot, block), random_scales(118, 136)));
      end
    wait_loads_sent();

    while (mma_count < 10) begin
      choice = $urandom_range(99);
      if (choice < 30) begin
        tile = $urandom_range(1);
        uop = mma(tile, !tile_started[tile] || $urandom_range(3) == 0, $urandom_range(1),
                  $urandom_range(1), $urandom_range(15), $urandom_range(15), random_format(),
                  random_format());
        if ($urandom_range(19) == 0) begin
          uop[17:16] = 2'd3;
          any_bad_uop = 1;
        end else
          tile_started[tile] = 1;
        uop_queue.push_back(uop);
      end else if (choice < 50) begin
        uop_queue.push_back(drain($urandom_range(1)));
      end else if (choice < 95) begin
        count = $urandom_range(24, 1);
        for (int index = 0; index < count; index++) begin
          choice = $urandom_range(99);
          if (choice < 80)
            address = $urandom_range(255);
          else if (choice < 98)
            address = $urandom_range(319, 256);
          else begin
            address = $urandom_range(511, 320);
            any_bad_load = 1;
          end
          if (address < 256)
            load_queue.push_back(beat_of(address, random_word(0)));
          else
            load_queue.push_back(beat_of(address, random_scales(118, 136)));
        end
      end else begin
        uop = {32'($urandom), 32'($urandom)};
        uop[3:0] = 4'($urandom_range(15, 3));
        uop_queue.push_back(uop);
        any_bad_uop = 1;
      end
      wait_cycles($urandom_range(200));
      while (uop_queue.size() > 2 || load_queue.size() > 48)
        @(posedge clk);
    end
    uop_queue.push_back(drain(0));
    uop_queue.push_back(drain(1));
    wait_idle();
    $display("random: %0d MMAs, %0d drains", mma_count, drain_count);

    apb_read(REG_ERROR, error);
    if (error[1:0] !== {any_bad_load, any_bad_uop})
      fail($sformatf("ERROR reads %h after a run with bad micro-ops %0b and bad loads %0b", error,
                     any_bad_uop, any_bad_load));
  endtask


  // Special-value operands
  function automatic logic [255:0] special_word(input int kind);
    return mxu_stimulus::special_word(kind);
  endfunction

  function automatic logic [255:0] special_scales(input int extreme_percent);
    return mxu_stimulus::special_scales(extreme_percent);
  endfunction

  task automatic special_pass(input string name, input int tile, input bit zero, input int a_kind,
                              input int b_kind, input logic [1:0] a_format,
                              input logic [1:0] b_format, input int extreme_percent,
                              input bit near_minimum = 0);
    int bank;
    int slot;
    bank = tile;
    slot = 2 + tile;
    for (int word = 0; word < 64; word++) begin
      load_queue.push_back(beat_of(a_bank_address(bank, word), special_word(a_kind)));
      load_queue.push_back(beat_of(b_bank_address(bank, word), special_word(b_kind)));
    end
    for (int block = 0; block < 2; block++) begin
      if (near_minimum) begin
        load_queue.push_back(beat_of(a_scale_address(slot, block), mxu_stimulus::boundary_scales()));
        load_queue.push_back(beat_of(b_scale_address(slot, block), mxu_stimulus::boundary_scales()));
      end else begin
        load_queue.push_back(beat_of(a_scale_address(slot, block), special_scales(extreme_percent)));
        load_queue.push_back(beat_of(b_scale_address(slot, block), special_scales(extreme_percent)));
      end
    end
    wait_loads_sent();
    uop_queue.push_back(mma(tile, zero, bank, bank, slot, slot, a_format, b_format));
    uop_queue.push_back(drain(tile));
    wait_uops_sent();
    $display("special: %s on tile %0d", name, tile);
  endtask

  // One special kind, at most one in each octet of a row or column, from zero on a fresh bank and slot
  task automatic isolated_pass(input string name, input int tile, input int kind,
                               input logic [1:0] a_format, input logic [1:0] b_format);
    int bank;
    int slot;
    int nans_before;
    int infinities_before;
    bank = tile;
    slot = 2 + tile;
    for (int word = 0; word < 64; word++) begin
      load_queue.push_back(beat_of(a_bank_address(bank, word),
                                   mxu_stimulus::isolated_word(kind, 0, a_format, word)));
      load_queue.push_back(beat_of(b_bank_address(bank, word),
                                   mxu_stimulus::isolated_word(kind, 1, b_format, word)));
    end
    for (int block = 0; block < 2; block++) begin
      load_queue.push_back(beat_of(a_scale_address(slot, block), random_scales(118, 136)));
      load_queue.push_back(beat_of(b_scale_address(slot, block), random_scales(118, 136)));
    end
    wait_loads_sent();
    uop_queue.push_back(mma(tile, 1, bank, bank, slot, slot, a_format, b_format));
    uop_queue.push_back(drain(tile));
    nans_before = nan_values;
    infinities_before = inf_values;
    wait_drains_done();

    // Every value is NaN, or an infinity where a nonzero value met the infinity
    if (nan_values - nans_before != (kind < 2 ? 1024 : 512)
        || inf_values - infinities_before != (kind < 2 ? 0 : 512))
      fail($sformatf("%s: %0d NaN and %0d infinite values drained", name, nan_values - nans_before,
                     inf_values - infinities_before));
    $display("special: %s on tile %0d", name, tile);
  endtask

  task automatic test_special();
    mma_waits_for_loads = 1;
    drain_stall_percent = 20;
    special_pass("E4M3 NaN, subnormals, NaN and extreme scales", 0, 1, 1, 0, FORMAT_E4M3, FORMAT_E4M3, 25);
    special_pass("E5M2 infinities, NaN, inf x 0", 1, 1, 5, 5, FORMAT_E5M2, FORMAT_E5M2, 10);
    special_pass("MXINT8 extremes", 0, 1, 2, 2, FORMAT_MXINT8, FORMAT_MXINT8, 10);
    special_pass("alignment 2^30, -2^30 and a tiny product", 1, 1, 3, 4, FORMAT_E5M2, FORMAT_E5M2, 0);
    special_pass("mixed E4M3 x E5M2 subnormals", 0, 1, 1, 1, FORMAT_E4M3, FORMAT_E5M2, 10);
    special_pass("mixed MXINT8 x E4M3, accumulated", 0, 0, 2, 1, FORMAT_MXINT8, FORMAT_E4M3, 10);
    special_pass("mixed E5M2 x MXINT8, accumulated into the alignment tile", 1, 0, 5, 2, FORMAT_E5M2,
                 FORMAT_MXINT8, 30);
    special_pass("accumulated overflow and flush, E5M2", 0, 0, 0, 0, FORMAT_E5M2, FORMAT_E5M2, 40);
    special_pass("results on both sides of 2^-126, E4M3", 1, 1, 1, 0, FORMAT_E4M3, FORMAT_E4M3, 0, 1);
    special_pass("results on both sides of 2^-126, MXINT8 x E5M2", 0, 1, 2, 1, FORMAT_MXINT8,
                 FORMAT_E5M2, 0, 1);
    wait_drains_done();

    // Each special alone in its octet, at every product position of every lane
    isolated_pass("E4M3 NaN in A alone", 1, 0, FORMAT_E4M3, FORMAT_MXINT8);
    isolated_pass("E4M3 NaN in B alone", 0, 1, FORMAT_E5M2, FORMAT_E4M3);
    isolated_pass("E5M2 NaN in A alone", 1, 0, FORMAT_E5M2, FORMAT_E4M3);
    isolated_pass("E5M2 NaN in B alone", 0, 1, FORMAT_MXINT8, FORMAT_E5M2);
    isolated_pass("infinity in B times zero in A", 1, 2, FORMAT_E4M3, FORMAT_E5M2);
    isolated_pass("infinity in A times zero in B", 0, 3, FORMAT_E5M2, FORMAT_MXINT8);
  endtask

  // Ordering cases of the specification, each checked against the model
  task automatic wait_mma_accepted(input int count_before);
    while (mma_count == count_before)
      @(posedge clk);
  endtask

  task automatic test_ordering();
    int mmas_before;
    longint first_accept;
    longint interval;
    longint start;
    logic [255:0] beat_x;
    logic [255:0] beat_y;
    mma_waits_for_loads = 1;

    // Operands in every bank, scale slots 0 and 1
    queue_operands(0, 0, 0, 0);
    queue_operands(1, 1, 1, 1);
    wait_loads_sent();

    // Element loads right before an MMA on that bank, B side last, then A side last.
    // Words go from 63 down to 0, so the last one written is the first one fetched.
    for (int variant = 0; variant < 4; variant++) begin
      for (int word = 63; word >= 0; word--)
        if (variant % 2 == 0)
          load_queue.push_back(beat_of(a_bank_address(1 - variant / 2, word), random_word(0)));
        else
          load_queue.push_back(beat_of(b_bank_address(1 - variant / 2, word), random_word(0)));
      for (int word = 63; word >= 0; word--)
        if (variant % 2 == 0)
          load_queue.push_back(beat_of(b_bank_address(variant / 2, word), random_word(0)));
        else
          load_queue.push_back(beat_of(a_bank_address(variant / 2, word), random_word(0)));
      if (variant % 2 == 0)
        uop_queue.push_back(mma(1, 1, 1 - variant / 2, variant / 2, 1, 1, FORMAT_E5M2, FORMAT_E4M3));
      else
        uop_queue.push_back(mma(1, 1, variant / 2, 1 - variant / 2, 1, 1, FORMAT_E5M2, FORMAT_E4M3));
      uop_queue.push_back(drain(1));
      wait_drains_done();
      $display("ordering: MMA taken %0d cycles after the last load to its %s bank %0d",
               last_mma_accept_cycle - last_load_accept_cycle, variant % 2 == 0 ? "B" : "A",
               variant / 2);
    end

    // Scale loads right before an MMA on that slot, K-block 0 first
    queue_scales(0, 5, random_scales(118, 136), random_scales(118, 136), 0);
    queue_scales(1, 6, random_scales(118, 136), random_scales(118, 136), 0);
    uop_queue.push_back(mma(0, 1, 0, 0, 5, 6, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(drain(0));
    wait_drains_done();
    $display("ordering: scale loads then MMA on an idle unit, K-block 0 first");

    // The same with K-block 1 first and the two sides interleaved
    load_queue.push_back(beat_of(a_scale_address(7, 1), random_scales(118, 136)));
    load_queue.push_back(beat_of(b_scale_address(8, 1), random_scales(118, 136)));
    load_queue.push_back(beat_of(b_scale_address(8, 0), random_scales(118, 136)));
    load_queue.push_back(beat_of(a_scale_address(7, 0), random_scales(118, 136)));
    uop_queue.push_back(mma(1, 1, 1, 1, 7, 8, FORMAT_E5M2, FORMAT_MXINT8));
    uop_queue.push_back(drain(1));
    wait_drains_done();
    $display("ordering: scale loads then MMA on an idle unit, K-block 1 first");

    // Scale loads that end just before the window of a running pass
    for (int variant = 0; variant < 3; variant++) begin
      mmas_before = mma_count;
      uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E5M2));
      wait_mma_accepted(mmas_before);
      start = last_mma_accept_cycle;
      while (cycle < start + 950 + 25 * variant)
        @(posedge clk);
      queue_scales(0, 10 + variant, random_scales(118, 136), random_scales(118, 136), variant == 1);
      queue_scales(1, 13 + variant, random_scales(118, 136), random_scales(118, 136), variant != 1);
      mmas_before = mma_count;
      uop_queue.push_back(mma(1, 1, 1, 1, 10 + variant, 13 + variant, FORMAT_MXINT8, FORMAT_E4M3));
      wait_mma_accepted(mmas_before);
      $display("ordering: scale loads from %0d to %0d cycles into a pass, MMA on that slot taken at %0d",
               950 + 25 * variant, last_load_accept_cycle - start, last_mma_accept_cycle - start);
      uop_queue.push_back(drain(0));
      uop_queue.push_back(drain(1));
      wait_drains_done();
    end

    // Reload of a scale slot that a running pass uses
    mmas_before = mma_count;
    uop_queue.push_back(mma(0, 1, 0, 0, 9, 9, FORMAT_E4M3, FORMAT_E4M3));
    queue_scales(0, 9, random_scales(118, 136), random_scales(118, 136));
    queue_scales(1, 9, random_scales(118, 136), random_scales(118, 136));
    wait_loads_sent();
    wait_mma_accepted(mmas_before);
    queue_scales(0, 9, random_scales(118, 136), random_scales(118, 136), 1);
    queue_scales(1, 9, random_scales(118, 136), random_scales(118, 136));
    wait_loads_sent();
    uop_queue.push_back(mma(1, 1, 1, 1, 9, 9, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(drain(0));
    uop_queue.push_back(drain(1));
    wait_drains_done();
    $display("ordering: scale slot reloaded under a running pass");

    // M1 reads a bank or slot, load L to it waits for M1, M2 reads it and needs L.
    // Variants 4 and 5 leave L alone in the unit, so that no load to another bank holds M2 back.
    for (int variant = 0; variant < 6; variant++) begin
      mmas_before = mma_count;
      uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
      wait_mma_accepted(mmas_before);
      wait_cycles(20);
      case (variant)
        0: load_queue.push_back(beat_of(a_bank_address(0, 0), random_word(0)));
        1: load_queue.push_back(beat_of(a_bank_address(0, 63), random_word(0)));
        2, 4: load_queue.push_back(beat_of(b_bank_address(0, 0), random_word(0)));
        3: load_queue.push_back(beat_of(b_scale_address(0, 0), random_scales(118, 136)));
        default: load_queue.push_back(beat_of(a_bank_address(0, 0), random_word(0)));
      endcase
      if (variant < 4)
        load_queue.push_back(beat_of(b_bank_address(1, 17), random_word(0)));
      while (load_queue.size() != 0)
        @(posedge clk);
      mmas_before = mma_count;
      uop_queue.push_back(mma(1, 1, variant == 4 ? 1 : 0, variant == 2 || variant == 4 ? 0 : 1, 0,
                              variant == 3 ? 0 : 1, FORMAT_E4M3, FORMAT_E4M3));
      wait_mma_accepted(mmas_before);
      $display("ordering: M2 taken %0d cycles after M1, the load it needs taken at %0d",
               last_mma_accept_cycle - mma_accept_cycles[mma_accept_cycles.size() - 2],
               last_load_accept_cycle - mma_accept_cycles[mma_accept_cycles.size() - 2]);
      uop_queue.push_back(drain(0));
      uop_queue.push_back(drain(1));
      wait_drains_done();
    end

    // DRAIN of tile 0 held by back-pressure, then an accumulating MMA on tile 0
    drain_hold = 1;
    uop_queue.push_back(drain(0));
    uop_queue.push_back(mma(0, 0, 1, 1, 1, 1, FORMAT_E4M3, FORMAT_E4M3));
    wait_cycles(400);
    drain_hold = 0;
    uop_queue.push_back(drain(0));
    wait_drains_done();
    $display("ordering: DRAIN then MMA on one tile");

    // DRAIN of a busy tile, then DRAIN of an idle tile
    mmas_before = mma_count;
    uop_queue.push_back(mma(1, 0, 0, 0, 0, 0, FORMAT_MXINT8, FORMAT_MXINT8));
    wait_mma_accepted(mmas_before);
    uop_queue.push_back(drain(1));
    uop_queue.push_back(drain(0));
    wait_drains_done();
    $display("ordering: DRAIN of a busy tile, then of an idle tile");

    // Back-to-back passes, on one tile and then on alternating tiles
    wait_passes_done();
    first_accept = mma_accept_cycles.size();
    uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(mma(0, 0, 1, 1, 1, 1, FORMAT_E5M2, FORMAT_E5M2));
    uop_queue.push_back(mma(0, 0, 0, 1, 0, 1, FORMAT_E4M3, FORMAT_MXINT8));
    uop_queue.push_back(mma(1, 1, 1, 0, 1, 0, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(mma(0, 0, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(mma(1, 0, 1, 1, 1, 1, FORMAT_E4M3, FORMAT_E4M3));
    wait_uops_sent();
    for (int index = first_accept + 1; index < mma_accept_cycles.size(); index++) begin
      interval = mma_accept_cycles[index] - mma_accept_cycles[index - 1];
      $display("ordering: back-to-back MMA %0d taken %0d cycles after the one before",
               index - first_accept, interval);
      if (index > first_accept + 1 && interval != 1024)
        fail($sformatf("back-to-back MMAs taken %0d cycles apart, not 1024", interval));
      if (interval > 1024)
        fail($sformatf("first back-to-back MMA taken %0d cycles after the one before", interval));
    end
    uop_queue.push_back(drain(0));
    uop_queue.push_back(drain(1));
    wait_drains_done();

    // Two DRAINs of one tile send the same values
    uop_queue.push_back(drain(0));
    uop_queue.push_back(drain(0));
    wait_drains_done();

    // Two loads to one address: the later one wins
    beat_x = random_word(0);
    beat_y = random_word(0);
    load_queue.push_back(beat_of(a_bank_address(0, 9), beat_x));
    load_queue.push_back(beat_of(a_bank_address(0, 9), beat_y));
    load_queue.push_back(beat_of(b_scale_address(0, 1), random_scales(118, 136)));
    load_queue.push_back(beat_of(b_scale_address(0, 1), random_scales(118, 136)));
    uop_queue.push_back(mma(1, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(drain(1));
    wait_drains_done();
    $display("ordering: two loads to one address");
  endtask

  // BIST sessions
  task automatic zero_readback();
    // Scales of 1.0 in slot 3, so a nonzero element could not hide below 2^-126
    queue_scales(0, 3, {32{8'h7F}}, {32{8'h7F}});
    queue_scales(1, 3, {32{8'h7F}}, {32{8'h7F}});
    wait_loads_sent();
    uop_queue.push_back(mma(0, 0, 0, 0, 3, 3, FORMAT_E4M3, FORMAT_E5M2));
    uop_queue.push_back(mma(1, 0, 1, 1, 3, 3, FORMAT_MXINT8, FORMAT_E4M3));
    uop_queue.push_back(drain(0));
    uop_queue.push_back(drain(1));
    wait_drains_done();
  endtask

  task automatic check_session_result(input logic [31:0] status, input logic [31:0] expected_status,
                                      input logic [13:0] expected_result, input string name);
    logic [31:0] result;
    if (status !== expected_status)
      fail($sformatf("%s: BIST_STATUS %h, expected %h", name, status, expected_status));
    apb_read(REG_BIST_RESULT, result);
    if (result !== {18'd0, expected_result})
      fail($sformatf("%s: BIST_RESULT %h, expected %h", name, result, expected_result));
    repeat (3) @(posedge pclk);
    if (bist_done !== expected_status[1] || bist_fail !== expected_status[2])
      fail($sformatf("%s: bist_done %b bist_fail %b", name, bist_done, bist_fail));
  endtask

  // Session on an idle unit; traffic offered during it must wait until it ends
  task automatic idle_session(input logic [13:0] expected_result, input bit probe);
    longint start;
    longint start_write;
    longint session_cycles;
    logic [31:0] status;
    logic [31:0] data;
    logic slverr;
    bist_start(start);
    start_write = start_write_cycle;
    done_rise_cycle = -1;
    apb_read(REG_BIST_STATUS, status);
    if (status !== BIST_BUSY)
      fail($sformatf("BIST_STATUS %h right after START, expected BUSY alone", status));

    // A second START while BUSY is ignored; pslverr is not specified for it
    apb_access(1'b1, REG_BIST_CONTROL, 32'h1, data, slverr);
    apb_expect(REG_BIST_STATUS, BIST_BUSY);
    model.clear_all();
    if (probe) begin
      wait_cycles(200);
      load_queue.push_back(beat_of(a_bank_address(0, 0), random_word(0)));
      uop_queue.push_back(drain(0));
    end

    // Count clk edges from the START write's access phase to bist_done rising
    while (done_rise_cycle < 0 && cycle - start_write <= BIST_LIMIT_CYCLES)
      @(posedge clk);
    if (done_rise_cycle < 0)
      fail($sformatf("bist_done still low %0d cycles after the START write", cycle - start_write));
    else begin
      session_cycles = done_rise_cycle - start_write;
      $display("FIGURE bist_cycles %0d", session_cycles);
      if (session_cycles > BIST_LIMIT_CYCLES)
        fail($sformatf("bist_done rose %0d cycles after the START write", session_cycles));
    end
    bist_wait(start, status);
    check_session_result(status, expected_result != 0 ? (BIST_DONE | BIST_FAIL) : BIST_DONE,
                         expected_result, "idle session");
    if (probe) begin
      wait_drains_done();
      wait_loads_sent();
      if (last_load_accept_cycle < start + BIST_MIN_CYCLES || last_uop_accept_cycle < start + BIST_MIN_CYCLES)
        fail("a transfer was taken while the BIST session ran");
    end
  endtask

  task automatic test_bist();
    longint start;
    logic [31:0] status;
    int handshake_offset;
    int mmas_before;
    bit refused;
    mma_waits_for_loads = 1;

    // Session on an idle unit after traffic
    recovery_pass(1);
    idle_session(14'd0, 1);
    zero_readback();
    $display("bist: idle session passed, memories read zero, traffic works after DONE");

    // START during a pass is refused and the pass completes
    queue_operands(1, 1, 2, 2);
    wait_loads_sent();
    uop_queue.push_back(mma(1, 1, 1, 1, 2, 2, FORMAT_E4M3, FORMAT_E5M2));
    wait_uops_sent();
    wait_cycles(100);
    bist_start(start);
    bist_wait(start, status);
    check_session_result(status, BIST_DONE | BIST_REFUSED, 14'd0, "start during a pass");
    uop_queue.push_back(drain(1));
    wait_drains_done();
    $display("bist: START during a pass refused");

    // START during a stalled drain is refused
    drain_hold = 1;
    uop_queue.push_back(drain(1));
    wait_uops_sent();
    wait_cycles(50);
    bist_start(start);
    bist_wait(start, status);
    check_session_result(status, BIST_DONE | BIST_REFUSED, 14'd0, "start during a stalled drain");
    drain_hold = 0;
    wait_drains_done();
    $display("bist: START during a stalled drain refused");

    // A new START clears the refused status
    wait_idle();
    idle_session(14'd0, 0);
    zero_readback();

    // START around a micro-op handshake on an idle unit
    for (int variant = 0; variant < 6; variant++) begin
      wait_idle();
      queue_operands(0, 0, 4, 4);
      wait_loads_sent();
      wait_passes_done();
      model_hold = 1;
      mmas_before = mma_count;
      fork
        bist_start(start);
        begin
          // The write's access edge comes three half periods after this falling edge of pclk
          @(negedge pclk);
          #(3.0 * pclk_half_ns + (1.5 * variant - 6.0) * clk_period_ns);
          uop_queue.push_back(mma(0, 1, 0, 0, 4, 4, FORMAT_E4M3, FORMAT_E4M3));
        end
      join
      bist_wait(start, status);
      refused = status[3];
      if (status[1] !== 1'b1 || status[4] !== 1'b0 || status[2] !== 1'b0)
        fail($sformatf("START near a micro-op: BIST_STATUS %h", status));
      while (last_uop_accept_cycle < start - 40)
        @(posedge clk);
      handshake_offset = int'(last_uop_accept_cycle - start);
      if (refused)
        $display("bist: MMA handshake %0d cycles after START, START refused", handshake_offset);
      else
        $display("bist: MMA handshake %0d cycles after START, session ran first", handshake_offset);
      if (!refused) begin
        if (handshake_offset < BIST_MIN_CYCLES)
          fail("a session ran although an MMA was taken around its START");
        // The session cleared every memory before the MMA
        model.clear_all();
      end
      release_held();
      uop_queue.push_back(drain(0));
      wait_drains_done();
    end
  endtask

  task automatic test_bist_fault();
    string fault;
    logic [13:0] expected;
    if (!$value$plusargs("memory_fault=%s", fault)) begin
      fail("bist_fault needs +memory_fault=NAME");
      return;
    end
    expected = expected_fault_bits(fault);
    if (expected == 0) begin
      fail($sformatf("+memory_fault=%s names no memory", fault));
      return;
    end
    $display("bist: fault in %s, expecting BIST_RESULT %h", fault, expected);
    idle_session(expected, 0);
    $display("bist: fault reported in exactly the expected bit");
  endtask

  // Resets of the core domain
  task automatic mid_traffic(input int tile);
    mma_waits_for_loads = 0;
    queue_operands(tile, tile, tile, tile);
    uop_queue.push_back(mma(tile, 1, tile, tile, tile, tile, random_format(), random_format()));
    uop_queue.push_back(drain(tile));
    uop_queue.push_back(mma(1 - tile, 0, tile, tile, tile, tile, random_format(), random_format()));
    queue_operands(1 - tile, 1 - tile, 1 - tile, 1 - tile);
  endtask

  // Offer a load and a DRAIN in the first cycle after a reset pin rises
  task automatic offer_after_reset(output logic [255:0] probe);
    probe = random_word(0);
    load_queue.push_back(beat_of(a_bank_address(0, 0), probe));
    uop_queue.push_back(drain(1));
  endtask

  // Check that the probe load was taken and written: a pass that uses it
  task automatic check_probe(input int tile);
    queue_operands(0, 0, 0, 0, 0, 122, 132, a_bank_address(0, 0));
    wait_loads_sent();
    uop_queue.push_back(mma(tile, 1, 0, 0, 0, 0, random_format(), random_format()));
    uop_queue.push_back(drain(tile));
    wait_drains_done();
  endtask

  task automatic wait_port_opens(input int limit_cycles, input string name);
    longint start;
    start = cycle;
    load_queue.push_back(beat_of(b_bank_address(1, 40), random_word(0)));
    while ((load_queue.size() != 0 || load_valid) && cycle - start < limit_cycles)
      @(posedge clk);
    if (load_queue.size() != 0 || load_valid)
      fail($sformatf("%s: load port still closed %0d cycles on", name, limit_cycles));
  endtask

  task automatic test_reset_core();
    real lengths [3];
    longint start;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] ignored;
    logic [255:0] probe;
    logic slverr;
    real offset_ns;
    lengths = '{40.0, 57.0, 400.0};

    // rst_n alone in mid-traffic, with offers held across it
    for (int variant = 0; variant < 3; variant++) begin
      drain_stall_percent = 30;
      mid_traffic(variant % 2);
      wait_cycles($urandom_range(1300, 150));
      #($urandom_range(1000) * 0.001 * clk_period_ns);
      $display("reset: rst_n low for %0.0f ns in mid-traffic at cycle %0d", lengths[variant], cycle);
      core_reset_pulse(lengths[variant]);
      wait_core_open();
      wait_idle();
      drain_stall_percent = 0;
      recovery_pass(variant % 2);
    end

    // Fresh offers in the first cycle after rst_n rises
    for (int variant = 0; variant < 2; variant++) begin
      wait_idle();
      #($urandom_range(1000) * 0.001 * clk_period_ns);
      core_reset_pulse(lengths[variant]);
      offer_after_reset(probe);
      wait_drains_done();
      check_probe(variant);
      $display("reset: offers in the first cycle after rst_n rose were taken");
    end

    // rst_n alone in a BIST session aborts it
    wait_idle();
    bist_start(start);
    wait_cycles($urandom_range(1500, 300));
    core_reset_pulse(40.0);
    bist_wait(start, status);
    check_session_result(status, BIST_DONE | BIST_ABORTED, 14'd0, "core reset in a session");
    wait_core_open();
    wait_port_opens(200, "after an aborted session");
    recovery_pass(0);
    $display("reset: rst_n in a session aborted it");

    // rst_n at several phases around the crossing of START
    for (int variant = 0; variant < 6; variant++) begin
      wait_idle();
      offset_ns = -3.0 + 7.5 * variant;
      fork
        apb_access(1'b1, REG_BIST_CONTROL, 32'h1, ignored, slverr);
        begin
          // The write's access edge is three half periods after this falling edge of pclk
          @(negedge pclk);
          #(3.0 * pclk_half_ns + offset_ns);
          core_reset_pulse(variant % 2 == 0 ? 40.0 : 90.0);
        end
      join
      start = cycle;
      if (slverr !== 1'b0)
        fail("START written before the core reset got pslverr");
      bist_wait(start, status);
      check_session_result(status, BIST_DONE | BIST_ABORTED, 14'd0, "core reset near START");
      wait_core_open();
      wait_port_opens(200, "after a core reset near START");
      offer_after_reset(probe);
      wait_drains_done();
      check_probe(variant % 2);
      $display("reset: rst_n %0.1f ns after the START write aborted the session", offset_ns);
    end

    // START while the core domain is in reset gets pslverr
    wait_idle();
    set_core_reset(1'b0);
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(REG_STATUS, data);
      if (data[0])
        break;
    end
    if (!data[0])
      fail("STATUS.CORE_RESET never rose while rst_n was low");
    apb_read(REG_BIST_STATUS, status);
    apb_write(REG_BIST_CONTROL, 32'h1, 1'b1);
    apb_expect(REG_BIST_STATUS, status);
    #100.0;
    set_core_reset(1'b1);
    wait_core_open();
    repeat (6) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h0, 32'h1);
    recovery_pass(1);
    $display("reset: START during a core reset got pslverr");

    // Both resets together, in mid-traffic and in a session, each release order
    for (int variant = 0; variant < 3; variant++) begin
      wait_idle();
      if (variant == 1) begin
        bist_start(start);
        wait_cycles($urandom_range(1500, 300));
      end else begin
        drain_stall_percent = 30;
        mid_traffic(variant % 2);
        wait_cycles($urandom_range(1300, 150));
      end
      fork
        begin
          core_reset_pulse(variant == 1 ? 90.0 : 40.0);
          offer_after_reset(probe);
        end
        apb_reset_pulse(variant == 2 ? 90.0 : 40.0);
      join
      wait_core_open();
      wait_idle();
      drain_stall_percent = 0;
      apb_expect(REG_CONTROL, 32'h1, 32'h1);
      apb_expect(REG_ERROR, 32'h0, 32'h3);
      apb_read(REG_BIST_STATUS, status);
      if (status[0])
        fail("BIST_STATUS.BUSY set after both resets");
      check_probe(variant % 2);
      $display("reset: both resets together, variant %0d", variant);
    end

    // rst_n in a pass spoils only the tile of that pass
    mma_waits_for_loads = 1;
    for (int variant = 0; variant < 3; variant++) begin
      int tile;
      int mmas_before;
      int delay;
      tile = variant % 2;
      wait_idle();
      recovery_pass(1 - tile);
      queue_operands(0, 0, 0, 0);
      wait_loads_sent();
      mmas_before = mma_count;
      uop_queue.push_back(mma(tile, variant == 2, 0, 0, 0, 0, random_format(), random_format()));
      wait_mma_accepted(mmas_before);
      delay = variant == 2 ? $urandom_range(1030, 1010) : $urandom_range(1000, 2);
      wait_cycles(delay);
      #($urandom_range(1000) * 0.001 * clk_period_ns);
      core_reset_pulse(40.0);
      wait_core_open();

      // Restore the tile that no pass was writing, which the model forgot at the reset
      model.tile_known[1 - tile] = 1;
      uop_queue.push_back(drain(1 - tile));
      wait_drains_done();
      $display("reset: rst_n %0d cycles into a pass on tile %0d, tile %0d drained as it was", delay, tile,
               1 - tile);
    end
  endtask

  // Resets of the APB domain
  task automatic test_reset_apb();
    longint start;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] ignored;
    logic slverr;
    real offset_ns;

    // presetn alone in mid-traffic, with an APB read in flight
    for (int variant = 0; variant < 2; variant++) begin
      drain_stall_percent = 30;
      apb_write(REG_CONTROL, 32'h1);
      mid_traffic(variant);
      wait_cycles($urandom_range(900, 100));
      // Start the read once the APB domain is in reset, so it waits for the port
      fork
        apb_reset_pulse(variant == 0 ? 40.0 : 120.0);
        begin
          #(25.0 + 3.0 * variant);
          apb_read(REG_ID, data);
          if (data !== 32'h4D58_0001)
            fail($sformatf("ID read across an APB reset gives %h", data));
        end
      join
      wait_idle();
      drain_stall_percent = 0;
      apb_expect(REG_CONTROL, 32'h1, 32'h1);
      apb_expect(REG_BIST_STATUS, 32'h0);
      apb_expect(REG_BIST_RESULT, 32'h0);
      $display("reset: presetn alone in mid-traffic, traffic checked");
    end

    // presetn alone in a session: the session completes, no result is reported
    wait_idle();
    bist_start(start);
    model.clear_all();
    wait_cycles(200);
    load_queue.push_back(beat_of(a_bank_address(1, 3), random_word(0)));
    wait_cycles($urandom_range(800, 100));
    apb_reset_pulse(40.0);
    wait_loads_sent();
    if (last_load_accept_cycle < start + BIST_MIN_CYCLES)
      fail("load taken while the BIST session ran");
    if (cycle - start > BIST_LIMIT_CYCLES + 200)
      fail("ports reopened too late after a session cut by presetn");
    apb_expect(REG_BIST_STATUS, 32'h0);
    apb_expect(REG_BIST_RESULT, 32'h0);
    repeat (3) @(posedge pclk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail set after a session cut by presetn");
    zero_readback();
    $display("reset: presetn in a session, session completed without a result");

    // START written after presetn while the cut session still runs; the
    // outcome is either a refusal or a session, but BUSY must fall with DONE
    wait_idle();
    bist_start(start);
    model.clear_all();
    wait_cycles($urandom_range(900, 300));
    apb_reset_pulse(40.0);
    repeat (4) @(posedge pclk);
    bist_start(start);
    bist_wait(start, status, 2 * BIST_LIMIT_CYCLES);
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[4] !== 1'b0 || status[2] !== 1'b0)
      fail($sformatf("START after presetn in a session: BIST_STATUS %h", status));
    $display("reset: START after presetn in a session ends with BIST_STATUS %h", status);
    zero_readback();

    // presetn at several phases around the crossing of START
    for (int variant = 0; variant < 5; variant++) begin
      wait_idle();
      offset_ns = -3.0 + 8.0 * variant;
      fork
        apb_access(1'b1, REG_BIST_CONTROL, 32'h1, ignored, slverr);
        begin
          @(negedge pclk);
          #(3.0 * pclk_half_ns + offset_ns);
          apb_reset_pulse(variant % 2 == 0 ? 40.0 : 75.0);
        end
      join
      // Whether the session ran is not known, so the unit's state is forgotten
      model.forget_all();
      repeat (8) @(posedge pclk);
      wait_cycles(100);
      start = cycle;
      wait_port_opens(BIST_LIMIT_CYCLES + 200, "after presetn near START");
      $display("reset: presetn %0.1f ns after the START write, ports open again after %0d cycles",
               offset_ns, cycle - start);
      apb_expect(REG_BIST_STATUS, 32'h0);
      recovery_pass(variant % 2);
    end

    // An APB write in the first cycle after presetn rises is taken once the port opens
    wait_idle();
    set_apb_reset(1'b0);
    #50.0;
    set_apb_reset(1'b1);
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, 32'h0, 32'h1);
    apb_write(REG_CONTROL, 32'h1);
    apb_expect(REG_CONTROL, 32'h1, 32'h1);
    recovery_pass(0);
    $display("reset: APB write in the first cycle after presetn rose was taken");
  endtask

  // APB register map
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] ignored;
    logic slverr;
    logic [11:0] unmapped [5];
    logic [11:0] read_only [5];
    int mmas_before;
    longint enable_cycle;
    unmapped = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_STATUS, REG_ERROR, REG_BIST_STATUS, REG_BIST_RESULT};
    mma_waits_for_loads = 1;

    // Reset values
    apb_expect(REG_ID, 32'h4D58_0001);
    apb_expect(REG_CONTROL, 32'h1, 32'h1);
    apb_expect(REG_STATUS, 32'h2, 32'h3);
    apb_expect(REG_ERROR, 32'h0, 32'h3);
    apb_expect(REG_BIST_CONTROL, 32'h0);
    apb_expect(REG_BIST_STATUS, 32'h0);
    apb_expect(REG_BIST_RESULT, 32'h0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail set after reset");

    // Address bits 1:0 are ignored
    for (int low = 1; low < 4; low++)
      apb_expect(REG_ID | 12'(low), 32'h4D58_0001);

    // Read-only registers keep their values
    foreach (read_only[index])
      apb_access(1'b1, read_only[index], 32'hFFFF_FFFF, ignored, slverr);
    apb_expect(REG_ID, 32'h4D58_0001);
    apb_expect(REG_STATUS, 32'h2, 32'h3);
    apb_expect(REG_ERROR, 32'h0, 32'h3);
    apb_expect(REG_BIST_STATUS, 32'h0);
    apb_expect(REG_BIST_RESULT, 32'h0);

    // Writing START = 0 starts nothing
    apb_write(REG_BIST_CONTROL, 32'h0);
    repeat (10) @(posedge pclk);
    apb_expect(REG_BIST_STATUS, 32'h0);

    // Unmapped addresses return zero with pslverr and write nothing
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("unmapped address %h reads %h", unmapped[index], data));
      apb_write(unmapped[index], 32'h0, 1'b1);
    end
    apb_expect(REG_CONTROL, 32'h1, 32'h1);
    $display("apb: reset values, read-only fields and unmapped addresses checked");

    // CONTROL.UOP_ENABLE = 0 stops micro-ops but not loads
    apb_write(REG_CONTROL, 32'h0);
    wait_cycles(10);
    queue_operands(0, 0, 0, 0);
    wait_loads_sent();
    mmas_before = mma_count;
    uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
    wait_cycles(300);
    if (mma_count != mmas_before || !uop_valid)
      fail("an MMA was taken while CONTROL.UOP_ENABLE was 0");
    apb_write(REG_CONTROL, 32'h1);
    enable_cycle = apb_access_cycle;
    wait_mma_accepted(mmas_before);
    $display("apb: MMA taken %0d cycles after UOP_ENABLE was written back to 1",
             last_mma_accept_cycle - enable_cycle);
    if (last_mma_accept_cycle - enable_cycle > 10)
      fail("UOP_ENABLE took more than 2 synchronizer stages and 4 cycles to reach the micro-op port");
    wait_cycles(100);
    apb_expect(REG_STATUS, 32'h0, 32'h2);
    uop_queue.push_back(drain(0));
    wait_idle();
    repeat (10) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h2, 32'h3);
    $display("apb: UOP_ENABLE and STATUS.IDLE checked");

    // Bad micro-ops are taken, do nothing and set BAD_UOP
    queue_operands(1, 1, 1, 1);
    wait_loads_sent();
    uop_queue.push_back(mma(1, 1, 1, 1, 1, 1, FORMAT_E5M2, FORMAT_E4M3));
    uop_queue.push_back({$urandom, 28'($urandom), 4'd0});
    uop_queue.push_back({$urandom, 28'($urandom), 4'd3});
    uop_queue.push_back({$urandom, 28'($urandom), 4'd15});
    uop_queue.push_back(mma(0, 1, 1, 1, 1, 1, 2'd3, FORMAT_E4M3));
    uop_queue.push_back(mma(1, 1, 0, 0, 0, 0, FORMAT_E4M3, 2'd3));
    wait_uops_sent();
    wait_cycles(20);
    repeat (10) @(posedge pclk);
    apb_expect(REG_ERROR, 32'h1, 32'h3);

    // Bad loads are taken, dropped and set BAD_LOAD
    load_queue.push_back(beat_of(9'h140, {32{8'h55}}));
    load_queue.push_back(beat_of(9'h15F, {32{8'h55}}));
    load_queue.push_back(beat_of(9'h1C0, {32{8'h55}}));
    load_queue.push_back(beat_of(9'h1FF, {32{8'h55}}));
    wait_loads_sent();
    wait_cycles(20);
    repeat (10) @(posedge pclk);
    apb_expect(REG_ERROR, 32'h3, 32'h3);
    uop_queue.push_back(drain(0));
    uop_queue.push_back(drain(1));
    uop_queue.push_back(mma(0, 1, 1, 1, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(mma(1, 1, 0, 0, 1, 1, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(drain(0));
    uop_queue.push_back(drain(1));
    wait_idle();
    $display("apb: BAD_UOP and BAD_LOAD set, banks and tiles unchanged");

    // A core reset clears ERROR and leaves CONTROL
    apb_write(REG_CONTROL, 32'h0);
    core_reset_pulse(40.0);
    wait_core_open();
    repeat (6) @(posedge pclk);
    apb_expect(REG_ERROR, 32'h0, 32'h3);
    apb_expect(REG_CONTROL, 32'h0, 32'h1);
    apb_write(REG_CONTROL, 32'h1);
    recovery_pass(0);
    $display("apb: core reset cleared ERROR and kept CONTROL");
  endtask

  // Tests of the clock crossings, the resets and the clock gates
  `include "mxu_tb_phases.svh"
  `include "mxu_tb_reset_sweep.svh"
  `include "mxu_tb_mutants.svh"
  `include "mxu_tb_spine.svh"

  // Test selection
  task automatic run_test(input string name);
    case (name)
      "model": ;
      "workload": test_workload();
      "random": test_random();
      "special": test_special();
      "ordering": test_ordering();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "phases": test_phases();
      "reset_sweep": test_reset_sweep();
      "gates": test_gates();
      "spine": test_spine();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Reset both domains between tests
  task automatic restart_unit();
    wait_idle();
    uop_gap_percent = 0;
    load_gap_percent = 0;
    drain_stall_percent = 0;
    drain_hold = 0;
    mma_waits_for_loads = 1;
    set_apb_reset(1'b0);
    set_core_reset(1'b0);
    #60.0;
    set_apb_reset(1'b1);
    set_core_reset(1'b1);
    wait_core_open();
    repeat (4) @(posedge pclk);
  endtask

  // Split a comma-separated list
  task automatic run_list(input string list);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (first > 0) begin
          wait_idle();
          restart_unit();
        end
        $display("running test %s", list.substr(first, index - 1));
        run_test(list.substr(first, index - 1));
        first = index + 1;
      end
  endtask

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("timeout_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    $finish;
  end

  always @(posedge clk) begin
    if ((uop_valid || load_valid || expected_tiles.size() != 0) && rst_n
        && cycle - last_progress_cycle > BIST_LIMIT_CYCLES + 5000) begin
      fail("watchdog: no transfer for too long while offers or drains are outstanding");
      $finish;
    end
  end

  // Main sequence
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();

    failures = 0;
    cycle = 0;
    last_progress_cycle = 0;
    core_edges_high = 0;
    edge_discarded = 1;
    core_reset_handled = 0;
    uop_gap_percent = 0;
    load_gap_percent = 0;
    drain_stall_percent = 0;
    drain_hold = 0;
    mma_waits_for_loads = 1;
    uop_fire = 0;
    load_fire = 0;
    drain_fire = 0;
    mma_count = 0;
    drain_count = 0;
    beats_checked = 0;
    nan_values = 0;
    inf_values = 0;
    zero_values = 0;
    finite_values = 0;
    beat_index = 0;
    drain_end_cycle[0] = -1;
    drain_end_cycle[1] = -1;
    last_mma_accept_cycle = -2000;
    model_hold = 0;

    rst_n = 1'b0;
    presetn = 1'b0;
    uop_valid = 1'b0;
    uop_data = '0;
    load_valid = 1'b0;
    load_addr = '0;
    load_data = '0;
    drain_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    $display("test %s, seed %0d, clk period %0.3f ns, pclk period %0.3f ns", test_name, seed, clk_period_ns,
             2.0 * pclk_half_ns);
    #60.0;
    set_apb_reset(1'b1);
    set_core_reset(1'b1);
    wait_core_open();
    repeat (4) @(posedge pclk);

    // Check the model itself before every test
    test_model();

    // Run the listed tests
    run_list(test_name);

    wait_idle();
    repeat (10) @(posedge clk);
    $display("%0d MMAs, %0d drains, %0d beats checked against the model, %0d cycles", mma_count,
             drain_count, beats_checked, cycle);
    $display("values checked: %0d finite, %0d zero, %0d infinite, %0d NaN", finite_values,
             zero_values, inf_values, nan_values);
    report_phases();
    if (failures == 0 && checker_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
