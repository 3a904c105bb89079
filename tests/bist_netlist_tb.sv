// BIST session testbench for the netlist
`timescale 1ns / 100fs

// Core clock period, 1.111 ns unless the run gives the level's own
`ifndef CLK_PERIOD_NS
`define CLK_PERIOD_NS 1.111
`endif

module bist_netlist_tb;
  localparam real CLK_PERIOD = `CLK_PERIOD_NS;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int SESSION_LIMIT = 20000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_CONTROL = 12'h010;
  localparam logic [11:0] BIST_STATUS = 12'h014;
  localparam logic [11:0] BIST_RESULT = 12'h018;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         uop_ready;
  logic         load_ready;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic         drain_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [47:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  // Functional mode, core ports idle
  mxu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .uop_valid   (1'b0),
    .uop_ready   (uop_ready),
    .uop_data    (64'd0),
    .load_valid  (1'b0),
    .load_ready  (load_ready),
    .load_addr   (9'd0),
    .load_data   (256'd0),
    .drain_valid (drain_valid),
    .drain_ready (1'b1),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (48'd0),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(0.37);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int failures;
  task automatic fail(input string message);
    failures++;
    $display("bist_netlist: FAIL, %s", message);
  endtask

  // Measure both clock periods as simulated
  realtime clk_period;
  realtime pclk_period;
  initial begin
    realtime first;
    @(posedge clk);
    first = $realtime;
    @(posedge clk);
    clk_period = $realtime - first;
    @(posedge pclk);
    first = $realtime;
    @(posedge pclk);
    pclk_period = $realtime - first;
  end

  // Note the core cycle of the pclk edge that completes a START write, and of bist_done rising
  longint start_write_cycle;
  longint done_rise_cycle;
  initial begin
    start_write_cycle = -1;
    done_rise_cycle = -1;
  end

  always @(posedge pclk) begin
    if (apb_pready === 1'b1 && apb_psel && apb_penable && apb_pwrite && apb_paddr == BIST_CONTROL && apb_pwdata[0]) begin
      start_write_cycle = cycle;
      done_rise_cycle = -1;
    end
  end

  always @(posedge bist_done) begin
    if (bist_done === 1'b1 && start_write_cycle >= 0 && done_rise_cycle < 0)
      done_rise_cycle = cycle;
  end

  // One APB access, inputs driven 1 ns after the pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slverr);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    if (apb_pready !== 1'b1)
      fail($sformatf("no pready for the access to %h", address));
    read_data = apb_prdata;
    slverr = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Pulse the core reset for its minimum length, with the APB domain left running
  task automatic core_reset();
    $display("bist_netlist: core reset asserted %0d core cycles after the START write", cycle - start_write_cycle);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  // Poll BIST_STATUS until DONE, within the session limit and some margin for the polling
  task automatic wait_done(input longint start_cycle, output logic [31:0] status);
    logic slverr;
    int polls;
    polls = 0;
    do begin
      apb_access(1'b0, BIST_STATUS, 32'h0, status, slverr);
      polls++;
      if (polls % 50 == 0)
        $display("bist_netlist: core cycle %0d, BIST_STATUS %h", cycle - start_cycle, status);
    end while (status[1] !== 1'b1 && cycle - start_cycle < SESSION_LIMIT + 1000);
    $display("bist_netlist: DONE read %0d core cycles after the start, BIST_STATUS %h", cycle - start_cycle, status);
    if (status[1] !== 1'b1)
      fail($sformatf("no DONE within %0d core cycles", SESSION_LIMIT + 1000));
  endtask

  // Start a session, optionally abort it by a core reset, and compare the status and result
  task automatic run_session(input logic [31:0] expected_result, input int abort_at);
    logic [31:0] data;
    logic [31:0] expected_status;
    logic slverr;
    longint start_cycle;
    longint session;

    apb_access(1'b1, BIST_CONTROL, 32'h1, data, slverr);
    start_cycle = cycle;
    if (slverr !== 1'b0)
      fail("the start write got pslverr");
    $display("bist_netlist: start written at core cycle %0d", start_cycle);

    if (abort_at > 0) begin
      while (cycle - start_write_cycle < abort_at)
        apb_access(1'b0, BIST_STATUS, 32'h0, data, slverr);
      if (data[1:0] !== 2'b01)
        fail($sformatf("BIST_STATUS %h before the core reset, expected BUSY only", data));
      core_reset();
      expected_result = 32'h0;
      expected_status = 32'h12;
    end else begin
      expected_status = {29'd0, expected_result != 0, 2'b10};
    end

    wait_done(start_cycle, data);
    if (data !== expected_status)
      fail($sformatf("BIST_STATUS %h, expected %h", data, expected_status));

    apb_access(1'b0, BIST_RESULT, 32'h0, data, slverr);
    $display("bist_netlist: BIST_RESULT %h", data);
    if (data !== expected_result)
      fail($sformatf("BIST_RESULT %h, expected %h", data, expected_result));
    repeat (3) @(posedge pclk);
    if (bist_done !== 1'b1 || bist_fail !== (expected_result != 0))
      fail($sformatf("bist_done %b, bist_fail %b", bist_done, bist_fail));

    if (abort_at > 0) begin
      $display("bist_netlist: aborted, BUSY low with DONE and ABORTED set, BIST_RESULT zero");
    end else if (done_rise_cycle < 0) begin
      fail("bist_done did not rise after the START write");
    end else begin
      session = done_rise_cycle - start_write_cycle;
      $display("bist_netlist: session %0d clk cycles from the START write to bist_done", session);
      if (session > SESSION_LIMIT)
        fail($sformatf("the session took %0d core cycles, over %0d", session, SESSION_LIMIT));
    end
  endtask

  // Wait until STATUS shows the core domain out of reset
  task automatic wait_core_ready();
    logic [31:0] data;
    logic slverr;
    int polls;
    polls = 0;
    do begin
      apb_access(1'b0, STATUS, 32'h0, data, slverr);
      polls++;
    end while (data[0] !== 1'b0 && polls < 20);
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS %h, the core domain stays in reset", data));
  endtask

  initial begin
    logic [31:0] expected_result;
    int abort_at;
    failures = 0;
    if (!$value$plusargs("expect_result=%h", expected_result))
      expected_result = 32'h0;
    if (!$value$plusargs("abort_at=%d", abort_at))
      abort_at = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
    $display("bist_netlist: resets released, clk period %.3f ns, pclk period %.3f ns", clk_period, pclk_period);

    // Abort a first session by a core reset, then run the next to its end
    if (abort_at > 0) begin
      $display("bist_netlist: session to be aborted by a core reset %0d core cycles after the START write", abort_at);
      run_session(32'h0, abort_at);
      wait_core_ready();
    end
    $display("bist_netlist: session expecting BIST_RESULT %h", expected_result);
    run_session(expected_result, 0);

    if (failures == 0)
      $display("bist_netlist: PASS, BIST_RESULT %h as expected%s", expected_result, abort_at > 0 ? " after the aborted session" : "");
    else
      $error("bist_netlist: FAIL, %0d findings", failures);
    $finish;
  end
endmodule
