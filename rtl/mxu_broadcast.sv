// Operand broadcast
module mxu_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fetch of this cycle
  input  logic         fetch_valid,
  input  logic         fetch_a_bank,
  input  logic         fetch_b_bank,
  input  logic         fetch_tile,
  input  logic         fetch_zero,
  input  logic [5:0]   fetch_index,
  input  logic [1:0]   fetch_a_format,
  input  logic [1:0]   fetch_b_format,

  // Read data in the cycle after the fetch
  input  logic [255:0] bank_read_data [4],
  input  logic [31:0]  scale_read_data [2],
  input  logic         forward_a_valid,
  input  logic [31:0]  forward_a_data,
  input  logic         forward_b_valid,
  input  logic [31:0]  forward_b_data,

  // Operand ports of the four partitions
  output logic         op_valid [4],
  output logic         op_phase [4],
  output logic         op_tile [4],
  output logic         op_zero [4],
  output logic [5:0]   op_index [4],
  output logic [1:0]   op_a_format [4],
  output logic [1:0]   op_b_format [4],
  output logic [31:0]  op_a_elements [4],
  output logic [127:0] op_b_elements [4],
  output logic [7:0]   op_a_scale [4],
  output logic [31:0]  op_b_scale [4]
);

  typedef struct packed {
    logic       a_bank;
    logic       b_bank;
    logic       tile;
    logic       zero;
    logic [5:0] index;
    logic [1:0] a_format;
    logic [1:0] b_format;
  } side_t;

  typedef struct packed {
    logic       phase;
    logic       tile;
    logic       zero;
    logic [5:0] index;
    logic [1:0] a_format;
    logic [1:0] b_format;
  } beat_t;

  logic         read_valid;
  side_t        read_side;
  logic         second_valid;
  side_t        second_side;
  logic         select_valid;
  side_t        select_side;
  logic         select_phase;
  logic [255:0] a_word;
  logic [255:0] b_word;

  logic         select_clock;
  logic         stage1_valid;
  beat_t        stage1_beat;
  logic [127:0] stage1_a;
  logic [127:0] stage1_b;
  logic [31:0]  stage1_a_scale;
  logic [31:0]  stage1_b_scale;

  logic         north_clock;
  logic         north_valid;
  beat_t        north_beat;
  logic [63:0]  north_a;
  logic [127:0] north_b;
  logic [15:0]  north_a_scale;
  logic [31:0]  north_b_scale;

  logic         south_clock;
  logic         south_valid;
  beat_t        south_beat;
  logic [63:0]  south_a;
  logic [127:0] south_b;
  logic [15:0]  south_a_scale;
  logic [31:0]  south_b_scale;

  logic         far_clock;
  logic         far_valid;
  beat_t        far_beat;
  logic [63:0]  far_a;
  logic [127:0] far_b;
  logic [15:0]  far_a_scale;
  logic [31:0]  far_b_scale;

  // Follow each fetch through the read cycle and the second phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      second_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      read_side <= {fetch_a_bank, fetch_b_bank, fetch_tile, fetch_zero, fetch_index, fetch_a_format, fetch_b_format};
    end
    if (read_valid) begin
      second_side <= read_side;
    end
  end

  // Select K values 0 to 3 in the read cycle and 4 to 7 in the next, while the macros hold the words
  assign select_valid = read_valid || second_valid;
  assign select_phase = second_valid;
  assign select_side = second_valid ? second_side : read_side;
  assign a_word = select_side.a_bank ? bank_read_data[1] : bank_read_data[0];
  assign b_word = select_side.b_bank ? bank_read_data[3] : bank_read_data[2];

  mxu_clock_gate u_select_gate (
    .clk(clk),
    .enable(select_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(select_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= select_valid;
    end
  end

  always_ff @(posedge select_clock) begin
    stage1_beat <= {select_phase, select_side.tile, select_side.zero, select_side.index, select_side.a_format, select_side.b_format};
    for (int g = 0; g < 4; g++) begin
      stage1_a[32 * g +: 32] <= a_word[64 * g + 32 * int'(select_phase) +: 32];
      stage1_b[32 * g +: 32] <= b_word[64 * g + 32 * int'(select_phase) +: 32];
    end
  end

  // Take the scales in the read cycle, since a scale write may follow in the next one
  always_ff @(posedge select_clock) begin
    if (read_valid) begin
      stage1_a_scale <= forward_a_valid ? forward_a_data : scale_read_data[0];
      stage1_b_scale <= forward_b_valid ? forward_b_data : scale_read_data[1];
    end
  end

  // Register the beat for the northern pair
  mxu_clock_gate u_north_gate (
    .clk(clk),
    .enable(stage1_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(north_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
      far_valid <= 1'b0;
    end else begin
      north_valid <= stage1_valid;
      south_valid <= stage1_valid;
      far_valid <= south_valid;
    end
  end

  always_ff @(posedge north_clock) begin
    north_beat <= stage1_beat;
    north_a <= stage1_a[63:0];
    north_b <= stage1_b;
    north_a_scale <= stage1_a_scale[15:0];
    north_b_scale <= stage1_b_scale;
  end

  // Register the beat twice for the southern pair, once before and once after the monitor
  mxu_clock_gate u_south_gate (
    .clk(clk),
    .enable(stage1_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(south_clock)
  );

  always_ff @(posedge south_clock) begin
    south_beat <= stage1_beat;
    south_a <= stage1_a[127:64];
    south_b <= stage1_b;
    south_a_scale <= stage1_a_scale[31:16];
    south_b_scale <= stage1_b_scale;
  end

  mxu_clock_gate u_far_gate (
    .clk(clk),
    .enable(south_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(far_clock)
  );

  always_ff @(posedge far_clock) begin
    far_beat <= south_beat;
    far_a <= south_a;
    far_b <= south_b;
    far_a_scale <= south_a_scale;
    far_b_scale <= south_b_scale;
  end

  // Drive the partition ports
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (p < 2) begin
        op_valid[p] = north_valid;
        op_phase[p] = north_beat.phase;
        op_tile[p] = north_beat.tile;
        op_zero[p] = north_beat.zero;
        op_index[p] = north_beat.index;
        op_a_format[p] = north_beat.a_format;
        op_b_format[p] = north_beat.b_format;
        op_a_elements[p] = north_a[32 * p +: 32];
        op_b_elements[p] = north_b;
        op_a_scale[p] = north_a_scale[8 * p +: 8];
        op_b_scale[p] = north_b_scale;
      end else begin
        op_valid[p] = far_valid;
        op_phase[p] = far_beat.phase;
        op_tile[p] = far_beat.tile;
        op_zero[p] = far_beat.zero;
        op_index[p] = far_beat.index;
        op_a_format[p] = far_beat.a_format;
        op_b_format[p] = far_beat.b_format;
        op_a_elements[p] = far_a[32 * (p - 2) +: 32];
        op_b_elements[p] = far_b;
        op_a_scale[p] = far_a_scale[8 * (p - 2) +: 8];
        op_b_scale[p] = far_b_scale;
      end
    end
  end

endmodule
