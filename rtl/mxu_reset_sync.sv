// Reset synchronizer
module mxu_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // Sample the pin on plain flops, so that logic resets synchronously
  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  // Pass the pin straight through in scan test
  assign reset_n = test_mode ? reset_pin_n : stage2;

endmodule
