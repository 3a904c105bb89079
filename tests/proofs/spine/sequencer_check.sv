// Sequencer against a mutant, judged out of reset

module sequencer_check (
  input logic        clk,
  input logic        rst_n,
  input logic        accept_valid,
  input logic [19:0] accept_data,
  input logic        beat_held,
  input logic        beat_stays,
  input logic        beat_to_buffer,
  input logic        buffer_valid,
  input logic        scale_beat_valid,
  input logic        scale_beat_is_b,
  input logic [4:0]  scale_beat,
  input logic        drain_reading,
  input logic        drain_reads_done,
  input logic        drain_last_taken,
  input logic        drain_last_tile
);

  logic gold_mma_window, gate_mma_window;
  logic [1:0] gold_drain_slot_busy, gate_drain_slot_busy;
  logic [1:0] gold_tile_draining, gate_tile_draining;
  logic gold_bad_uop, gate_bad_uop;
  logic [3:0] gold_bank_busy, gate_bank_busy;
  logic gold_scale_blocked, gate_scale_blocked;
  logic gold_pass_sees_register, gate_pass_sees_register;
  logic gold_pass_sees_buffer, gate_pass_sees_buffer;
  logic gold_fetch_valid, gate_fetch_valid;
  logic gold_fetch_a_bank, gate_fetch_a_bank;
  logic gold_fetch_b_bank, gate_fetch_b_bank;
  logic [5:0] gold_fetch_a_addr, gate_fetch_a_addr;
  logic [5:0] gold_fetch_b_addr, gate_fetch_b_addr;
  logic [7:0] gold_fetch_a_scale_addr, gate_fetch_a_scale_addr;
  logic [7:0] gold_fetch_b_scale_addr, gate_fetch_b_scale_addr;
  logic gold_fetch_tile, gate_fetch_tile;
  logic gold_fetch_zero, gate_fetch_zero;
  logic [5:0] gold_fetch_index, gate_fetch_index;
  logic [1:0] gold_fetch_a_format, gate_fetch_a_format;
  logic [1:0] gold_fetch_b_format, gate_fetch_b_format;
  logic gold_drain_start, gate_drain_start;
  logic gold_drain_start_tile, gate_drain_start_tile;
  logic gold_busy, gate_busy;

  sequencer_miter miter (
    .in_clk(clk), .in_rst_n(rst_n), .in_accept_valid(accept_valid), .in_accept_data(accept_data),
    .in_beat_held(beat_held), .in_beat_stays(beat_stays), .in_beat_to_buffer(beat_to_buffer),
    .in_buffer_valid(buffer_valid), .in_scale_beat_valid(scale_beat_valid), .in_scale_beat_is_b(scale_beat_is_b),
    .in_scale_beat(scale_beat), .in_drain_reading(drain_reading), .in_drain_reads_done(drain_reads_done),
    .in_drain_last_taken(drain_last_taken), .in_drain_last_tile(drain_last_tile),
    .gold_mma_window(gold_mma_window), .gate_mma_window(gate_mma_window),
    .gold_drain_slot_busy(gold_drain_slot_busy), .gate_drain_slot_busy(gate_drain_slot_busy),
    .gold_tile_draining(gold_tile_draining), .gate_tile_draining(gate_tile_draining),
    .gold_bad_uop(gold_bad_uop), .gate_bad_uop(gate_bad_uop),
    .gold_bank_busy(gold_bank_busy), .gate_bank_busy(gate_bank_busy),
    .gold_scale_blocked(gold_scale_blocked), .gate_scale_blocked(gate_scale_blocked),
    .gold_pass_sees_register(gold_pass_sees_register), .gate_pass_sees_register(gate_pass_sees_register),
    .gold_pass_sees_buffer(gold_pass_sees_buffer), .gate_pass_sees_buffer(gate_pass_sees_buffer),
    .gold_fetch_valid(gold_fetch_valid), .gate_fetch_valid(gate_fetch_valid),
    .gold_fetch_a_bank(gold_fetch_a_bank), .gate_fetch_a_bank(gate_fetch_a_bank),
    .gold_fetch_b_bank(gold_fetch_b_bank), .gate_fetch_b_bank(gate_fetch_b_bank),
    .gold_fetch_a_addr(gold_fetch_a_addr), .gate_fetch_a_addr(gate_fetch_a_addr),
    .gold_fetch_b_addr(gold_fetch_b_addr), .gate_fetch_b_addr(gate_fetch_b_addr),
    .gold_fetch_a_scale_addr(gold_fetch_a_scale_addr), .gate_fetch_a_scale_addr(gate_fetch_a_scale_addr),
    .gold_fetch_b_scale_addr(gold_fetch_b_scale_addr), .gate_fetch_b_scale_addr(gate_fetch_b_scale_addr),
    .gold_fetch_tile(gold_fetch_tile), .gate_fetch_tile(gate_fetch_tile),
    .gold_fetch_zero(gold_fetch_zero), .gate_fetch_zero(gate_fetch_zero),
    .gold_fetch_index(gold_fetch_index), .gate_fetch_index(gate_fetch_index),
    .gold_fetch_a_format(gold_fetch_a_format), .gate_fetch_a_format(gate_fetch_a_format),
    .gold_fetch_b_format(gold_fetch_b_format), .gate_fetch_b_format(gate_fetch_b_format),
    .gold_drain_start(gold_drain_start), .gate_drain_start(gate_drain_start),
    .gold_drain_start_tile(gold_drain_start_tile), .gate_drain_start_tile(gate_drain_start_tile),
    .gold_busy(gold_busy), .gate_busy(gate_busy)
  );

  // A core reset holds the synchronized rst_n low for at least RESET_CYCLES edges
  logic [3:0] low_count = 4'd0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    low_count <= rst_n ? 4'd0 : (low_count == 4'd15 ? low_count : low_count + 4'd1);
    if (!rst_n && low_count >= `RESET_CYCLES - 1)
      reset_seen <= 1'b1;
  end

  // The micro-op port is reset by the same rst_n, so nothing is accepted after its first edge in reset
  always @(*) begin
    if (low_count != 4'd0 && low_count < `RESET_CYCLES)
      assume (!rst_n);
    if (!rst_n && low_count != 4'd0)
      assume (!accept_valid);
  end

  // Compare the control outputs, and the fetch fields while a fetch is valid
  always @(*) begin
    if (reset_seen && rst_n) begin
      assert (gold_mma_window == gate_mma_window
              && gold_drain_slot_busy == gate_drain_slot_busy
              && gold_tile_draining == gate_tile_draining
              && gold_bad_uop == gate_bad_uop
              && gold_bank_busy == gate_bank_busy
              && gold_scale_blocked == gate_scale_blocked
              && gold_pass_sees_register == gate_pass_sees_register
              && gold_pass_sees_buffer == gate_pass_sees_buffer
              && gold_fetch_valid == gate_fetch_valid
              && gold_drain_start == gate_drain_start
              && gold_drain_start_tile == gate_drain_start_tile
              && gold_busy == gate_busy);
      assert (!gold_fetch_valid || (gold_fetch_a_bank == gate_fetch_a_bank
              && gold_fetch_b_bank == gate_fetch_b_bank
              && gold_fetch_a_addr == gate_fetch_a_addr
              && gold_fetch_b_addr == gate_fetch_b_addr
              && gold_fetch_a_scale_addr == gate_fetch_a_scale_addr
              && gold_fetch_b_scale_addr == gate_fetch_b_scale_addr
              && gold_fetch_tile == gate_fetch_tile
              && gold_fetch_zero == gate_fetch_zero
              && gold_fetch_index == gate_fetch_index
              && gold_fetch_a_format == gate_fetch_a_format
              && gold_fetch_b_format == gate_fetch_b_format));
    end
  end

endmodule
