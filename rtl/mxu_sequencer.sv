// Micro-op queue and pass sequencer
module mxu_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Accepted micro-ops
  input  logic        accept_valid,
  input  logic [19:0] accept_data,
  output logic        mma_window,
  output logic [1:0]  drain_slot_busy,
  output logic [1:0]  tile_draining,
  output logic        bad_uop,

  // Load port state
  input  logic        beat_held,
  input  logic        beat_stays,
  input  logic        beat_to_buffer,
  input  logic        buffer_valid,
  input  logic        scale_beat_valid,
  input  logic        scale_beat_is_b,
  input  logic [4:0]  scale_beat,
  output logic [3:0]  bank_busy,
  output logic        scale_blocked,
  output logic        pass_sees_register,
  output logic        pass_sees_buffer,

  // Fetch request of this cycle
  output logic        fetch_valid,
  output logic        fetch_a_bank,
  output logic        fetch_b_bank,
  output logic [5:0]  fetch_a_addr,
  output logic [5:0]  fetch_b_addr,
  output logic [7:0]  fetch_a_scale_addr,
  output logic [7:0]  fetch_b_scale_addr,
  output logic        fetch_tile,
  output logic        fetch_zero,
  output logic [5:0]  fetch_index,
  output logic [1:0]  fetch_a_format,
  output logic [1:0]  fetch_b_format,

  // Drain collector
  input  logic        drain_reading,
  input  logic        drain_reads_done,
  input  logic        drain_last_taken,
  input  logic        drain_last_tile,
  output logic        drain_start,
  output logic        drain_start_tile,

  output logic        busy
);

  import mxu_pkg::*;

  // Cycles after the last fetch until the last accumulator write of the pass is done
  localparam int PASS_TAIL = 14;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_READ = 2'd2;
  localparam logic [1:0] SLOT_SEND = 2'd3;

  typedef struct packed {
    logic       tile;
    logic       zero;
    logic       a_bank;
    logic       b_bank;
    logic [3:0] a_slot;
    logic [3:0] b_slot;
    logic [1:0] a_format;
    logic [1:0] b_format;
  } mma_t;

  mma_t       accepted;
  logic [3:0] accepted_opcode;
  logic       accepted_mma;
  logic       accepted_drain;
  logic       accepted_illegal;
  logic       accepted_sees_register;
  logic       accepted_sees_buffer;

  logic       entry_valid;
  mma_t       entry;
  logic       entry_sees_register;
  logic       entry_sees_buffer;

  logic       pass_active;
  logic       pass_done;
  mma_t       pass;
  logic [8:0] pass_index;
  logic       pass_fetch;
  logic       pass_last_fetch;
  logic       pass_start;
  logic       pass_issue;
  logic       pass_near_end;

  logic [$clog2(PASS_TAIL+1)-1:0] tail_count [2];
  logic [1:0] tile_busy;

  logic [1:0] slot_state [2];
  logic       slot_order;
  logic       first_slot;
  logic       both_slots;
  logic       start_candidate_valid;
  logic       start_candidate;

  // Decode the accepted micro-op
  assign accepted_opcode = accept_data[3:0];
  assign accepted.tile = accept_data[4];
  assign accepted.zero = accept_data[5];
  assign accepted.a_bank = accept_data[6];
  assign accepted.b_bank = accept_data[7];
  assign accepted.a_slot = accept_data[11:8];
  assign accepted.b_slot = accept_data[15:12];
  assign accepted.a_format = accept_data[17:16];
  assign accepted.b_format = accept_data[19:18];
  assign accepted_mma = accept_valid && accepted_opcode == OPCODE_MMA && accepted.a_format != 2'd3 && accepted.b_format != 2'd3;
  assign accepted_drain = accept_valid && accepted_opcode == OPCODE_DRAIN;
  assign accepted_illegal = accept_valid && !accepted_mma && !accepted_drain;

  // Mark the beats held before the micro-op. A beat accepted on the same edge counts as later.
  assign accepted_sees_register = beat_held;
  assign accepted_sees_buffer = buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_uop <= 1'b0;
    end else if (accepted_illegal) begin
      bad_uop <= 1'b1;
    end
  end

  // Hold the next MMA in the entry until its fetch slot
  assign pass_start = entry_valid && (!pass_active || (pass_done && !pass_fetch));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (accepted_mma) begin
      entry_valid <= 1'b1;
    end else if (pass_start) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted_mma) begin
      entry <= accepted;
    end
  end

  // Age the load flags. A beat keeps its order when it moves to the buffer, and a new beat is always later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_sees_register <= 1'b0;
      entry_sees_buffer <= 1'b0;
    end else if (accepted_mma) begin
      entry_sees_register <= accepted_sees_register && beat_stays;
      entry_sees_buffer <= beat_to_buffer ? accepted_sees_register : accepted_sees_buffer;
    end else begin
      entry_sees_register <= entry_sees_register && beat_stays;
      entry_sees_buffer <= beat_to_buffer ? entry_sees_register : entry_sees_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_sees_register <= 1'b0;
      pass_sees_buffer <= 1'b0;
    end else if (pass_start) begin
      pass_sees_register <= entry_sees_register && beat_stays;
      pass_sees_buffer <= beat_to_buffer ? entry_sees_register : entry_sees_buffer;
    end else begin
      pass_sees_register <= pass_sees_register && beat_stays;
      pass_sees_buffer <= beat_to_buffer ? pass_sees_register : pass_sees_buffer;
    end
  end

  // Walk K-block, K-octet, i and j, one fetch every two cycles
  assign pass_last_fetch = pass_fetch && pass_index == 9'd511;
  assign pass_issue = pass_active && !pass_done && !pass_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_done <= 1'b0;
      pass_fetch <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      pass_done <= 1'b0;
      pass_fetch <= 1'b1;
    end else begin
      pass_fetch <= pass_issue;
      if (pass_last_fetch) begin
        pass_done <= 1'b1;
      end
      if (pass_done && !pass_fetch) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass <= entry;
      pass_index <= 9'd0;
    end else if (pass_issue) begin
      pass_index <= pass_index + 9'd1;
    end
  end

  // Drive the fetch of this cycle
  assign fetch_valid = pass_fetch;
  assign fetch_a_bank = pass.a_bank;
  assign fetch_b_bank = pass.b_bank;
  assign fetch_a_addr = {pass_index[8:6], pass_index[5:3]};
  assign fetch_b_addr = {pass_index[8:6], pass_index[2:0]};
  assign fetch_a_scale_addr = {pass.a_slot, pass_index[8], pass_index[5:3]};
  assign fetch_b_scale_addr = {pass.b_slot, pass_index[8], pass_index[2:0]};
  assign fetch_tile = pass.tile;
  assign fetch_zero = pass.zero && pass_index[8:6] == 3'd0;
  assign fetch_index = pass_index[5:0];
  assign fetch_a_format = pass.a_format;
  assign fetch_b_format = pass.b_format;

  // Open the window when an MMA accepted now can fetch within three cycles of its transfer
  always_comb begin
    if (!pass_active || pass_done) begin
      pass_near_end = 1'b1;
    end else if (pass_fetch) begin
      pass_near_end = pass_index >= 9'd510;
    end else begin
      pass_near_end = pass_index >= 9'd509;
    end
  end

  assign mma_window = !entry_valid && pass_near_end;

  // Count down the pipeline after the last fetch of each tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_count[0] <= '0;
      tail_count[1] <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (pass_last_fetch && pass.tile == 1'(t)) begin
          tail_count[t] <= PASS_TAIL[$clog2(PASS_TAIL+1)-1:0];
        end else if (tail_count[t] != '0) begin
          tail_count[t] <= tail_count[t] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tile_busy[t] = (pass_active && pass.tile == 1'(t)) || (entry_valid && entry.tile == 1'(t)) || (accepted_mma && accepted.tile == 1'(t)) || tail_count[t] != '0;
    end
  end

  // Hold back loads to banks that earlier MMAs still read
  always_comb begin
    bank_busy = 4'd0;
    if (accepted_mma) begin
      bank_busy[{1'b0, accepted.a_bank}] = 1'b1;
      bank_busy[{1'b1, accepted.b_bank}] = 1'b1;
    end
    if (entry_valid) begin
      bank_busy[{1'b0, entry.a_bank}] = 1'b1;
      bank_busy[{1'b1, entry.b_bank}] = 1'b1;
    end
    if (pass_active) begin
      bank_busy[{1'b0, pass.a_bank}] = 1'b1;
      bank_busy[{1'b1, pass.b_bank}] = 1'b1;
    end
  end

  // Hold back a scale beat while an earlier MMA still reads its slot and K-block
  always_comb begin
    logic [3:0] accepted_slot;
    logic [3:0] entry_slot;
    logic [3:0] pass_slot;
    accepted_slot = scale_beat_is_b ? accepted.b_slot : accepted.a_slot;
    entry_slot = scale_beat_is_b ? entry.b_slot : entry.a_slot;
    pass_slot = scale_beat_is_b ? pass.b_slot : pass.a_slot;
    scale_blocked = 1'b0;
    if (accepted_mma && !accepted_sees_register && accepted_slot == scale_beat[4:1]) begin
      scale_blocked = 1'b1;
    end
    if (entry_valid && !entry_sees_register && entry_slot == scale_beat[4:1]) begin
      scale_blocked = 1'b1;
    end
    if (pass_active && !pass_sees_register && pass_slot == scale_beat[4:1] && scale_beat[0] >= pass_index[8]) begin
      scale_blocked = 1'b1;
    end
    if (!scale_beat_valid) begin
      scale_blocked = 1'b0;
    end
  end

  // Keep one drain slot for each tile
  assign both_slots = slot_state[0] != SLOT_FREE && slot_state[1] != SLOT_FREE;
  assign first_slot = both_slots ? slot_order : slot_state[0] == SLOT_FREE;

  always_comb begin
    start_candidate_valid = 1'b0;
    start_candidate = first_slot;
    if (slot_state[first_slot] == SLOT_WAIT) begin
      start_candidate_valid = 1'b1;
    end else if (both_slots && slot_state[first_slot] == SLOT_SEND && slot_state[!first_slot] == SLOT_WAIT) begin
      start_candidate_valid = 1'b1;
      start_candidate = !first_slot;
    end
  end

  // Start a drain once every earlier pass on its tile has written its last value
  assign drain_start = start_candidate_valid && !drain_reading && !tile_busy[start_candidate];
  assign drain_start_tile = start_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state[0] <= SLOT_FREE;
      slot_state[1] <= SLOT_FREE;
      slot_order <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (accepted_drain && accepted.tile == 1'(t)) begin
          slot_state[t] <= SLOT_WAIT;
        end else if (drain_start && drain_start_tile == 1'(t)) begin
          slot_state[t] <= SLOT_READ;
        end else if (drain_reads_done && slot_state[t] == SLOT_READ) begin
          slot_state[t] <= SLOT_SEND;
        end else if (drain_last_taken && drain_last_tile == 1'(t)) begin
          slot_state[t] <= SLOT_FREE;
        end
      end
      if (accepted_drain) begin
        slot_order <= slot_state[!accepted.tile] == SLOT_FREE ? accepted.tile : !accepted.tile;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      drain_slot_busy[t] = slot_state[t] != SLOT_FREE;
      tile_draining[t] = slot_state[t] == SLOT_WAIT || slot_state[t] == SLOT_READ;
    end
  end

  assign busy = accept_valid || entry_valid || pass_active || tail_count[0] != '0 || tail_count[1] != '0 || drain_slot_busy != 2'd0;

  // Check the queue invariants
  logic checks_armed;

  mxu_check_arm u_check_arm (
    .clk(clk),
    .reset_n(rst_n),
    .armed(checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(accepted_mma && entry_valid))
        else $error("MMA accepted while the entry is full");
      assert (!(accepted_drain && slot_state[accepted.tile] != SLOT_FREE))
        else $error("DRAIN accepted into a busy slot");
    end
  end

endmodule
