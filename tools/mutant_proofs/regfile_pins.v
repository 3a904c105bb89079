// Accumulator macro pins for mutant proofs
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  // Show the box an address and data only with their enable. The macro keeps its
  // read word between reads and ignores the write pins while wen_in is low, so
  // designs that agree at these pins agree at the macro's.
  regfile_macro_pins u_pins (
    .rclk(rclk),
    .wclk(wclk),
    .ren_in(ren_in),
    .raddr_in(raddr_in & {7{ren_in}}),
    .rdata_out(rdata_out),
    .wen_in(wen_in),
    .waddr_in(waddr_in & {7{wen_in}}),
    .wdata_in(wdata_in & {64{wen_in}}),
    .wmask_in(wmask_in & {64{wen_in}})
  );

endmodule

module regfile_macro_pins (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);
endmodule
