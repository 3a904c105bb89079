// Four-state reset testbench
`timescale 1ns / 1ps

// Core clock period, 1.111 ns unless the run gives the level's own
`ifndef CLK_PERIOD_NS
`define CLK_PERIOD_NS 1.111
`endif

module reset_x_tb;
  localparam real CLK_PERIOD = `CLK_PERIOD_NS;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam real WATCH_LENGTH = 400.0;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         uop_ready;
  logic         load_ready;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic         drain_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [47:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  // Idle inputs, functional mode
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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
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

  // Memory enables, through the hierarchy
  // Accumulators are numbered two to a partition in the order nw, ne, sw, se.
  logic [7:0] accumulator_write;
  logic [7:0] accumulator_read;
  logic [5:0] spine_enable;
  logic [5:0] spine_write;
`ifdef RESET_NETLIST
  assign accumulator_write[0] = dut.u_partition_nw.\u_accumulator0.u_sram .wen_in;
  assign accumulator_read[0] = dut.u_partition_nw.\u_accumulator0.u_sram .ren_in;
  assign accumulator_write[1] = dut.u_partition_nw.\u_accumulator1.u_sram .wen_in;
  assign accumulator_read[1] = dut.u_partition_nw.\u_accumulator1.u_sram .ren_in;
  assign accumulator_write[2] = dut.u_partition_ne.\u_accumulator0.u_sram .wen_in;
  assign accumulator_read[2] = dut.u_partition_ne.\u_accumulator0.u_sram .ren_in;
  assign accumulator_write[3] = dut.u_partition_ne.\u_accumulator1.u_sram .wen_in;
  assign accumulator_read[3] = dut.u_partition_ne.\u_accumulator1.u_sram .ren_in;
  assign accumulator_write[4] = dut.u_partition_sw.\u_accumulator0.u_sram .wen_in;
  assign accumulator_read[4] = dut.u_partition_sw.\u_accumulator0.u_sram .ren_in;
  assign accumulator_write[5] = dut.u_partition_sw.\u_accumulator1.u_sram .wen_in;
  assign accumulator_read[5] = dut.u_partition_sw.\u_accumulator1.u_sram .ren_in;
  assign accumulator_write[6] = dut.u_partition_se.\u_accumulator0.u_sram .wen_in;
  assign accumulator_read[6] = dut.u_partition_se.\u_accumulator0.u_sram .ren_in;
  assign accumulator_write[7] = dut.u_partition_se.\u_accumulator1.u_sram .wen_in;
  assign accumulator_read[7] = dut.u_partition_se.\u_accumulator1.u_sram .ren_in;
  assign spine_enable[0] = dut.\u_bank_a0.u_sram .ce_in;
  assign spine_write[0] = dut.\u_bank_a0.u_sram .we_in;
  assign spine_enable[1] = dut.\u_bank_a1.u_sram .ce_in;
  assign spine_write[1] = dut.\u_bank_a1.u_sram .we_in;
  assign spine_enable[2] = dut.\u_bank_b0.u_sram .ce_in;
  assign spine_write[2] = dut.\u_bank_b0.u_sram .we_in;
  assign spine_enable[3] = dut.\u_bank_b1.u_sram .ce_in;
  assign spine_write[3] = dut.\u_bank_b1.u_sram .we_in;
  assign spine_enable[4] = dut.\u_scale_a.u_sram .ce_in;
  assign spine_write[4] = dut.\u_scale_a.u_sram .we_in;
  assign spine_enable[5] = dut.\u_scale_b.u_sram .ce_in;
  assign spine_write[5] = dut.\u_scale_b.u_sram .we_in;
