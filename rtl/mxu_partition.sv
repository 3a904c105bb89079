// Partition: four lanes and two accumulator tiles
module mxu_partition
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // Register the reset once and fan it out
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the inputs
  logic         in_valid;
  logic         in_phase;
  logic         in_tile;
  logic         in_zero;
  logic [5:0]   in_index;
  logic [1:0]   in_a_format;
  logic [1:0]   in_b_format;
  logic [31:0]  in_a_elements;
  logic [127:0] in_b_elements;
  logic [7:0]   in_a_scale;
  logic [31:0]  in_b_scale;
  logic         in_drain_read;
  logic         in_drain_tile;
  logic [6:0]   in_drain_addr;
  logic         in_bist_enable;
  logic         in_bist_clear;
  logic         in_bist_write;
  logic         in_bist_read;
  logic         in_bist_data;
  logic [7:0]   in_bist_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_drain_read <= 1'b0;
      in_bist_enable <= 1'b0;
      in_bist_clear <= 1'b0;
      in_bist_write <= 1'b0;
      in_bist_read <= 1'b0;
    end else begin
      in_valid <= op_valid;
      in_drain_read <= drain_read;
      in_bist_enable <= bist_enable;
      in_bist_clear <= bist_clear;
      in_bist_write <= bist_write;
      in_bist_read <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    in_phase <= op_phase;
    in_tile <= op_tile;
    in_zero <= op_zero;
    in_index <= op_index;
    in_a_format <= op_a_format;
    in_b_format <= op_b_format;
    in_a_elements <= op_a_elements;
    in_b_elements <= op_b_elements;
    in_a_scale <= op_a_scale;
    in_b_scale <= op_b_scale;
    in_drain_tile <= drain_tile;
    in_drain_addr <= drain_addr;
    in_bist_data <= bist_data;
    in_bist_addr <= bist_addr;
  end

  // Follow each sub-block from its phase-1 beat to its last write
  logic                       phase0_load;
  logic                       phase1_load;
  logic [ACC_WRITE_LATENCY:2] stage_valid;
  logic                       stage_tile [2:ACC_WRITE_LATENCY];
  logic                       stage_zero [2:ACC_WRITE_LATENCY];
  logic [5:0]                 stage_index [2:ACC_WRITE_LATENCY];

  assign phase0_load = in_valid && !in_phase;
  assign phase1_load = in_valid && in_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ACC_WRITE_LATENCY-1:2], phase1_load};
    end
  end

  always_ff @(posedge clk) begin
    stage_tile[2] <= in_tile;
    stage_zero[2] <= in_zero;
    stage_index[2] <= in_index;
    for (int s = 3; s <= ACC_WRITE_LATENCY; s++) begin
      stage_tile[s] <= stage_tile[s-1];
      stage_zero[s] <= stage_zero[s-1];
      stage_index[s] <= stage_index[s-1];
    end
  end

  // Lanes
  logic [34:0] lane_magnitude [LANES];
  logic        lane_negative [LANES];
  logic [10:0] lane_exponent [LANES];
  logic        lane_nan [LANES];
  logic        lane_infinity [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mxu_lane u_lane (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .phase0_load(phase0_load),
      .phase1_load(phase1_load),
      .sum_load(stage_valid[2]),
      .a_format(in_a_format),
      .b_format(in_b_format),
      .a_elements(in_a_elements),
      .b_elements(in_b_elements[32*l +: 32]),
      .a_scale(in_a_scale),
      .b_scale(in_b_scale[8*l +: 8]),
      .sum_magnitude(lane_magnitude[l]),
      .sum_negative(lane_negative[l]),
      .sum_exponent(lane_exponent[l]),
      .sum_nan(lane_nan[l]),
      .sum_infinity(lane_infinity[l])
    );
  end

  // Read the old accumulator words, word 0 then word 1
  logic       pass_read;
  logic       pass_read_tile;
  logic [6:0] pass_read_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_read <= 1'b0;
    end else begin
      pass_read <= (phase1_load && !in_zero) || (stage_valid[2] && !stage_zero[2]);
    end
  end

  always_ff @(posedge clk) begin
    pass_read_tile <= phase1_load ? in_tile : stage_tile[2];
    pass_read_addr <= phase1_load ? {in_index, 1'b0} : {stage_index[2], 1'b1};
  end

  // Memory ports of both tiles
  logic        memory_read [2];
  logic [6:0]  memory_read_addr [2];
  logic [63:0] memory_read_data [2];
  logic        memory_write [2];
  logic        write_enable;
  logic        write_tile;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  for (genvar t = 0; t < 2; t++) begin : g_port
    logic pass_here;

    assign pass_here = pass_read && (pass_read_tile == t);
    assign memory_read[t] = pass_here || (in_drain_read && (in_drain_tile == t));
    assign memory_read_addr[t] = pass_here ? pass_read_addr : in_drain_addr;
    assign memory_write[t] = write_enable && (write_tile == t);
  end

  // Gate the shared stage clocks
  logic convert_load;
  logic add_load;
  logic write_load;
  logic convert_clk;
  logic add_clk;
  logic write_clk;

  assign convert_load = stage_valid[3] || stage_valid[4];
  assign add_load = stage_valid[4] || stage_valid[5];
  assign write_load = stage_valid[5] || stage_valid[6];

  mxu_clock_gate u_convert_gate (
    .clk(clk),
    .enable(convert_load || !reset_n),
    .scan_en(scan_en),
    .gated_clk(convert_clk)
  );

  mxu_clock_gate u_add_gate (
    .clk(clk),
    .enable(add_load || !reset_n),
    .scan_en(scan_en),
    .gated_clk(add_clk)
  );

  mxu_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load || !reset_n),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // Hold the old word, or +0.0 for a pass from zero
  logic [63:0] old_word;
  logic        old_tile;
  logic        old_zero;

  assign old_tile = stage_valid[3] ? stage_tile[3] : stage_tile[4];
  assign old_zero = stage_valid[3] ? stage_zero[3] : stage_zero[4];

  always_ff @(posedge convert_clk) begin
    old_word <= old_zero ? 64'd0 : memory_read_data[old_tile];
  end

  // Convert and accumulate, word 0 then word 1
  // Lanes h and h + 2 share one converter and adder. A lane's sum holds for two cycles, and word 1 is written a cycle after word 0.
  logic [63:0] accumulated;

  for (genvar half = 0; half < 2; half++) begin : g_word
    logic        second;
    logic [31:0] converted;
    logic [31:0] contribution;

    assign second = stage_valid[4];

    mxu_fp32_convert u_convert (
      .magnitude(second ? lane_magnitude[2 + half] : lane_magnitude[half]),
      .negative(second ? lane_negative[2 + half] : lane_negative[half]),
      .exponent(second ? lane_exponent[2 + half] : lane_exponent[half]),
      .nan(second ? lane_nan[2 + half] : lane_nan[half]),
      .infinity(second ? lane_infinity[2 + half] : lane_infinity[half]),
      .result(converted)
    );

    always_ff @(posedge convert_clk) begin
      contribution <= converted;
    end

    mxu_fp32_add u_add (
      .clk(add_clk),
      .accumulator(old_word[32*half +: 32]),
      .contribution(contribution),
      .result(accumulated[32*half +: 32])
    );
  end

  // Write the word
  always_ff @(posedge write_clk) begin
    write_data <= accumulated;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= stage_valid[5] || stage_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    write_tile <= stage_valid[5] ? stage_tile[5] : stage_tile[6];
    write_addr <= stage_valid[5] ? {stage_index[5], 1'b0} : {stage_index[6], 1'b1};
  end

  // Accumulator memories
  logic [1:0] memory_bist_fail;

  mxu_accumulator_memory u_accumulator0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read(memory_read[0]),
    .read_addr(memory_read_addr[0]),
    .read_data(memory_read_data[0]),
    .write(memory_write[0]),
    .write_addr(write_addr),
    .write_data(write_data),
    .bist_enable(in_bist_enable),
    .bist_clear(in_bist_clear),
    .bist_write(in_bist_write),
    .bist_read(in_bist_read),
    .bist_data(in_bist_data),
    .bist_addr(in_bist_addr),
    .bist_fail(memory_bist_fail[0])
  );

  mxu_accumulator_memory u_accumulator1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read(memory_read[1]),
    .read_addr(memory_read_addr[1]),
    .read_data(memory_read_data[1]),
    .write(memory_write[1]),
    .write_addr(write_addr),
    .write_data(write_data),
    .bist_enable(in_bist_enable),
    .bist_clear(in_bist_clear),
    .bist_write(in_bist_write),
    .bist_read(in_bist_read),
    .bist_data(in_bist_data),
    .bist_addr(in_bist_addr),
    .bist_fail(memory_bist_fail[1])
  );

  // The sticky bits are registers next to the pins
  assign bist_fail = memory_bist_fail;

  // Send the drain word
  logic drain_pending;
  logic drain_pending_tile;
  logic drain_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_pending <= 1'b0;
    end else begin
      drain_pending <= in_drain_read;
    end
  end

  always_ff @(posedge clk) begin
    drain_pending_tile <= in_drain_tile;
  end

  mxu_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_pending || !reset_n),
    .scan_en(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= memory_read_data[drain_pending_tile];
  end

  // Track the reset over the write latency for the assertions
  logic [ACC_WRITE_LATENCY:0] reset_history;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[ACC_WRITE_LATENCY-1:0], reset_n};
  end

  // Check that every sub-block writes word 0 and then word 1 on time
  logic beat_accepted;
  logic checks_armed;

  mxu_check_arm u_check_arm (
    .clk(clk),
    .reset_n(reset_n),
    .armed(checks_armed)
  );

  assign beat_accepted = op_valid && op_phase && reset_n;

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    $past(beat_accepted, ACC_WRITE_LATENCY) && (&reset_history[ACC_WRITE_LATENCY-1:0])
    |-> write_enable && !in_bist_enable && write_tile == $past(op_tile, ACC_WRITE_LATENCY)
        && write_addr == {$past(op_index, ACC_WRITE_LATENCY), 1'b0});

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    $past(beat_accepted, ACC_WRITE_LATENCY + 1) && (&reset_history[ACC_WRITE_LATENCY:0])
    |-> write_enable && !in_bist_enable && write_tile == $past(op_tile, ACC_WRITE_LATENCY + 1)
        && write_addr == {$past(op_index, ACC_WRITE_LATENCY + 1), 1'b1});

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    write_enable |-> (write_addr[0] ? $past(beat_accepted, ACC_WRITE_LATENCY + 1) : $past(beat_accepted, ACC_WRITE_LATENCY)));

  // Check the beat order and that a drain never meets a pass on one macro
  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    phase1_load |-> $past(phase0_load));

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    !(pass_read && in_drain_read && pass_read_tile == in_drain_tile));

  // Check the stage clock gates against the beats and drain reads at the pins
  // A stage is busy in the cycles that follow a phase-1 beat by its own number, with no reset in between.
  // The reset half is checked from rst_n below, so that a held reset_n cannot hide it.
  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    reset_n |-> u_convert_gate.enable == (($past(beat_accepted, 3) && (&reset_history[2:0]))
                                          || ($past(beat_accepted, 4) && (&reset_history[3:0]))));

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    reset_n |-> u_add_gate.enable == (($past(beat_accepted, 4) && (&reset_history[3:0]))
                                      || ($past(beat_accepted, 5) && (&reset_history[4:0]))));

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    reset_n |-> u_write_gate.enable == (($past(beat_accepted, 5) && (&reset_history[4:0]))
                                        || ($past(beat_accepted, 6) && (&reset_history[5:0]))));

  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    reset_n |-> u_drain_gate.enable == ($past(drain_read && reset_n, 2) && (&reset_history[1:0])));

  // Check that an old word is read for each accumulating sub-block and for no other
  assert property (@(posedge clk) disable iff (checks_armed !== 1'b1)
    pass_read == (($past(beat_accepted && !op_zero, 2) && reset_history[0])
                  || ($past(beat_accepted && !op_zero, 3) && (&reset_history[1:0]))));

  // Check that the BIST controls are low in every cycle of the partition's reset
  assert property (@(posedge clk)
    !rst_n |=> !bist_enable && !bist_write && !bist_read);

  // Check that every gate is open in the cycle after rst_n is sampled low
  assert property (@(posedge clk)
    !rst_n |=> u_convert_gate.enable && u_add_gate.enable && u_write_gate.enable && u_drain_gate.enable);

endmodule
