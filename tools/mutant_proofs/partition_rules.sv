// Partition under the spine's reset rules
module mxu_partition_rules
  import mxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  input  logic         op_phase,
  input  logic         op_tile,
  input  logic         op_zero,
  input  logic [5:0]   op_index,
  input  logic [1:0]   op_a_format,
  input  logic [1:0]   op_b_format,
  input  logic [31:0]  op_a_elements,
  input  logic [127:0] op_b_elements,
  input  logic [7:0]   op_a_scale,
  input  logic [31:0]  op_b_scale,
  input  logic         drain_read,
  input  logic         drain_tile,
  input  logic [6:0]   drain_addr,
  output logic [63:0]  drain_data,
  input  logic         bist_enable,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_data,
  input  logic [7:0]   bist_addr,
  output logic [1:0]   bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out
);

  // Hold every reset for at least 36 cycles of clk, the 40 ns minimum
  logic [5:0] reset_count;
  logic       held_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 6'd36;
    end else if (reset_count != 6'd0) begin
      reset_count <= reset_count - 6'd1;
    end
  end

  assign held_rst_n = rst_n && (reset_count == 6'd0);

  // Keep the BIST controls low in the cycle after a sampled reset
  logic rst_n_seen;

  always_ff @(posedge clk) begin
    rst_n_seen <= held_rst_n;
  end

  mxu_partition u_partition (
    .clk(clk),
    .rst_n(held_rst_n),
    .op_valid(op_valid),
    .op_phase(op_phase),
    .op_tile(op_tile),
    .op_zero(op_zero),
    .op_index(op_index),
    .op_a_format(op_a_format),
    .op_b_format(op_b_format),
    .op_a_elements(op_a_elements),
    .op_b_elements(op_b_elements),
    .op_a_scale(op_a_scale),
    .op_b_scale(op_b_scale),
    .drain_read(drain_read),
    .drain_tile(drain_tile),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .bist_enable(bist_enable && rst_n_seen),
    .bist_clear(bist_clear),
    .bist_write(bist_write && rst_n_seen),
    .bist_read(bist_read && rst_n_seen),
    .bist_data(bist_data),
    .bist_addr(bist_addr),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
