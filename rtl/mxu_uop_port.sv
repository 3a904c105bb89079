// Micro-op port
module mxu_uop_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        uop_valid,
  output logic        uop_ready,
  input  logic [19:0] uop_data,
  input  logic        uop_enable,
  input  logic        ports_hold,
  input  logic        mma_window,
  input  logic [1:0]  drain_slot_busy,
  input  logic [1:0]  tile_draining,
  input  logic [3:0]  load_bank_pending,
  output logic        accept_valid,
  output logic [19:0] accept_data
);

  import mxu_pkg::*;

  logic        offer_valid;
  logic [19:0] offer_data;
  logic        ready;
  logic        ready_delayed;
  logic        offer_stable;
  logic [3:0]  opcode;
  logic        tile;
  logic        a_bank;
  logic        b_bank;
  logic [1:0]  a_format;
  logic [1:0]  b_format;
  logic        is_mma;
  logic        is_drain;
  logic        mma_allowed;
  logic        drain_allowed;
  logic        operation_allowed;

  // Capture the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= uop_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_data <= uop_data;
  end

  // Report the transfer of the previous edge with the captured micro-op
  assign accept_valid = offer_valid && ready_delayed;
  assign accept_data = offer_data;

  // Decode the held offer
  assign opcode = offer_data[3:0];
  assign tile = offer_data[4];
  assign a_bank = offer_data[6];
  assign b_bank = offer_data[7];
  assign a_format = offer_data[17:16];
  assign b_format = offer_data[19:18];
  assign is_mma = opcode == OPCODE_MMA && a_format != 2'd3 && b_format != 2'd3;
  assign is_drain = opcode == OPCODE_DRAIN;

  // An MMA needs its fetch slot, an undrained tile and no earlier load on its banks
  assign mma_allowed = mma_window && !tile_draining[tile] && !load_bank_pending[{1'b0, a_bank}] && !load_bank_pending[{1'b1, b_bank}];
  assign drain_allowed = !drain_slot_busy[tile];

  always_comb begin
    if (is_mma) begin
      operation_allowed = mma_allowed;
    end else if (is_drain) begin
      operation_allowed = drain_allowed;
    end else begin
      operation_allowed = 1'b1;
    end
  end

  // Decide only on an offer that no transfer of this or the next edge can replace
  assign offer_stable = offer_valid && !ready && !ready_delayed;

  // Raise ready for one transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      ready <= offer_stable && operation_allowed && uop_enable && !ports_hold;
      ready_delayed <= ready;
    end
  end

  assign uop_ready = ready;

endmodule
