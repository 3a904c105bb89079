// Scan shift testbench
`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  string trace_name;
  int trace;

  // Shift mode, both clocks on one 10 ns shift clock, resets released
`ifdef SCAN_TOP_LEVEL
  mxu_top dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_MODULE dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Drive a random bit into every chain after each falling edge, and record what leaves
  // Line k holds the bits taken at rising edge k+1 and the outputs after k rising edges.
  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $error("scan_shift_tb: no +trace=FILE");
      $finish;
    end
    trace = $fopen(trace_name, "w");
    $display("scan_shift_tb: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1, 0);
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      if (cycle % 200 == 0)
        $display("scan_shift_tb: cycle %0d", cycle);
    end
    $fclose(trace);
    $display("scan_shift_tb: done");
    $finish;
  end
endmodule
