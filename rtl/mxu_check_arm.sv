// Assertion arming
module mxu_check_arm (
  input  logic clk,
  input  logic reset_n,
  output logic armed
);

  // Arm once the reset has been held for eight cycles. A random start state
  // ahead of the first reset can fake any register, but not eight sampled
  // cycles of a reset that the pins hold, so the checks never judge it.
  // Both variables start from their declared values, and nothing but
  // assertions reads them, so synthesis removes them.
  bit [3:0] reset_cycles;
  bit       armed_state;

  initial begin
    reset_cycles = '0;
    armed_state = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 4'd8) begin
      armed_state <= 1'b1;
    end
  end

  assign armed = armed_state && reset_n;

endmodule
