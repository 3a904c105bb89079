// Element bank wrapper
module mxu_bank_memory (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic         bist_enable,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_data,
  input  logic [7:0]   bist_addr,
  output logic         bist_fail
);

  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 256 / GROUPS;

  logic bist_in_range;
  logic bist_access;
  logic macro_enable;
  logic macro_write;
  logic [5:0] macro_addr;
  logic [255:0] macro_data;
  logic compare_pending;
  logic compare_expected;
  logic [GROUPS-1:0] group_mismatch;

  // Select the BIST inputs during a session
  assign bist_in_range = bist_addr[7:6] == 2'b00;
  assign bist_access = bist_in_range && (bist_read || bist_write);
  assign macro_enable = bist_enable ? bist_access : (read || write);
  assign macro_write = bist_enable ? bist_write : write;
  assign macro_addr = bist_enable ? bist_addr[5:0] : addr;
  assign macro_data = bist_enable ? {256{bist_data}} : write_data;

  // Keep the macro inert during scan shift
  fakeram7_64x256 u_sram (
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
      compare_pending <= bist_enable && bist_read && bist_in_range && !scan_en;
      compare_expected <= bist_data;
    end
  end

  // Compare the read word in groups, so that the reduction tree after the macro stays short
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      group_mismatch <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_mismatch[g] <= compare_pending && (read_data[g*GROUP_BITS +: GROUP_BITS] != {GROUP_BITS{compare_expected}});
      end
    end
  end

  // Keep the fail bit until the next session clears it
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (|group_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
