// Reset sweep tests

  localparam int SWEEP_UOP_ENABLE = 0;
  localparam int SWEEP_LOAD_ENABLE = 1;
  localparam int SWEEP_BIST = 2;
  localparam int SWEEP_STATUS = 3;

  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_APB = 1;
  localparam int SWEEP_BOTH = 2;

  // Reset length, and the bench's bound for an offer held across a reset, which may wait behind a whole DRAIN
  localparam real SWEEP_RESET_NS = 40.0;
  localparam int SWEEP_OFFER_LIMIT = 400;

  // Session end: thirds of clk's period for the START edge, and clk edges swept ahead of the reopening
  localparam int SESSION_PHASES = 3;
  localparam int SESSION_LEAD = 5;

  // Sweep state
  bit sweep_eco2;
  logic [31:0] sweep_control;
  logic [31:0] sweep_control_reset;
  logic [1:0] sweep_errors;
  longint sweep_pclk_edges;
  longint sweep_launch_cycle;
  longint sweep_launch_pclk;
  longint sweep_fall_cycle;
  longint sweep_fall_pclk;
  longint sweep_rise_cycle;
  longint sweep_load_edge;
  longint sweep_uop_edge;
  int sweep_cases [4][3];
  int sweep_passed [4][3];
  int sweep_offset_hits [4][3][2][128];
  int sweep_load_latency_max;
  int sweep_uop_latency_max;
  int sweep_error_latency_max;
  int sweep_aborted;
  int sweep_reported;
  bit sweep_marker_pushed;
  int sweep_session_cases;
  int sweep_session_passed;
  int sweep_session_hits [SESSION_PHASES][128];
  real sweep_session_phase;

  realtime sweep_pclk_rise;
  longint sweep_pclk_cycle [2];

  always @(posedge pclk) begin
    sweep_pclk_edges = sweep_pclk_edges + 1;
    sweep_pclk_rise = $realtime;
    sweep_pclk_cycle[1] = sweep_pclk_cycle[0];
    sweep_pclk_cycle[0] = cycle;
  end

  // bist_done is a pclk copy of DONE, so DONE was set at the pclk edge before the one that raises it
  longint sweep_done_set_cycle;

  always @(posedge bist_done)
    sweep_done_set_cycle = sweep_pclk_cycle[1];

  // First clk edge after which uop_ready or load_ready is high at the pins, once armed
  bit sweep_open_armed;
  longint sweep_open_edge;

  always @(negedge clk)
    if (sweep_open_armed && (uop_ready === 1'b1 || load_ready === 1'b1)) begin
      sweep_open_edge = cycle;
      sweep_open_armed = 0;
    end

  // Edge times of both clocks, for placing the reset pins
  realtime sweep_clk_edge;
  realtime sweep_pclk_edge;

  realtime sweep_clk_fall;

  always @(posedge clk or negedge clk)
    sweep_clk_edge = $realtime;

  always @(negedge clk)
    sweep_clk_fall = $realtime;

  // End of the low phase of clk, that is the next rising edge
  function automatic realtime sweep_next_rise();
    return sweep_clk_fall + clk_period_ns - $floor(clk_period_ns * 500.0) / 1000.0;
  endfunction

  always @(posedge pclk or negedge pclk)
    sweep_pclk_edge = $realtime;

  // Record the edge of every load and micro-op transfer, and the first after a reset
  longint sweep_first_load_edge;
  longint sweep_first_uop_edge;

  always @(posedge clk) begin
    #0.05;
    if (load_fire) begin
      sweep_load_edge = cycle;
      if (sweep_first_load_edge < 0)
        sweep_first_load_edge = cycle;
    end
    if (uop_fire) begin
      sweep_uop_edge = cycle;
      if (sweep_first_uop_edge < 0)
        sweep_first_uop_edge = cycle;
    end
  end

  function automatic string sweep_crossing_name(input int crossing);
    case (crossing)
      SWEEP_UOP_ENABLE: return "CONTROL.UOP_ENABLE";
      SWEEP_LOAD_ENABLE: return "CONTROL.LOAD_ENABLE";
      SWEEP_BIST: return "BIST handshake";
      default: return "status snapshot";
    endcase
  endfunction

  function automatic string sweep_clock_name(input bit on_pclk);
    if (on_pclk)
      return "pclk";
    return "clk";
  endfunction

  function automatic string sweep_port_name(input bit load);
    if (load)
      return "load";
    return "micro-op";
  endfunction

  function automatic string sweep_kind_name(input int kind);
    case (kind)
      SWEEP_CORE: return "rst_n";
      SWEEP_APB: return "presetn";
      default: return "rst_n and presetn";
    endcase
  endfunction

  // Write CONTROL and keep the bench's copy
  task automatic sweep_write_control(input logic [31:0] value);
    apb_write(REG_CONTROL, value);
    sweep_control = value & sweep_control_reset;
  endtask

  // Wait for the launching pclk edge of the APB access now in progress
  task automatic sweep_wait_launch();
    wait (apb_penable === 1'b1);
    forever begin
      #(pclk_half_ns - 0.3);
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
    end
    @(posedge pclk);
    #0.01;
    sweep_launch_cycle = cycle;
    sweep_launch_pclk = sweep_pclk_edges;
  endtask

  // Wait a whole number of clk or pclk cycles after the launch, then go into a low phase of clk
  task automatic sweep_wait_offset(input bit on_pclk, input int offset);
    if (on_pclk) begin
      while (sweep_pclk_edges < sweep_launch_pclk + offset) begin
        @(posedge pclk);
        #0.01;
      end
      if (offset == 0)
        #((sweep_pclk_rise + 2.0 * pclk_half_ns - $realtime) * $urandom_range(60, 10) * 0.01);
      else
        #($urandom_range(70, 10) * 0.01 * pclk_half_ns);
    end else begin
      while (cycle < sweep_launch_cycle + offset) begin
        @(posedge clk);
        #0.01;
      end
    end
    // Start from a falling edge when the low phase has almost passed, so the delay is never negative
    if (clk === 1'b1 || sweep_next_rise() - $realtime < 0.1) begin
      @(negedge clk);
      #0.01;
    end
    #((sweep_next_rise() - $realtime) * $urandom_range(80, 10) * 0.01);
  endtask

  // Keep a pin change 30 ps clear of every clock edge, in a low phase of clk.
  // The pins are driven here rather than through set_core_reset, because the edge times that it reads stay at zero
  // in this simulator, so it always waits 0.5 ns and checks nothing.
  // A fall in a high phase of clk makes the bench forget the drain beats before it retires the beat of the edge
  // ahead of the fall, so the fall is kept in a low phase.
  task automatic sweep_clear_of_edges();
    for (int step = 0; step < 200; step++) begin
      if (clk === 1'b0 && $realtime - sweep_clk_fall >= 0.03 && sweep_next_rise() - $realtime >= 0.04
          && $realtime - sweep_pclk_edge >= 0.03 && $realtime - sweep_pclk_edge <= pclk_half_ns - 0.04)
        return;
      #0.01;
    end
    fail("reset_sweep: no time clear of both clocks' edges for a reset pin");
  endtask

  task automatic sweep_set_pins(input int kind, input logic level);
    sweep_clear_of_edges();
    if (kind != SWEEP_CORE)
      presetn = level;
    if (kind != SWEEP_APB)
      rst_n = level;
  endtask

  // Drop the reset pins of one kind and note where the fall landed
  task automatic sweep_reset_fall(input int kind);
    sweep_set_pins(kind, 1'b0);
    sweep_fall_cycle = cycle;
    sweep_fall_pclk = sweep_pclk_edges;
  endtask

  task automatic sweep_reset_rise(input int kind);
    sweep_set_pins(kind, 1'b1);
    sweep_rise_cycle = cycle;
    sweep_first_load_edge = -1;
    sweep_first_uop_edge = -1;
  endtask

  // Random start state: register values, errors, traffic, a held drain, a session
  task automatic sweep_prepare(input int crossing, input int kind, output bit session, output int kept_tile);
    int tile;
    session = 0;
    kept_tile = -1;
    drain_hold = 0;
    mma_waits_for_loads = 1;

    // Sticky errors
    if ($urandom_range(99) < 35) begin
      uop_queue.push_back({32'($urandom), 28'($urandom), 4'($urandom_range(15, 3))});
      sweep_errors[0] = 1'b1;
    end
    if ($urandom_range(99) < 35) begin
      load_queue.push_back(beat_of($urandom_range(511, 320), random_word(0)));
      sweep_errors[1] = 1'b1;
    end
    wait_loads_sent();
    wait_uops_sent();

    // A tile with known values that no pass writes during the case
    tile = $urandom_range(1);
    if (kind != SWEEP_APB && crossing != SWEEP_BIST && $urandom_range(99) < 12) begin
      queue_operands(0, 0, 0, 0);
      wait_loads_sent();
      uop_queue.push_back(mma(tile, 1, 0, 0, 0, 0, random_format(), random_format()));
      wait_passes_done();
      kept_tile = tile;
    end

    // A session running on an idle unit, cut by the reset well before its end
    if ((crossing == SWEEP_UOP_ENABLE || crossing == SWEEP_LOAD_ENABLE) && kept_tile < 0
        && $urandom_range(99) < 10) begin
      longint start;
      bist_start(start);
      model.clear_all();
      wait_cycles($urandom_range(2300, 100));
      session = 1;
    end

    // Loads, a pass and a drain in flight
    if ($urandom_range(99) < 50)
      repeat ($urandom_range(8, 1))
        load_queue.push_back(beat_of($urandom_range(255), random_word(0)));
    // A held DRAIN keeps its tile from an MMA, so the MMA goes to the other tile
    if (kept_tile < 0)
      tile = $urandom_range(1);
    else
      tile = 1 - kept_tile;
    if (crossing == SWEEP_BIST || $urandom_range(99) < 30) begin
      drain_hold = crossing == SWEEP_BIST || (kept_tile < 0 && $urandom_range(1));
      uop_queue.push_back(drain(tile));
      if (kept_tile < 0)
        tile = 1 - tile;
    end
    if ($urandom_range(99) < 25) begin
      mma_waits_for_loads = 0;
      uop_queue.push_back(mma(tile, $urandom_range(1),
                              $urandom_range(1), $urandom_range(1), $urandom_range(15), $urandom_range(15),
                              random_format(), random_format()));
    end
    if (crossing == SWEEP_BIST)
      wait_uops_sent();
    else
      wait_cycles($urandom_range(20));

    // Enables, other than the one that crosses
    if (crossing != SWEEP_BIST) begin
      logic [31:0] value;
      value = sweep_control;
      if (crossing != SWEEP_UOP_ENABLE && $urandom_range(99) < 25)
        value[0] = !value[0];
      if (sweep_eco2 && crossing != SWEEP_LOAD_ENABLE && $urandom_range(99) < 25)
        value[1] = !value[1];
      if (crossing == SWEEP_UOP_ENABLE && $urandom_range(1))
        value[0] = 1'b0;
      if (crossing == SWEEP_LOAD_ENABLE && $urandom_range(1))
        value[1] = 1'b0;
      if (crossing == SWEEP_STATUS)
        value = sweep_control_reset;
      if (value != sweep_control)
        sweep_write_control(value);
    end
  endtask

  // Read ERROR until it shows the expected flags, and never a flag that is not expected
  task automatic sweep_check_error(input logic [1:0] expected, input string name);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      apb_read(REG_ERROR, data);
      if ((data[1:0] & ~expected) != 2'b00) begin
        fail($sformatf("%s: ERROR reads %h after the reset, expected %h", name, data, expected));
        return;
      end
      if (data[1:0] == expected)
        break;
      if (cycle - start > 2000) begin
        fail($sformatf("%s: ERROR still %h %0d cycles after the reset, expected %h", name, data,
                       cycle - start, expected));
        return;
      end
    end
    if (int'(cycle - start) > sweep_error_latency_max)
      sweep_error_latency_max = int'(cycle - start);
  endtask

  // Wait until an offer is taken, with the port open after the reset
  task automatic sweep_wait_taken(input bit load, input bit record, input string name);
    longint from;
    longint first;
    from = cycle;
    while ((load ? (load_queue.size() != 0 || load_valid) : (uop_queue.size() != 0 || uop_valid))
           && cycle - from < SWEEP_OFFER_LIMIT)
      @(posedge clk);
    first = load ? sweep_first_load_edge : sweep_first_uop_edge;
    if (load ? (load_queue.size() != 0 || load_valid) : (uop_queue.size() != 0 || uop_valid))
      fail($sformatf("%s: %s offered after the reset not taken %0d cycles on (offer %h, ready %b)", name,
                     sweep_port_name(load), SWEEP_OFFER_LIMIT, load ? 64'(load_addr) : uop_data,
                     load ? load_ready : uop_ready));

    // The core domain leaves reset at the third clk edge after rst_n rises, so no port takes a transfer before edge 4
    else if (first >= 0 && first - sweep_rise_cycle < 4)
      fail($sformatf("%s: %s taken at clk edge %0d after rst_n rose, while the core domain was in reset", name,
                     sweep_port_name(load), first - sweep_rise_cycle));
    else if (record && load && int'(sweep_first_load_edge - sweep_rise_cycle) > sweep_load_latency_max)
      sweep_load_latency_max = int'(sweep_first_load_edge - sweep_rise_cycle);
    else if (record && !load && int'(sweep_first_uop_edge - sweep_rise_cycle) > sweep_uop_latency_max)
      sweep_uop_latency_max = int'(sweep_first_uop_edge - sweep_rise_cycle);
  endtask

  // Check that an offer stays untaken while its enable is 0, then enable it
  task automatic sweep_check_held(input bit load, input string name);
    wait_cycles(30);
    if ((load ? sweep_load_edge : sweep_uop_edge) > sweep_rise_cycle)
      fail($sformatf("%s: %s taken after the reset while its enable in CONTROL was 0", name,
                     sweep_port_name(load)));
    sweep_write_control(sweep_control | (load ? 32'h2 : 32'h1));
  endtask

  // One case: launch a transfer of the crossing, reset at the offset, check the outcome
  task automatic sweep_case(input int crossing, input int kind, input bit on_pclk, input int offset,
                            output bit passed);
    int failures_before;
    bit session;
    int kept_tile;
    int offset_seen;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] ignored;
    logic slverr;
    logic [1:0] probe_errors;
    bit held_uop;
    bit held_load;
    string name;
    longint marker_edge;
    longint start;
    logic [31:0] bist_status_before;
    logic [31:0] bist_result_before;

    failures_before = failures + checker_failures;
    sweep_prepare(crossing, kind, session, kept_tile);
    apb_read(REG_BIST_STATUS, bist_status_before);
    apb_read(REG_BIST_RESULT, bist_result_before);
    name = $sformatf("%s, %s, %0d %s cycles", sweep_crossing_name(crossing), sweep_kind_name(kind), offset,
                     sweep_clock_name(on_pclk));
    #($urandom_range(999) * 0.001 * clk_period_ns);

    // Launch the transfer and drop the reset at the offset
    sweep_marker_pushed = 0;
    fork
      begin
        case (crossing)
          SWEEP_UOP_ENABLE: apb_access(1'b1, REG_CONTROL, sweep_control ^ 32'h1, ignored, slverr);
          SWEEP_LOAD_ENABLE: apb_access(1'b1, REG_CONTROL, sweep_control ^ 32'h2, ignored, slverr);
          SWEEP_BIST: apb_access(1'b1, REG_BIST_CONTROL, 32'h1, ignored, slverr);
          default: load_queue.push_back(beat_of($urandom_range(511, 320), random_word(0)));
        endcase
      end
      begin
        if (crossing == SWEEP_STATUS) begin
          // The snapshot runs freely, so the reference is the edge of an error-setting transfer
          forever begin
            @(posedge clk);
            #0.06;
            if (load_queue.size() == 0 && sweep_load_edge == cycle && load_addr >= 9'd320)
              break;
          end
          sweep_launch_cycle = sweep_load_edge;
          sweep_launch_pclk = sweep_pclk_edges;
          sweep_errors[1] = 1'b1;
        end else
          sweep_wait_launch();

        // A load offered once the ports are held marks the end of the session in the core domain
        if (crossing == SWEEP_BIST)
          fork
            begin
              while (cycle < sweep_launch_cycle + 8)
                @(posedge clk);
              if (rst_n) begin
                sweep_first_load_edge = -1;
                sweep_marker_pushed = 1;
                load_queue.push_back(beat_of(a_bank_address(1, $urandom_range(63)), random_word(0)));
              end
            end
          join_none
        sweep_wait_offset(on_pclk, offset);
        sweep_reset_fall(kind);
      end
    join
    marker_edge = sweep_marker_pushed ? sweep_first_load_edge : -1;
    if (crossing == SWEEP_UOP_ENABLE || crossing == SWEEP_LOAD_ENABLE) begin
      if (slverr !== 1'b0)
        fail($sformatf("%s: CONTROL write got pslverr", name));
      sweep_control = (sweep_control ^ (crossing == SWEEP_UOP_ENABLE ? 32'h1 : 32'h2)) & sweep_control_reset;
    end
    if (crossing == SWEEP_BIST && slverr !== 1'b0)
      fail($sformatf("%s: START got pslverr", name));

    // Note which cycle of the span the fall landed in
    offset_seen = on_pclk ? int'(sweep_fall_pclk - sweep_launch_pclk) : int'(sweep_fall_cycle - sweep_launch_cycle);
    if (offset_seen >= 0 && offset_seen < 128)
      sweep_offset_hits[crossing][kind][on_pclk][offset_seen]++;
    if ($test$plusargs("sweep_verbose"))
      $display("reset_sweep: case %s, fall in cycle %0d", name, offset_seen);

    // Forget the offers that had not reached the pins, as a core reset discards them
    if (kind != SWEEP_APB) begin
      uop_queue.delete();
      load_queue.delete();
      sweep_errors = 2'b00;
    end

    // Offers at the fall of presetn alone must wait and must not be lost
    if (kind == SWEEP_APB) begin
      uop_queue.push_back(drain($urandom_range(1)));
      load_queue.push_back(beat_of($urandom_range(511, 320), random_word(0)));
      sweep_errors[1] = 1'b1;
    end

    #(SWEEP_RESET_NS);
    sweep_reset_rise(kind);

    // A DRAIN held from before the reset may be offered again, and must not wait for the bench
    if (kind != SWEEP_APB)
      drain_hold = 0;

    // First access after the reset
    held_uop = 0;
    held_load = 0;
    probe_errors = 2'b00;
    fork
      begin
        if (kind != SWEEP_APB) begin
          // Either an unmapped load and a DRAIN, or an element beat and a bad micro-op
          if ($urandom_range(1) || kept_tile >= 0) begin
            load_queue.push_back(beat_of($urandom_range(511, 320), random_word(0)));
            if (kept_tile >= 0)
              model.tile_known[kept_tile] = 1;
            uop_queue.push_back(drain(kept_tile >= 0 ? kept_tile : $urandom_range(1)));
            probe_errors = 2'b10;
          end else begin
            load_queue.push_back(beat_of(a_bank_address(1, $urandom_range(63)), random_word(0)));
            uop_queue.push_back({32'($urandom), 28'($urandom), 4'($urandom_range(15, 3))});
            probe_errors = 2'b01;
          end
          held_uop = kind == SWEEP_CORE && !sweep_control[0];
          held_load = kind == SWEEP_CORE && sweep_eco2 && !sweep_control[1];
        end
      end
      begin
        if (kind != SWEEP_CORE) begin
          apb_read(REG_CONTROL, data);
          if (data !== sweep_control_reset)
            fail($sformatf("%s: CONTROL reads %h in the first access after presetn, expected %h", name, data,
                           sweep_control_reset));
          sweep_control = sweep_control_reset;
        end
      end
    join

    // Enables kept by a core reset alone hold the offers
    if (kind != SWEEP_APB) begin
      if (held_uop || held_load) begin
        if (held_load)
          sweep_check_held(1, name);
        if (held_uop)
          sweep_check_held(0, name);
      end
      fork
        sweep_wait_taken(1, !held_load && !held_uop, name);
        sweep_wait_taken(0, !held_load && !held_uop, name);
      join
      sweep_errors = probe_errors;
    end

    // Register values that the reset keeps or returns
    apb_expect(REG_CONTROL, sweep_control);
    if (session && kind != SWEEP_APB || crossing == SWEEP_BIST) begin
      bist_wait(sweep_launch_cycle, status, 6000);
      apb_read(REG_BIST_RESULT, data);
      if (kind != SWEEP_CORE) begin
        if (status !== 32'h0 || data !== 32'h0)
          fail($sformatf("%s: BIST_STATUS %h BIST_RESULT %h after presetn, expected zero", name, status, data));
      end else if (status === (BIST_DONE | BIST_ABORTED) && data === 32'h0) begin
        sweep_aborted++;
        if (crossing == SWEEP_BIST && marker_edge >= 0 && marker_edge <= sweep_fall_cycle)
          fail($sformatf("%s: session aborted although the ports reopened at clk edge %0d after START, %0d cycles before rst_n fell",
                         name, marker_edge - sweep_launch_cycle, sweep_fall_cycle - marker_edge));
      end else if (crossing == SWEEP_BIST && status === (BIST_DONE | BIST_REFUSED) && data === 32'h0) begin
        sweep_reported++;
        if (offset_seen <= 1 && !on_pclk)
          fail($sformatf("%s: refusal reported for a session that rst_n cut %0d clk cycles after START", name,
                         offset_seen));
      end else
        fail($sformatf("%s: BIST_STATUS %h BIST_RESULT %h after rst_n", name, status, data));
      repeat (3) @(posedge pclk);
      if (bist_done !== status[1] || bist_fail !== 1'b0)
        fail($sformatf("%s: bist_done %b bist_fail %b, BIST_STATUS %h", name, bist_done, bist_fail, status));
    end

    // With no session, a core reset alone keeps the BIST registers and an APB reset clears them
    if (!session && crossing != SWEEP_BIST) begin
      apb_read(REG_BIST_STATUS, status);
      apb_read(REG_BIST_RESULT, data);
      if (kind == SWEEP_CORE && (status !== bist_status_before || data !== bist_result_before))
        fail($sformatf("%s: BIST_STATUS %h BIST_RESULT %h after rst_n, %h and %h before", name, status, data,
                       bist_status_before, bist_result_before));
      if (kind != SWEEP_CORE && (status !== 32'h0 || data !== 32'h0))
        fail($sformatf("%s: BIST_STATUS %h BIST_RESULT %h after presetn, expected zero", name, status, data));
    end

    // A presetn alone lets the session run to its end without a result
    if (kind == SWEEP_APB && (session || crossing == SWEEP_BIST)) begin
      while (load_queue.size() != 0 || load_valid)
        @(posedge clk);
      apb_expect(REG_BIST_STATUS, 32'h0);
      if (bist_done !== 1'b0)
        fail($sformatf("%s: bist_done set after presetn cut the session", name));
    end

    // Traffic drains, errors and the unit state show through STATUS and ERROR
    drain_hold = 0;
    wait_loads_sent();
    wait_drains_done();
    sweep_check_error(sweep_errors, name);
    if (kind != SWEEP_APB && last_mma_accept_cycle <= sweep_fall_cycle + 3)
      last_mma_accept_cycle = -2000;
    wait_passes_done();
    start = cycle;
    forever begin
      apb_read(REG_STATUS, data);
      if (data[1:0] == 2'b10)
        break;
      if (cycle - start > 2000) begin
        fail($sformatf("%s: STATUS reads %h on an idle unit after the reset", name, data));
        break;
      end
    end
    passed = failures + checker_failures == failures_before;
  endtask

  // Sweep one crossing for one reset kind over the clk and pclk cycles of its span
  task automatic sweep_crossing(input int crossing, input int kind, input int clk_span, input int pclk_span);
    bit passed;
    string missed;
    for (int on_pclk = 0; on_pclk < 2; on_pclk++)
      for (int offset = 0; offset <= (on_pclk ? pclk_span : clk_span); offset++)
        // Repeat a case whose fall slipped into the next cycle, at another phase
        for (int attempt = 0; attempt < 5 && sweep_offset_hits[crossing][kind][on_pclk][offset] == 0; attempt++) begin
          sweep_case(crossing, kind, on_pclk, offset, passed);
          sweep_cases[crossing][kind]++;
          if (passed)
            sweep_passed[crossing][kind]++;
        end

    // Every cycle of the span must have seen a fall
    missed = "";
    for (int on_pclk = 0; on_pclk < 2; on_pclk++)
      for (int offset = 0; offset <= (on_pclk ? pclk_span : clk_span); offset++)
        if (sweep_offset_hits[crossing][kind][on_pclk][offset] == 0)
          missed = {missed, $sformatf(" %0d%s", offset, on_pclk ? "p" : "c")};
    if (missed != "")
      fail($sformatf("reset_sweep: %s, %s: no fall landed in cycles%s", sweep_crossing_name(crossing),
                     sweep_kind_name(kind), missed));
    $display("reset_sweep: %s, %s: clk cycles 0 to %0d, pclk cycles 0 to %0d, %0d cases, %0d passed",
             sweep_crossing_name(crossing), sweep_kind_name(kind), clk_span, pclk_span,
             sweep_cases[crossing][kind], sweep_passed[crossing][kind]);
  endtask

  // Measure a refused handshake from the START edge to the rise of bist_done
  task automatic sweep_measure_handshake(output longint handshake_cycles);
    longint ignored_start;
    logic [31:0] status;
    drain_hold = 1;
    uop_queue.push_back(drain($urandom_range(1)));
    wait_uops_sent();
    done_rise_cycle = -1;
    fork
      bist_start(ignored_start);
      sweep_wait_launch();
    join
    bist_wait(sweep_launch_cycle, status, 6000);
    repeat (3) @(posedge pclk);
    if (status !== (BIST_DONE | BIST_REFUSED) || done_rise_cycle < 0)
      fail($sformatf("reset_sweep: START on a busy unit gives BIST_STATUS %h", status));
    handshake_cycles = done_rise_cycle - sweep_launch_cycle;
    drain_hold = 0;
    wait_drains_done();
  endtask

  task automatic sweep_setup();
    logic [31:0] id;
    apb_read(REG_ID, id);
    sweep_eco2 = id == 32'h4D58_0002;
    if (id !== 32'h4D58_0001 && !sweep_eco2)
      fail($sformatf("reset_sweep: ID reads %h", id));
    sweep_control_reset = sweep_eco2 ? 32'h3 : 32'h1;
    sweep_control = sweep_control_reset;
    sweep_errors = 2'b00;
    sweep_load_edge = -1;
    sweep_uop_edge = -1;
    sweep_first_load_edge = -1;
    sweep_first_uop_edge = -1;
    sweep_load_latency_max = 0;
    sweep_uop_latency_max = 0;
    sweep_error_latency_max = 0;
    sweep_aborted = 0;
    sweep_reported = 0;
    foreach (sweep_cases[crossing, kind]) begin
      sweep_cases[crossing][kind] = 0;
      sweep_passed[crossing][kind] = 0;
    end
    sweep_open_armed = 0;
    sweep_session_cases = 0;
    sweep_session_passed = 0;
    foreach (sweep_session_hits[phase_index, entry])
      sweep_session_hits[phase_index][entry] = 0;
  endtask

  task automatic sweep_summary(input string name);
    int cases;
    int passed;
    cases = sweep_session_cases;
    passed = sweep_session_passed;
    foreach (sweep_cases[crossing, kind]) begin
      cases += sweep_cases[crossing][kind];
      passed += sweep_passed[crossing][kind];
    end
    $display("%s: %0d cases, %0d passed; sessions aborted %0d, reported %0d; offers taken by clk edge %0d (load) and %0d (micro-op) after the rise, ERROR settled within %0d cycles",
             name, cases, passed, sweep_aborted, sweep_reported, sweep_load_latency_max, sweep_uop_latency_max,
             sweep_error_latency_max);
  endtask

  // CONTROL.UOP_ENABLE and, after ECO 2, CONTROL.LOAD_ENABLE
  task automatic test_reset_sweep_control();
    for (int kind = 0; kind < 3; kind++)
      sweep_crossing(SWEEP_UOP_ENABLE, kind, 5, 1);
    if (sweep_eco2)
      for (int kind = 0; kind < 3; kind++)
        sweep_crossing(SWEEP_LOAD_ENABLE, kind, 5, 1);
  endtask

  // BIST request and acknowledge, over a whole refused handshake
  task automatic test_reset_sweep_bist();
    longint handshake_cycles;
    int clk_span;
    sweep_measure_handshake(handshake_cycles);
    clk_span = int'(handshake_cycles) + 1;
    $display("reset_sweep: refused handshake lasts %0d clk cycles from the START edge to bist_done", handshake_cycles);
    for (int kind = 0; kind < 3; kind++)
      sweep_crossing(SWEEP_BIST, kind, clk_span, int'(clk_span * clk_period_ns / (2.0 * pclk_half_ns)) + 1);
    sweep_session_end();
  endtask

  // Wait for the pclk falling edge after which a START completes within 0.1 of the middle of a third of clk's
  // period. This keeps the START edge at least 60 ps from every rising edge of clk, so the request always crosses
  // at the same edge and the count from START to the reopening stays that of the calibration session.
  task automatic sweep_session_align(input int phase_index);
    real offset;
    for (int step = 0; step < 100; step++) begin
      @(negedge pclk);
      offset = phase_at($realtime + 5.0 * pclk_half_ns) - (phase_index + 0.5) / SESSION_PHASES;
      offset = offset - $floor(offset + 0.5);
      if (offset > -0.1 && offset < 0.1)
        return;
    end
    fail($sformatf("reset_sweep: no START edge near phase %0.2f of clk in 100 pclk cycles",
                   (phase_index + 0.5) / SESSION_PHASES));
  endtask

  // Write START on an idle unit and hold a load on the port once the ports are closed.
  // Before ECO 1 the load port raises load_ready only for an offer that it holds, so the held load makes the
  // reopening show at the pins at every level.
  task automatic sweep_session_start(input int phase_index);
    logic [31:0] ignored;
    logic slverr;
    sweep_session_align(phase_index);
    done_rise_cycle = -1;
    sweep_open_armed = 0;
    sweep_open_edge = -1;
    fork
      apb_access(1'b1, REG_BIST_CONTROL, 32'h1, ignored, slverr);
      begin
        sweep_wait_launch();
        sweep_session_phase = phase_at(sweep_pclk_rise);
        while (cycle < sweep_launch_cycle + 8) begin
          @(posedge clk);
          #0.01;
        end
        sweep_open_armed = 1;
        load_queue.push_back(beat_of(a_bank_address(1, $urandom_range(63)), random_word(0)));
      end
    join
    if (slverr !== 1'b0)
      fail($sformatf("reset_sweep: START at phase %0.2f of clk got pslverr on an idle unit", sweep_session_phase));
  endtask

  task automatic sweep_session_wait_done(input string name);
    while (done_rise_cycle < 0 && cycle - sweep_launch_cycle <= BIST_LIMIT_CYCLES)
      @(posedge clk);
    if (done_rise_cycle < 0)
      fail($sformatf("%s: bist_done still low %0d cycles after START", name, cycle - sweep_launch_cycle));
  endtask

  // Run a session without a reset, and measure the reopening and DONE from the pins
  task automatic sweep_session_calibrate(input int phase_index, output int open_offset, output int last_entry);
    logic [31:0] status;
    string name;
    sweep_session_start(phase_index);
    model.clear_all();
    name = $sformatf("reset_sweep: session at phase %0.2f of clk without a reset", sweep_session_phase);
    sweep_session_wait_done(name);
    open_offset = int'(sweep_open_edge - sweep_launch_cycle);
    last_entry = int'(sweep_done_set_cycle - sweep_open_edge);
    if (sweep_open_edge < 0 || open_offset < BIST_MIN_CYCLES)
      fail($sformatf("%s: ports reopened at clk edge %0d after START, before a March could end", name,
                     open_offset));
    if (last_entry < 0 || last_entry > 120) begin
      fail($sformatf("%s: DONE set %0d clk edges after the ports reopened", name, last_entry));
      last_entry = last_entry < 0 ? 0 : 120;
    end
    apb_read(REG_BIST_STATUS, status);
    check_session_result(status, BIST_DONE, 14'd0, name);
    wait_loads_sent();
  endtask

  // One session with rst_n entering the core domain at a clk edge counted from the reopening.
  // The pin falls in the low phase of clk after edge c. The core domain's two-flop reset synchronizer takes it at
  // edges c + 1 and c + 2, and the logic enters reset at edge c + 3. The ports reopen at the edge after which
  // uop_ready or load_ready is first high at the pins, and there the session has ended in the core domain.
  // A reset that enters at that same edge keeps the ports closed, so it counts as entering before the reopening.
  task automatic sweep_session_case(input int phase_index, input int open_offset, input int entry, output bit passed);
    int failures_before;
    int entry_seen;
    int phase_seen;
    longint open_edge;
    longint entry_edge;
    longint rise_pclk;
    bit reopened;
    logic [31:0] status;
    string name;

    failures_before = failures + checker_failures;
    sweep_session_start(phase_index);
    open_edge = sweep_launch_cycle + open_offset;

    // Drop rst_n so that the core domain enters reset at the wanted edge
    repeat (int'(sweep_launch_cycle + open_offset + entry - 8 - cycle))
      @(posedge clk);
    sweep_wait_offset(0, open_offset + entry - 3);
    sweep_reset_fall(SWEEP_CORE);
    entry_edge = sweep_fall_cycle + 3;
    entry_seen = int'(entry_edge - open_edge);
    phase_seen = int'($floor(sweep_session_phase * SESSION_PHASES));
    if (phase_seen >= SESSION_PHASES)
      phase_seen = SESSION_PHASES - 1;
    if (entry_seen + SESSION_LEAD >= 0 && entry_seen + SESSION_LEAD < 128)
      sweep_session_hits[phase_seen][entry_seen + SESSION_LEAD]++;
    name = $sformatf("reset_sweep: session end at phase %0.2f of clk, rst_n entering at clk edge %0d from the reopening",
                     sweep_session_phase, entry_seen);
    if ($test$plusargs("sweep_verbose"))
      $display("%s", name);
    #(SWEEP_RESET_NS);
    sweep_reset_rise(SWEEP_CORE);
    rise_pclk = sweep_pclk_edges;

    // Judge by the pins, and hold the pins to the calibration session's count
    sweep_session_wait_done(name);
    reopened = sweep_open_edge >= 0 && sweep_open_edge < entry_edge;
    if (reopened && sweep_open_edge != open_edge)
      fail($sformatf("%s: ports reopened at clk edge %0d after START, at %0d without a reset", name,
                     sweep_open_edge - sweep_launch_cycle, open_offset));
    if (!reopened && entry_seen > 0)
      fail($sformatf("%s: ports still closed at clk edge %0d after START, reopened at %0d without a reset", name,
                     entry_edge - sweep_launch_cycle, open_offset));

    // Read the status once the APB domain's copy of the reset has passed, so a late abort shows too
    while (sweep_pclk_edges < rise_pclk + 5)
      @(posedge pclk);
    apb_read(REG_BIST_STATUS, status);
    if (reopened) begin
      sweep_reported++;
      check_session_result(status, BIST_DONE, 14'd0, name);
    end else begin
      sweep_aborted++;
      check_session_result(status, BIST_DONE | BIST_ABORTED, 14'd0, name);
    end
    wait_core_open();
    wait_loads_sent();
    passed = failures + checker_failures == failures_before;
  endtask

  // Sessions on an idle unit, cut by rst_n from a few edges before the reopening until DONE is set
  task automatic sweep_session_end();
    int open_offset;
    int last_entry;
    int cases;
    int passed_cases;
    bit passed;
    string missed;
    for (int phase_index = 0; phase_index < SESSION_PHASES; phase_index++) begin
      sweep_session_calibrate(phase_index, open_offset, last_entry);
      $display("reset_sweep: session at phase %0.2f of clk reopens the ports at clk edge %0d after START, DONE set after edge %0d from the reopening",
               sweep_session_phase, open_offset, last_entry);
      if (open_offset < BIST_MIN_CYCLES)
        continue;
      cases = sweep_session_cases;
      passed_cases = sweep_session_passed;

      // Repeat an edge whose fall slipped into the next cycle, or whose START missed its phase
      for (int entry = -SESSION_LEAD; entry <= last_entry; entry++)
        for (int attempt = 0; attempt < 3 && sweep_session_hits[phase_index][entry + SESSION_LEAD] == 0; attempt++) begin
          sweep_session_case(phase_index, open_offset, entry, passed);
          sweep_session_cases++;
          if (passed)
            sweep_session_passed++;
        end

      missed = "";
      for (int entry = -SESSION_LEAD; entry <= last_entry; entry++)
        if (sweep_session_hits[phase_index][entry + SESSION_LEAD] == 0)
          missed = {missed, $sformatf(" %0d", entry)};
      if (missed != "")
        fail($sformatf("reset_sweep: session end, START at phases %0.2f to %0.2f of clk: rst_n entered at no clk edge%s",
                       1.0 * phase_index / SESSION_PHASES, (phase_index + 1.0) / SESSION_PHASES, missed));
      $display("reset_sweep: session end, START at phases %0.2f to %0.2f of clk: rst_n entering at clk edges %0d to %0d from the reopening, %0d cases, %0d passed",
               1.0 * phase_index / SESSION_PHASES, (phase_index + 1.0) / SESSION_PHASES, -SESSION_LEAD, last_entry,
               sweep_session_cases - cases, sweep_session_passed - passed_cases);
    end
  endtask

  // Status snapshot, over two round trips of its toggle
  task automatic test_reset_sweep_status();
    int clk_span;
    clk_span = int'(2.0 * (6.0 * pclk_half_ns + 3.0 * clk_period_ns) / clk_period_ns) + 2;
    for (int kind = 0; kind < 3; kind++)
      sweep_crossing(SWEEP_STATUS, kind, clk_span, int'(clk_span * clk_period_ns / (2.0 * pclk_half_ns)) + 1);
  endtask

  // +sweep_part= picks crossings for a run, all three by default
  task automatic test_reset_sweep();
    string part;
    part = "control,bist,status";
    void'($value$plusargs("sweep_part=%s", part));
    sweep_setup();
    if (contains(part, "control"))
      test_reset_sweep_control();
    if (contains(part, "bist"))
      test_reset_sweep_bist();
    if (contains(part, "status"))
      test_reset_sweep_status();
    sweep_summary($sformatf("reset_sweep (%s)", part));
  endtask
