// Scale bank wrapper
module mxu_scale_memory (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  output logic        bist_fail
);

  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_addr;
  logic [31:0] macro_data;
  logic compare_pending;
  logic compare_expected;
  logic mismatch;

  // Select the BIST inputs during a session
  assign macro_enable = bist_enable ? (bist_read || bist_write) : (read || write);
  assign macro_write = bist_enable ? bist_write : write;
  assign macro_addr = bist_enable ? bist_addr : addr;
  assign macro_data = bist_enable ? {32{bist_data}} : write_data;

  // Keep the macro inert during scan shift
  fakeram7_256x32 u_sram (
    .clk(clk),
    .ce_in(macro_enable && !scan_en),
    .we_in(macro_write),
    .addr_in(macro_addr),
    .wd_in(macro_data),
    .rd_out(read_data)
  );

  // Remember a BIST read for the compare in the next cycle
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      compare_pending <= 1'b0;
      compare_expected <= 1'b0;
    end else begin
      compare_pending <= bist_enable && bist_read && !scan_en;
      compare_expected <= bist_data;
    end
  end

  // Compare the read word
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= compare_pending && (read_data != {32{compare_expected}});
    end
  end

  // Keep the fail bit until the next session clears it
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
