// BIST controller against a mutant

module bist_controller_miter (
  input logic        clk,
  input logic        reset_n,
  input logic        cross_reset_n,
  input logic        start_request,
  input logic        unit_idle,
  input logic [13:0] bist_fail_bits
);

  logic        rtl_acknowledge, mutant_acknowledge;
  logic [13:0] rtl_result, mutant_result;
  logic        rtl_refused, mutant_refused;
  logic        rtl_ports_hold, mutant_ports_hold;
  logic        rtl_enable, mutant_enable;
  logic        rtl_clear, mutant_clear;
  logic        rtl_write, mutant_write;
  logic        rtl_read, mutant_read;
  logic        rtl_data, mutant_data;
  logic [7:0]  rtl_addr, mutant_addr;

  bist_controller_rtl rtl_controller (
    .clk(clk), .reset_n(reset_n), .cross_reset_n(cross_reset_n), .start_request(start_request),
    .acknowledge(rtl_acknowledge), .result(rtl_result), .refused(rtl_refused), .ports_hold(rtl_ports_hold),
    .unit_idle(unit_idle), .bist_enable(rtl_enable), .bist_clear(rtl_clear), .bist_write(rtl_write),
    .bist_read(rtl_read), .bist_data(rtl_data), .bist_addr(rtl_addr), .bist_fail_bits(bist_fail_bits)
  );

  bist_controller_mutant mutant_controller (
    .clk(clk), .reset_n(reset_n), .cross_reset_n(cross_reset_n), .start_request(start_request),
    .acknowledge(mutant_acknowledge), .result(mutant_result), .refused(mutant_refused),
    .ports_hold(mutant_ports_hold), .unit_idle(unit_idle), .bist_enable(mutant_enable), .bist_clear(mutant_clear),
    .bist_write(mutant_write), .bist_read(mutant_read), .bist_data(mutant_data), .bist_addr(mutant_addr),
    .bist_fail_bits(bist_fail_bits)
  );

  // Judge the outputs only after both resets have been low together
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!reset_n && !cross_reset_n)
      reset_seen <= 1'b1;

  always @(*) begin
    if (reset_seen) begin
      assert (rtl_acknowledge == mutant_acknowledge && rtl_result == mutant_result
              && rtl_refused == mutant_refused && rtl_ports_hold == mutant_ports_hold
              && rtl_enable == mutant_enable && rtl_clear == mutant_clear && rtl_read == mutant_read
              && rtl_data == mutant_data);
`ifdef ADDRESS_RESET
      // bist_addr may differ only while no read or write is asked
      assert (rtl_write == mutant_write);
      assert (!(rtl_read || rtl_write) || rtl_addr == mutant_addr);
`endif
`ifdef WRITE_CASE
      // bist_write may differ outside a session, and in its first cycle as a write of 0 to address 0
      assert (rtl_addr == mutant_addr);
      assert (!rtl_enable || rtl_clear || rtl_write == mutant_write);
      assert (!(rtl_enable && rtl_clear && mutant_write) || (!rtl_write && rtl_data == 1'b0 && rtl_addr == 8'd0));
`endif
    end
  end

endmodule
