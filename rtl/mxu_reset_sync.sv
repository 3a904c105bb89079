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
  // The two terms are kept apart so that synthesis cannot add the redundant term of the pin and stage 2, which
  // holding test_mode at 0 would not cut off the pin.
  (* keep *) logic pin_term;
  (* keep *) logic stage_term;

  assign pin_term = test_mode && reset_pin_n;
  assign stage_term = !test_mode && stage2;
  assign reset_n = pin_term || stage_term;

endmodule
