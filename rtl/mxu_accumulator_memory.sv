// Accumulator memory wrapper
module mxu_accumulator_memory (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  output logic        bist_fail
);

  // Select the BIST or functional operation
  logic        bist_in_range;
  logic        macro_read;
  logic        macro_write;
  logic [6:0]  macro_read_addr;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;

  assign bist_in_range = !bist_addr[7];

  always_comb begin
    if (bist_enable) begin
      macro_read = bist_read && bist_in_range;
      macro_write = bist_write && bist_in_range;
      macro_read_addr = bist_addr[6:0];
      macro_write_addr = bist_addr[6:0];
      macro_write_data = {64{bist_data}};
    end else begin
      macro_read = read;
      macro_write = write;
      macro_read_addr = read_addr;
      macro_write_addr = write_addr;
      macro_write_data = write_data;
    end
  end

  // Keep the macro inert during scan shift
  fakeregfile_128x64 u_sram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(macro_read && !scan_en),
    .raddr_in(macro_read_addr),
    .rdata_out(read_data),
    .wen_in(macro_write && !scan_en),
    .waddr_in(macro_write_addr),
    .wdata_in(macro_write_data),
    .wmask_in({64{1'b1}})
  );

  // Check that the macro is enabled only for a read or write asked at the pins, and never in shift
  assert property (@(posedge clk)
    !$isunknown({scan_en, bist_enable, bist_read, bist_write, bist_addr[7], read, write, u_sram.ren_in, u_sram.wen_in})
    |-> u_sram.ren_in == (!scan_en && (bist_enable ? bist_read && !bist_addr[7] : read))
    && u_sram.wen_in == (!scan_en && (bist_enable ? bist_write && !bist_addr[7] : write)));

  // Compare the read data one cycle after a BIST read
  logic bist_check;
  logic bist_expected;
  logic bist_mismatch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_check <= 1'b0;
      bist_mismatch <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_check <= bist_enable && bist_read && bist_in_range && !scan_en;
      bist_mismatch <= bist_check && (read_data != {64{bist_expected}});
      bist_fail <= !bist_clear && (bist_fail || bist_mismatch);
    end
  end

  always_ff @(posedge clk) begin
    bist_expected <= bist_data;
  end

endmodule