`else
  assign accumulator_write[0] = dut.u_partition_nw.u_accumulator0.u_sram.wen_in;
  assign accumulator_read[0] = dut.u_partition_nw.u_accumulator0.u_sram.ren_in;
  assign accumulator_write[1] = dut.u_partition_nw.u_accumulator1.u_sram.wen_in;
  assign accumulator_read[1] = dut.u_partition_nw.u_accumulator1.u_sram.ren_in;
  assign accumulator_write[2] = dut.u_partition_ne.u_accumulator0.u_sram.wen_in;
  assign accumulator_read[2] = dut.u_partition_ne.u_accumulator0.u_sram.ren_in;
  assign accumulator_write[3] = dut.u_partition_ne.u_accumulator1.u_sram.wen_in;
  assign accumulator_read[3] = dut.u_partition_ne.u_accumulator1.u_sram.ren_in;
  assign accumulator_write[4] = dut.u_partition_sw.u_accumulator0.u_sram.wen_in;
  assign accumulator_read[4] = dut.u_partition_sw.u_accumulator0.u_sram.ren_in;
  assign accumulator_write[5] = dut.u_partition_sw.u_accumulator1.u_sram.wen_in;
  assign accumulator_read[5] = dut.u_partition_sw.u_accumulator1.u_sram.ren_in;
  assign accumulator_write[6] = dut.u_partition_se.u_accumulator0.u_sram.wen_in;
  assign accumulator_read[6] = dut.u_partition_se.u_accumulator0.u_sram.ren_in;
  assign accumulator_write[7] = dut.u_partition_se.u_accumulator1.u_sram.wen_in;
  assign accumulator_read[7] = dut.u_partition_se.u_accumulator1.u_sram.ren_in;
  assign spine_enable[0] = dut.u_bank_a0.u_sram.ce_in;
  assign spine_write[0] = dut.u_bank_a0.u_sram.we_in;
  assign spine_enable[1] = dut.u_bank_a1.u_sram.ce_in;
  assign spine_write[1] = dut.u_bank_a1.u_sram.we_in;
  assign spine_enable[2] = dut.u_bank_b0.u_sram.ce_in;
  assign spine_write[2] = dut.u_bank_b0.u_sram.we_in;
  assign spine_enable[3] = dut.u_bank_b1.u_sram.ce_in;
  assign spine_write[3] = dut.u_bank_b1.u_sram.we_in;
  assign spine_enable[4] = dut.u_scale_a.u_sram.ce_in;
  assign spine_write[4] = dut.u_scale_a.u_sram.we_in;
  assign spine_enable[5] = dut.u_scale_b.u_sram.ce_in;
  assign spine_write[5] = dut.u_scale_b.u_sram.we_in;
`endif

  // Clocks at a random phase to each other
  int seed;
  real clk_offset;
  real pclk_offset;
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clk_offset = $urandom_range(1000, 0) * CLK_PERIOD / 1000.0;
    pclk_offset = $urandom_range(1000, 0) * PCLK_PERIOD / 1000.0;
    clk = 1'b0;
    pclk = 1'b0;
    fork
      begin
        #(clk_offset);
        forever #(CLK_PERIOD / 2) clk = ~clk;
      end
      begin
        #(pclk_offset);
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
      end
    join_none
  end

  // Report every control that is unknown
  int failures;
  int checks;
  task automatic check_controls(input string when);
    string unknown;
    unknown = "";
    if ($isunknown(uop_ready)) unknown = {unknown, " uop_ready"};
    if ($isunknown(load_ready)) unknown = {unknown, " load_ready"};
    if ($isunknown(drain_valid)) unknown = {unknown, " drain_valid"};
    if ($isunknown(drain_last)) unknown = {unknown, " drain_last"};
    if ($isunknown(apb_pready)) unknown = {unknown, " apb_pready"};
    if ($isunknown(apb_pslverr)) unknown = {unknown, " apb_pslverr"};
    if ($isunknown(bist_done)) unknown = {unknown, " bist_done"};
    if ($isunknown(bist_fail)) unknown = {unknown, " bist_fail"};
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(accumulator_write[i])) unknown = {unknown, $sformatf(" accumulator %0d wen_in", i)};
      if ($isunknown(accumulator_read[i])) unknown = {unknown, $sformatf(" accumulator %0d ren_in", i)};
    end
    for (int i = 0; i < 6; i++) begin
      if ($isunknown(spine_enable[i])) unknown = {unknown, $sformatf(" spine memory %0d ce_in", i)};
      if ($isunknown(spine_write[i])) unknown = {unknown, $sformatf(" spine memory %0d we_in", i)};
    end
    checks++;
    if (unknown != "") begin
      failures++;
      if (failures <= 10)
        $display("reset_x: at %0.3f ns (%s) unknown:%s", $realtime, when, unknown);
    end
  endtask

  // Hold both resets for the minimum length from an unknown start, then watch every edge
  initial begin
    failures = 0;
    checks = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("reset_x: both resets low for %0.1f ns, clk phase %0.3f ns, pclk phase %0.3f ns",
             RESET_LENGTH, clk_offset, pclk_offset);
    #(RESET_LENGTH);
    check_controls("end of reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset_x: resets released at %0.1f ns, watching for %0.1f ns", $realtime, WATCH_LENGTH);
    fork
      forever @(posedge clk) #(0.1) check_controls("clk edge");
      forever @(posedge pclk) #(0.1) check_controls("pclk edge");
    join_none
    #(WATCH_LENGTH);
    $display("reset_x: %0d checks, %0d with an unknown control", checks, failures);
    if (failures != 0)
      $error("reset_x: FAIL, a control output or memory enable is unknown after reset");
    else
      $display("reset_x: PASS, no control output or memory enable unknown after a %0.1f ns reset", RESET_LENGTH);
    $finish;
  end
endmodule
