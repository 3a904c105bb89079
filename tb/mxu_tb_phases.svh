// Clock phase tests

  // Crossings and phase bins
  localparam int PHASE_BINS = 20;
  localparam int PHASE_CROSSINGS = 6;
  localparam int PHASE_UOP_ENABLE = 0;
  localparam int PHASE_LOAD_ENABLE = 1;
  localparam int PHASE_APB_WRITE = 2;
  localparam int PHASE_BIST_START = 3;
  localparam int PHASE_BIST_DONE = 4;
  localparam int PHASE_STATUS = 5;

  // A write of CONTROL counts from the pclk edge that completes it. Edge numbers follow the table of
  // "Load enable (ECO 2)", whose bounds include the extra edge that the first synchronizer stage may take.
  localparam int PHASE_CLOSE_EDGES = 5;
  localparam int PHASE_OPEN_EDGES = 5;

  bit [PHASE_BINS-1:0] phase_met [PHASE_CROSSINGS];
  int phase_events [PHASE_CROSSINGS];
  realtime phase_clk_rise;
  int phase_revision;
  logic [1:0] phase_control;
  bit phase_bist_busy;
  bit phase_feeding;
  realtime phase_start_time;
  realtime phase_done_time;

  // Transfers after the last change of each CONTROL bit, by clk edge after the write
  realtime phase_write_time [2];
  real phase_write_offset [2];
  bit phase_write_value [2];
  int phase_edges [2];
  int phase_first_transfer [2];
  int phase_last_transfer [2];

  function automatic string phase_crossing_name(input int crossing);
    case (crossing)
      PHASE_UOP_ENABLE: return "uop_enable";
      PHASE_LOAD_ENABLE: return "load_enable";
      PHASE_APB_WRITE: return "apb_write";
      PHASE_BIST_START: return "bist_start";
      PHASE_BIST_DONE: return "bist_done";
      default: return "status";
    endcase
  endfunction

  // Measure a time as the fraction of clk's period since its last rising edge
  function automatic real phase_at(input realtime moment);
    real offset;
    offset = moment - phase_clk_rise;
    offset = offset - clk_period_ns * $floor(offset / clk_period_ns + 1.0e-6);
    if (offset < 0.0)
      offset = 0.0;
    return offset / clk_period_ns;
  endfunction

  function automatic int phase_bin(input real phase);
    int bin;
    bin = int'($floor(phase * PHASE_BINS + 1.0e-6));
    return bin < 0 ? 0 : bin >= PHASE_BINS ? PHASE_BINS - 1 : bin;
  endfunction

  function automatic void phase_mark(input int crossing, input realtime moment);
    phase_met[crossing][phase_bin(phase_at(moment))] = 1'b1;
    phase_events[crossing]++;
  endfunction

  function automatic int phase_bins_met(input int crossing);
    int count;
    count = 0;
    for (int bin = 0; bin < PHASE_BINS; bin++)
      count += phase_met[crossing][bin];
    return count;
  endfunction

  initial begin
    foreach (phase_met[crossing]) begin
      phase_met[crossing] = '0;
      phase_events[crossing] = 0;
    end
    phase_clk_rise = 0.0;
    phase_revision = 1;
    phase_control = 2'b11;
    phase_bist_busy = 0;
    phase_feeding = 0;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      phase_write_time[bit_index] = -1.0;
      phase_write_value[bit_index] = 1;
      phase_edges[bit_index] = 0;
      phase_first_transfer[bit_index] = -1;
      phase_last_transfer[bit_index] = -1;
    end
  end

  // Follow the APB port at every pclk edge
  always @(posedge pclk) begin : phase_apb_monitor
    if (!presetn) begin
      phase_control = 2'b11;
      phase_bist_busy = 0;
    end

    // Mark completed writes at the pclk edge of their access phase
    if (apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1) begin
      phase_mark(PHASE_APB_WRITE, $realtime);
      if (apb_pslverr === 1'b0 && apb_paddr[11:2] == REG_CONTROL[11:2])
        for (int bit_index = 0; bit_index < 2; bit_index++)
          if (apb_pwdata[bit_index] != phase_control[bit_index]) begin
            phase_mark(bit_index == 0 ? PHASE_UOP_ENABLE : PHASE_LOAD_ENABLE, $realtime);
            phase_control[bit_index] = apb_pwdata[bit_index];
            phase_write_time[bit_index] = $realtime;
            phase_write_offset[bit_index] = phase_at($realtime);
            phase_write_value[bit_index] = apb_pwdata[bit_index];
            phase_edges[bit_index] = 0;
            phase_first_transfer[bit_index] = -1;
            phase_last_transfer[bit_index] = -1;
          end
      if (apb_pslverr === 1'b0 && apb_paddr[11:2] == REG_BIST_CONTROL[11:2] && apb_pwdata[0]
          && !phase_bist_busy) begin
        phase_mark(PHASE_BIST_START, $realtime);
        phase_start_time = $realtime;
        phase_bist_busy = 1;
      end
    end

    // Mark STATUS reads at the setup phase's edge, where the register takes the crossing's output
    if (apb_psel && !apb_penable && !apb_pwrite && apb_paddr[11:2] == REG_STATUS[11:2])
      phase_mark(PHASE_STATUS, $realtime);

    // Take the revision from ID reads
    if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && apb_paddr[11:2] == REG_ID[11:2]
        && apb_prdata[31:8] == 24'h4D5800)
      phase_revision = int'(apb_prdata[7:0]);
  end

  // bist_done leaves a pclk flop, so the edge that launches it is the present one
  always @(posedge bist_done) begin : phase_done_monitor
    phase_mark(PHASE_BIST_DONE, $realtime);
    phase_done_time = $realtime;
    phase_bist_busy = 0;
  end

  // Count clk edges after each CONTROL change and the transfers at them
  always @(posedge clk) begin : phase_clk_monitor
    bit fire [2];
    phase_clk_rise = $realtime;
    fire[0] = uop_valid && uop_ready === 1'b1;
    fire[1] = load_valid && load_ready === 1'b1;
    for (int bit_index = 0; bit_index < 2; bit_index++)
      if (phase_write_time[bit_index] >= 0.0 && $realtime > phase_write_time[bit_index]
          && phase_edges[bit_index] < 1000000) begin
        phase_edges[bit_index]++;
        if (fire[bit_index]) begin
          if (phase_first_transfer[bit_index] < 0)
            phase_first_transfer[bit_index] = phase_edges[bit_index];
          phase_last_transfer[bit_index] = phase_edges[bit_index];
        end
      end
  end

  // List the bins met as ranges of phase
  function automatic string phase_bin_list(input int crossing);
    string text;
    int first;
    text = "";
    first = -1;
    for (int bin = 0; bin <= PHASE_BINS; bin++)
      if (bin < PHASE_BINS && phase_met[crossing][bin]) begin
        if (first < 0)
          first = bin;
      end else if (first >= 0) begin
        if (text.len() != 0)
          text = {text, ","};
        if (bin - 1 == first)
          text = {text, $sformatf("%0.2f", 0.05 * first)};
        else
          text = {text, $sformatf("%0.2f-%0.2f", 0.05 * first, 0.05 * (bin - 1))};
        first = -1;
      end
    return text.len() == 0 ? "none" : text;
  endfunction

  // Print the phases of clk that the crossings met
  function automatic void report_phases();
    int shown;
    shown = 0;
    for (int crossing = 0; crossing < PHASE_CROSSINGS; crossing++)
      if (phase_events[crossing] != 0 && (crossing != PHASE_LOAD_ENABLE || phase_revision >= 2)) begin
        $display("phases: %s %0d of %0d bins (%s)", phase_crossing_name(crossing), phase_bins_met(crossing),
                 PHASE_BINS, phase_bin_list(crossing));
        shown++;
      end
    if (shown == 0)
      $display("phases: no crossing events");
  endfunction

  // Wait for the pclk falling edge after which an APB access completes in the wanted bin.
  // With a lead of one pclk period the bin is that of the setup phase's edge instead.
  // A bin that 100 pclk cycles do not reach is left to the bin check at the end of the test.
  task automatic phase_align(input int bin, input real center = -1.0, input real lead_ns = 0.0);
    realtime completion;
    real offset;
    for (int step = 0; step < 100; step++) begin
      @(negedge pclk);
      completion = $realtime + 5.0 * pclk_half_ns - lead_ns;
      offset = phase_at(completion) - center;
      offset = offset - $floor(offset + 0.5);
      if (center < 0.0 ? phase_bin(phase_at(completion)) == bin : offset > -0.02 && offset < 0.02)
        return;
    end
  endtask

  // Keep micro-ops, and loads after ECO 2, offered while CONTROL changes
  task automatic phase_feed(input bit loads);
    phase_feeding = 1;
    fork
      while (phase_feeding) begin
        if (uop_queue.size() < 2)
          uop_queue.push_back({$urandom, 28'($urandom), 4'd0});
        if (loads && load_queue.size() < 4)
          load_queue.push_back(beat_of(a_bank_address(0, $urandom_range(63)), random_word(0)));
        @(posedge clk);
      end
    join_none
  endtask

  // Check the transfers around one CONTROL change against the edge bounds
  task automatic phase_check_change(input int bit_index, input string name);
    int close_limit;
    int open_limit;
    // A write in the last bin before an edge may miss it at the first stage, so only then the full bound applies
    close_limit = PHASE_CLOSE_EDGES - (phase_bin(phase_write_offset[bit_index]) == PHASE_BINS - 1 ? 0 : 1);
    open_limit = PHASE_OPEN_EDGES - (phase_bin(phase_write_offset[bit_index]) == PHASE_BINS - 1 ? 0 : 1);
    if (phase_write_value[bit_index] == 0 && phase_last_transfer[bit_index] >= close_limit)
      fail($sformatf("phases: %s written 0 at phase %0.2f, transfer at clk edge %0d after the write", name,
                     phase_write_offset[bit_index], phase_last_transfer[bit_index]));
    if (phase_write_value[bit_index] == 1
        && (phase_first_transfer[bit_index] < 0 || phase_first_transfer[bit_index] > open_limit))
      fail($sformatf("phases: %s written 1 at phase %0.2f, held offer taken at clk edge %0d after the write",
                     name, phase_write_offset[bit_index], phase_first_transfer[bit_index]));
  endtask

  task automatic test_phases();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] load_bits;
    bit loads;
    int close_edges [2][2];
    int open_edges [2][2];
    int sessions;
    int shortest;
    int longest;
    longint start;
    longint session_cycles;
    real done_shift;
    int target;
    int mmas_before;
    int busy_reads;
    int busy_bins;
    bit [PHASE_BINS-1:0] idle_bins;
    int crossings [$];
    string control_names [2];
    bit [PHASE_BINS-1:0] earlier_met [PHASE_CROSSINGS];
    int earlier_events [PHASE_CROSSINGS];

    // Set aside the bins of earlier tests in the run, so that only this test's events count
    foreach (phase_met[crossing]) begin
      earlier_met[crossing] = phase_met[crossing];
      earlier_events[crossing] = phase_events[crossing];
      phase_met[crossing] = '0;
      phase_events[crossing] = 0;
    end

    // Read the revision and the clock ratio
    control_names = '{"UOP_ENABLE", "LOAD_ENABLE"};
    apb_read(REG_ID, data);
    loads = phase_revision >= 2;
    load_bits = loads ? 32'h2 : 32'h0;
    $display("phases: revision %0d, pclk period %0.3f ns is %0.4f clk periods", phase_revision,
             2.0 * pclk_half_ns, 2.0 * pclk_half_ns / clk_period_ns);
    foreach (close_edges[index]) begin
      close_edges[index] = '{1000, -1};
      open_edges[index] = '{1000, -1};
    end

    // Clear and set CONTROL in every bin with micro-ops offered
    phase_feed(loads);
    wait_cycles(20);
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      phase_align(bin);
      apb_write(REG_CONTROL, 32'h0);
      wait_cycles(12);
      for (int bit_index = 0; bit_index < (loads ? 2 : 1); bit_index++) begin
        phase_check_change(bit_index, control_names[bit_index]);
        close_edges[bit_index][0] = phase_last_transfer[bit_index] < close_edges[bit_index][0]
                                    ? phase_last_transfer[bit_index] : close_edges[bit_index][0];
        close_edges[bit_index][1] = phase_last_transfer[bit_index] > close_edges[bit_index][1]
                                    ? phase_last_transfer[bit_index] : close_edges[bit_index][1];
      end
      phase_align(bin);
      apb_write(REG_CONTROL, 32'h1 | load_bits);
      wait_cycles(12);
      for (int bit_index = 0; bit_index < (loads ? 2 : 1); bit_index++) begin
        phase_check_change(bit_index, control_names[bit_index]);
        open_edges[bit_index][0] = phase_first_transfer[bit_index] < open_edges[bit_index][0]
                                   ? phase_first_transfer[bit_index] : open_edges[bit_index][0];
        open_edges[bit_index][1] = phase_first_transfer[bit_index] > open_edges[bit_index][1]
                                   ? phase_first_transfer[bit_index] : open_edges[bit_index][1];
      end
    end
    phase_feeding = 0;
    wait_idle();
    for (int bit_index = 0; bit_index < (loads ? 2 : 1); bit_index++)
      $display("phases: %s last transfer at clk edge %0d to %0d after a write of 0, first at %0d to %0d after a write of 1",
               control_names[bit_index], close_edges[bit_index][0], close_edges[bit_index][1],
               open_edges[bit_index][0], open_edges[bit_index][1]);

    // Read STATUS during a pass and then on the idle unit
    queue_operands(0, 0, 0, 0);
    wait_loads_sent();
    mmas_before = mma_count;
    uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
    wait_mma_accepted(mmas_before);
    start = last_mma_accept_cycle;
    wait_cycles(100);
    while (cycle < start + 900) begin
      apb_read(REG_STATUS, status);
      if (status[1:0] !== 2'b00)
        fail($sformatf("phases: STATUS %h %0d cycles into a pass", status, cycle - start));
    end
    uop_queue.push_back(drain(0));
    wait_idle();
    repeat (10) @(posedge pclk);
    busy_reads = phase_events[PHASE_STATUS];
    busy_bins = phase_bins_met(PHASE_STATUS);
    idle_bins = '0;
    for (int attempt = 0; attempt < 3 * PHASE_BINS && idle_bins != '1; attempt++) begin
      for (target = 0; target < PHASE_BINS && idle_bins[target]; target++);
      phase_align(target, -1.0, 2.0 * pclk_half_ns);
      idle_bins[phase_bin(phase_at($realtime + 3.0 * pclk_half_ns))] = 1'b1;
      apb_expect(REG_STATUS, 32'h2, 32'h3);
    end
    $display("phases: STATUS read %0d times in %0d bins during a pass, %0d times in %0d bins when idle", busy_reads,
             busy_bins, phase_events[PHASE_STATUS] - busy_reads, $countones(idle_bins));
    if (idle_bins != '1)
      fail($sformatf("phases: STATUS read on the idle unit in %0d of %0d phase bins", $countones(idle_bins),
                     PHASE_BINS));

    // Run BIST sessions until START and bist_done have met every bin
    sessions = 0;
    shortest = BIST_LIMIT_CYCLES + 1;
    longest = 0;
    done_shift = 0.0;
    while ((phase_bins_met(PHASE_BIST_START) < PHASE_BINS || phase_bins_met(PHASE_BIST_DONE) < PHASE_BINS)
           && sessions < 2 * PHASE_BINS) begin
      real start_phase;
      for (target = 0; target < PHASE_BINS && phase_met[PHASE_BIST_START][target]; target++);
      if (target < PHASE_BINS)
        phase_align(target);
      else begin
        // Aim the start so that bist_done falls in a bin still missing
        for (target = 0; target < PHASE_BINS && phase_met[PHASE_BIST_DONE][target]; target++);
        phase_align(0, (0.05 * target + 0.025 - done_shift) - $floor(0.05 * target + 0.025 - done_shift));
      end
      done_rise_cycle = -1;
      bist_start(start);
      start = start_write_cycle;
      start_phase = phase_at(phase_start_time);
      while (done_rise_cycle < 0 && cycle - start <= BIST_LIMIT_CYCLES)
        @(posedge clk);
      sessions++;
      if (done_rise_cycle < 0) begin
        fail($sformatf("phases: bist_done still low %0d cycles after START at phase %0.2f", cycle - start,
                       start_phase));
        break;
      end
      done_shift = phase_at(phase_done_time) - start_phase;
      done_shift = done_shift - $floor(done_shift);
      session_cycles = done_rise_cycle - start;
      shortest = session_cycles < shortest ? int'(session_cycles) : shortest;
      longest = session_cycles > longest ? int'(session_cycles) : longest;
      if (session_cycles < BIST_MIN_CYCLES)
        fail($sformatf("phases: session of %0d cycles from START at phase %0.2f, too short for March C-",
                       session_cycles, start_phase));
      apb_read(REG_BIST_STATUS, status);
      if (status !== BIST_DONE)
        fail($sformatf("phases: BIST_STATUS %h after a session from phase %0.2f", status, start_phase));
      model.clear_all();

      // Restart the bench watchdog's count, since nothing is offered while the sessions run back to back
      last_progress_cycle = cycle;
    end
    $display("phases: %0d BIST sessions of %0d to %0d cycles", sessions, shortest, longest);

    // Fail on any crossing of the test that missed a bin
    crossings.push_back(PHASE_UOP_ENABLE);
    crossings.push_back(PHASE_APB_WRITE);
    crossings.push_back(PHASE_BIST_START);
    crossings.push_back(PHASE_BIST_DONE);
    crossings.push_back(PHASE_STATUS);
    if (loads)
      crossings.push_back(PHASE_LOAD_ENABLE);
    foreach (crossings[index])
      if (phase_bins_met(crossings[index]) < PHASE_BINS)
        fail($sformatf("phases: %s met %0d of %0d phase bins", phase_crossing_name(crossings[index]),
                       phase_bins_met(crossings[index]), PHASE_BINS));
    foreach (phase_met[crossing]) begin
      phase_met[crossing] |= earlier_met[crossing];
      phase_events[crossing] += earlier_events[crossing];
    end
    zero_readback();
  endtask
