// APB, BIST and reset control
module mxu_control (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        core_rst_n,
  output logic        uop_enable,
  output logic        ports_hold,
  input  logic        unit_idle,
  input  logic [1:0]  error_flags,
  output logic        bist_enable,
  output logic        bist_clear,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_data,
  output logic [7:0]  bist_addr,
  input  logic [13:0] bist_fail_bits
);

  logic apb_reset_n;
  logic core_reset_apb_n;
  logic apb_reset_core_n;
  logic core_cross_reset_n;
  logic apb_cross_reset_n;
  logic control_uop_enable;
  logic bist_request;
  logic bist_request_core;
  logic bist_acknowledge;
  logic bist_acknowledge_apb;
  logic [13:0] bist_result;
  logic bist_refused;
  logic [2:0] unit_status_apb;

  // Synchronize each reset in its own domain
  mxu_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_rst_n)
  );

  mxu_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_pin_n(presetn),
    .test_mode(test_mode),
    .reset_n(apb_reset_n)
  );

  // Synchronize each reset into the other domain
  mxu_reset_sync u_core_reset_apb_sync (
    .clk(pclk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_apb_n)
  );

  mxu_reset_sync u_apb_reset_core_sync (
    .clk(clk),
    .reset_pin_n(presetn),
    .test_mode(test_mode),
    .reset_n(apb_reset_core_n)
  );

  // Clear both ends of the enable and status crossings on either reset, and of the BIST handshake on the APB reset.
  // A 40 ns reset is enough because the pclk end enters reset by the third pclk edge, about
  // 30 ns after the pin falls, while the clk end leaves reset at least two clk edges after the
  // pin rises. Both ends are then in reset together for more than 10 ns, and neither sees a
  // stale level from the other afterwards. The handshake outlives a core reset so that a
  // session that the core domain has ended is still reported.
  assign core_cross_reset_n = core_rst_n && apb_reset_core_n;
  assign apb_cross_reset_n = apb_reset_n && core_reset_apb_n;

  // APB registers
  mxu_apb_registers u_apb_registers (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .core_reset_n(core_reset_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .uop_enable(control_uop_enable),
    .unit_idle(unit_status_apb[0]),
    .error_flags(unit_status_apb[2:1]),
    .bist_request(bist_request),
    .bist_acknowledge(bist_acknowledge_apb),
    .bist_result(bist_result),
    .bist_refused(bist_refused),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Pass UOP_ENABLE to the core domain, closed until both resets are over
  mxu_sync u_uop_enable_sync (
    .clk(clk),
    .rst_n(core_cross_reset_n),
    .async_in(control_uop_enable),
    .sync_out(uop_enable)
  );

  // Sample unit_idle and the error flags as one word
  mxu_data_sync #(
    .WIDTH(3)
  ) u_unit_status_sync (
    .source_clk(clk),
    .source_reset_n(core_cross_reset_n),
    .source_data({error_flags, unit_idle}),
    .destination_clk(pclk),
    .destination_reset_n(apb_cross_reset_n),
    .destination_data(unit_status_apb)
  );

  // BIST request and acknowledge
  mxu_sync u_bist_request_sync (
    .clk(clk),
    .rst_n(apb_reset_core_n),
    .async_in(bist_request),
    .sync_out(bist_request_core)
  );

  mxu_sync u_bist_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_reset_n),
    .async_in(bist_acknowledge),
    .sync_out(bist_acknowledge_apb)
  );

  // BIST controller
  mxu_bist_controller u_bist_controller (
    .clk(clk),
    .reset_n(core_rst_n),
    .cross_reset_n(apb_reset_core_n),
    .start_request(bist_request_core),
    .acknowledge(bist_acknowledge),
    .result(bist_result),
    .refused(bist_refused),
    .ports_hold(ports_hold),
    .unit_idle(unit_idle),
    .bist_enable(bist_enable),
    .bist_clear(bist_clear),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail_bits(bist_fail_bits)
  );

endmodule
