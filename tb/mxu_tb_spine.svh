// Spine control tests

  // Rising pclk edges since the start of the run
  longint spine_pclk_edges;

  initial
    spine_pclk_edges = 0;

  always @(posedge pclk)
    spine_pclk_edges++;

  // Read a register in an access whose access phase begins at the given pclk edge after a mark
  task automatic spine_read_at(input longint mark, input int edge_number, input logic [11:0] address,
                               output logic [31:0] data);
    wait (spine_pclk_edges >= mark + edge_number - 1);
    if (spine_pclk_edges != mark + edge_number - 1 || pclk !== 1'b1)
      fail($sformatf("spine: read of %h could not start at pclk edge %0d", address, edge_number));
    apb_read(address, data);
  endtask

  task automatic spine_expect_at(input longint mark, input int edge_number, input logic [11:0] address,
                                 input logic [31:0] expected, input string pin_change);
    logic [31:0] data;
    spine_read_at(mark, edge_number, address, data);
    if (data !== expected)
      fail($sformatf("spine: register %h reads %h at pclk edge %0d after %s, expected %h", address, data,
                     edge_number, pin_change, expected));
  endtask

  // Set ERROR.BAD_UOP with a micro-op of an unused opcode
  task automatic spine_set_error();
    logic [31:0] data;
    uop_queue.push_back({$urandom, 28'($urandom), 4'd0});
    wait_uops_sent();
    wait_cycles(20);
    for (int poll = 0; poll < 10; poll++) begin
      apb_read(REG_ERROR, data);
      if (data[0])
        break;
    end
    if (!data[0])
      fail($sformatf("spine: ERROR reads %h after a bad micro-op", data));
  endtask

  // Check STATUS and ERROR in and after one core reset of the idle unit
  task automatic spine_core_reset(input real delay_ns);
    longint mark;

    // Reset from an error, at a chosen phase of the status crossing
    spine_set_error();
    #(delay_ns);
    set_core_reset(1'b0);
    mark = spine_pclk_edges;
    spine_expect_at(mark, 6, REG_STATUS, 32'h1, "rst_n fell");
    spine_expect_at(mark, 9, REG_ERROR, 32'h0, "rst_n fell");

    // The core domain's state again from edge 12 after the rise
    set_core_reset(1'b1);
    mark = spine_pclk_edges;
    spine_expect_at(mark, 12, REG_STATUS, 32'h2, "rst_n rose");
    spine_expect_at(mark, 15, REG_ERROR, 32'h0, "rst_n rose");
    wait_core_open();
  endtask

  // Check STATUS and ERROR after one APB reset of the idle unit, which keeps ERROR
  task automatic spine_apb_reset(input real delay_ns, input bit error_first);
    longint mark;
    #(delay_ns);
    apb_reset_pulse(40.0 + delay_ns);
    mark = spine_pclk_edges;
    if (error_first) begin
      spine_expect_at(mark, 8, REG_ERROR, 32'h1, "presetn rose");
      spine_expect_at(mark, 11, REG_STATUS, 32'h2, "presetn rose");
    end else begin
      spine_expect_at(mark, 8, REG_STATUS, 32'h2, "presetn rose");
      spine_expect_at(mark, 11, REG_ERROR, 32'h1, "presetn rose");
    end
  endtask

  // Core reset just after the next MMA is taken during a pass
  task automatic spine_reset_waiting_mma();
    int mmas_before;
    longint mark;
    queue_operands(0, 0, 0, 0);
    wait_loads_sent();
    mmas_before = mma_count;
    uop_queue.push_back(mma(0, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(mma(1, 1, 0, 0, 0, 0, FORMAT_E4M3, FORMAT_E4M3));
    wait (mma_count == mmas_before + 2);
    set_core_reset(1'b0);
    #40.0;
    set_core_reset(1'b1);
    mark = spine_pclk_edges;
    spine_expect_at(mark, 12, REG_STATUS, 32'h2, "rst_n rose with an MMA waiting");
    wait_core_open();
  endtask

  // Hold the last beat of a DRAIN with the next DRAIN of its tile offered
  task automatic spine_held_last_beat();
    recovery_pass(0);
    uop_queue.push_back(drain(0));
    uop_queue.push_back(drain(0));
    @(posedge drain_last);
    drain_hold = 1;
    wait_cycles(150);
    drain_hold = 0;
    wait_drains_done();
  endtask

  task automatic test_spine();
    real delay_ns;

    // APB resets alone, with BAD_UOP set
    spine_set_error();
    for (int variant = 0; variant < 4; variant++) begin
      delay_ns = 7.3 * variant + 0.001 * $urandom_range(1000);
      spine_apb_reset(delay_ns, variant % 2);
      $display("spine: APB reset %0.1f ns after an access, STATUS and ERROR checked from pclk edge 8", delay_ns);
    end

    // Core resets across two rounds of the status crossing
    for (int variant = 0; variant < 12; variant++) begin
      delay_ns = 5.1 * variant + 0.001 * $urandom_range(1000);
      spine_core_reset(delay_ns);
      $display("spine: core reset %0.1f ns after the error read, STATUS and ERROR checked in and after it",
               delay_ns);
    end

    // Core resets just after the next MMA is taken
    for (int variant = 0; variant < 4; variant++) begin
      spine_reset_waiting_mma();
      $display("spine: core reset after the next MMA was taken, STATUS idle at pclk edge 12");
    end
    recovery_pass(1);

    // Last beats held
    for (int variant = 0; variant < 2; variant++) begin
      spine_held_last_beat();
      $display("spine: last beat held 150 cycles with the next DRAIN of its tile offered");
    end
  endtask
