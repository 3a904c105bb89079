// Lane: octet dot product
module mxu_lane
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        phase0_load,
  input  logic        phase1_load,
  input  logic        sum_load,
  input  logic [1:0]  a_format,
  input  logic [1:0]  b_format,
  input  logic [31:0] a_elements,
  input  logic [31:0] b_elements,
  input  logic [7:0]  a_scale,
  input  logic [7:0]  b_scale,
  output logic [34:0] sum_magnitude,
  output logic        sum_negative,
  output logic [10:0] sum_exponent,
  output logic        sum_nan,
  output logic        sum_infinity
);

  localparam int PRODUCTS = 2 * LANE_ELEMENTS;
  localparam logic signed [6:0] TOP_NONE = -7'sd64;

  // Decode and multiply the beat's four pairs
  logic [LANE_ELEMENTS-1:0]      product_sign;
  logic [LANE_ELEMENTS-1:0]      product_nonzero;
  logic [LANE_ELEMENTS-1:0]      product_nan;
  logic [LANE_ELEMENTS-1:0]      product_infinity;
  logic [15:0]                   product [LANE_ELEMENTS];
  logic signed [6:0]             product_top [LANE_ELEMENTS];

  for (genvar k = 0; k < LANE_ELEMENTS; k++) begin : g_product
    logic       a_sign;
    logic [7:0] a_magnitude;
    logic [5:0] a_top;
    logic       a_zero;
    logic       a_nan;
    logic       a_infinity;
    logic       b_sign;
    logic [7:0] b_magnitude;
    logic [5:0] b_top;
    logic       b_zero;
    logic       b_nan;
    logic       b_infinity;

    mxu_element_decode u_decode_a (
      .format(a_format),
      .element(a_elements[8*k +: 8]),
      .sign(a_sign),
      .magnitude(a_magnitude),
      .top(a_top),
      .zero(a_zero),
      .nan(a_nan),
      .infinity(a_infinity)
    );

    mxu_element_decode u_decode_b (
      .format(b_format),
      .element(b_elements[8*k +: 8]),
      .sign(b_sign),
      .magnitude(b_magnitude),
      .top(b_top),
      .zero(b_zero),
      .nan(b_nan),
      .infinity(b_infinity)
    );

    assign product[k] = a_magnitude * b_magnitude;
    assign product_top[k] = 7'(signed'(a_top)) + 7'(signed'(b_top));
    assign product_sign[k] = a_sign ^ b_sign;
    assign product_nonzero[k] = !a_zero && !b_zero;
    assign product_nan[k] = a_nan || b_nan || (a_infinity && b_zero) || (b_infinity && a_zero);
    assign product_infinity[k] = a_infinity || b_infinity;
  end

  // Find the largest top among nonzero products
  logic signed [6:0] masked_top [LANE_ELEMENTS];
  logic signed [6:0] pair_top [2];
  logic signed [6:0] beat_top;
  logic              beat_nonzero;

  for (genvar k = 0; k < LANE_ELEMENTS; k++) begin : g_masked_top
    assign masked_top[k] = product_nonzero[k] ? product_top[k] : TOP_NONE;
  end

  assign pair_top[0] = (masked_top[0] >= masked_top[1]) ? masked_top[0] : masked_top[1];
  assign pair_top[1] = (masked_top[2] >= masked_top[3]) ? masked_top[2] : masked_top[3];
  assign beat_top = (pair_top[0] >= pair_top[1]) ? pair_top[0] : pair_top[1];
  assign beat_nonzero = |product_nonzero;

  // Collect the beat's special products
  logic beat_nan;
  logic beat_positive_infinity;
  logic beat_negative_infinity;

  assign beat_nan = |product_nan;
  assign beat_positive_infinity = |(product_infinity & ~product_sign);
  assign beat_negative_infinity = |(product_infinity & product_sign);

  // Gate the stage clocks
  logic phase0_clk;
  logic phase1_clk;
  logic sum_clk;

  mxu_clock_gate u_phase0_gate (
    .clk(clk),
    .enable(phase0_load || !reset_n),
    .scan_en(scan_en),
    .gated_clk(phase0_clk)
  );

  mxu_clock_gate u_phase1_gate (
    .clk(clk),
    .enable(phase1_load || !reset_n),
    .scan_en(scan_en),
    .gated_clk(phase1_clk)
  );

  mxu_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_load || !reset_n),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  // Check that each gate opens for its own load and in reset, and at no other edge
  assert property (@(posedge clk)
    !$isunknown({reset_n, phase0_load, phase1_load, sum_load})
    |-> u_phase0_gate.enable == (phase0_load || !reset_n)
    && u_phase1_gate.enable == (phase1_load || !reset_n)
    && u_sum_gate.enable == (sum_load || !reset_n));

  // Hold the phase-0 products
  logic [15:0]              phase0_product [LANE_ELEMENTS];
  logic signed [6:0]        phase0_top [LANE_ELEMENTS];
  logic [LANE_ELEMENTS-1:0] phase0_sign;
  logic signed [6:0]        phase0_max;
  logic                     phase0_nonzero;
  logic                     phase0_nan;
  logic                     phase0_positive_infinity;
  logic                     phase0_negative_infinity;

  always_ff @(posedge phase0_clk) begin
    phase0_product <= product;
    phase0_top <= product_top;
    phase0_sign <= product_sign;
    phase0_max <= beat_top;
    phase0_nonzero <= beat_nonzero;
    phase0_nan <= beat_nan;
    phase0_positive_infinity <= beat_positive_infinity;
    phase0_negative_infinity <= beat_negative_infinity;
  end

  // Take the octet top from the phase holding the largest product
  logic             octet_top_phase0;
  logic signed [6:0] octet_top;
  logic [5:0]       shift [PRODUCTS];

  function automatic logic [5:0] clamp_shift(input logic signed [7:0] distance);
    if (distance < 0) begin
      return 6'd0;
    end
    if (distance > 8'sd32) begin
      return 6'd32;
    end
    return distance[5:0];
  endfunction

  assign octet_top_phase0 = phase0_nonzero && (!beat_nonzero || phase0_max >= beat_top);
  assign octet_top = octet_top_phase0 ? phase0_max : beat_top;

  for (genvar k = 0; k < LANE_ELEMENTS; k++) begin : g_shift
    logic signed [7:0] phase0_from_phase0;
    logic signed [7:0] phase0_from_phase1;
    logic signed [7:0] phase1_from_phase0;
    logic signed [7:0] phase1_from_phase1;

    assign phase0_from_phase0 = 8'(phase0_max) - 8'(phase0_top[k]);
    assign phase0_from_phase1 = 8'(beat_top) - 8'(phase0_top[k]);
    assign phase1_from_phase0 = 8'(phase0_max) - 8'(product_top[k]);
    assign phase1_from_phase1 = 8'(beat_top) - 8'(product_top[k]);
    assign shift[k] = clamp_shift(octet_top_phase0 ? phase0_from_phase0 : phase0_from_phase1);
    assign shift[LANE_ELEMENTS + k] = clamp_shift(octet_top_phase0 ? phase1_from_phase0 : phase1_from_phase1);
  end

  // Combine the special cases of the octet and its scales
  logic octet_nan;
  logic octet_infinity;
  logic positive_infinity;
  logic negative_infinity;
  logic scale_nan;

  assign positive_infinity = phase0_positive_infinity || beat_positive_infinity;
  assign negative_infinity = phase0_negative_infinity || beat_negative_infinity;
  assign scale_nan = (a_scale == 8'hff) || (b_scale == 8'hff);
  assign octet_nan = phase0_nan || beat_nan || scale_nan || (positive_infinity && negative_infinity);
  assign octet_infinity = positive_infinity || negative_infinity;

  // Hold the phase-1 products and the alignment
  logic [15:0]              phase1_product [LANE_ELEMENTS];
  logic [LANE_ELEMENTS-1:0] phase1_sign;
  logic [5:0]               aligned_shift [PRODUCTS];
  logic signed [6:0]        aligned_top;
  logic [8:0]               scale_sum;
  logic                     aligned_nan;
  logic                     aligned_infinity;
  logic                     aligned_infinity_negative;

  always_ff @(posedge phase1_clk) begin
    phase1_product <= product;
    phase1_sign <= product_sign;
    aligned_shift <= shift;
    aligned_top <= octet_top;
    scale_sum <= {1'b0, a_scale} + {1'b0, b_scale};
    aligned_nan <= octet_nan;
    aligned_infinity <= octet_infinity;
    aligned_infinity_negative <= negative_infinity;
  end

  // Truncate every product to the alignment window
  logic [ALIGN_WIDTH-1:0]  aligned [PRODUCTS];
  logic [PRODUCTS-1:0]     aligned_sign;

  for (genvar k = 0; k < LANE_ELEMENTS; k++) begin : g_align
    assign aligned[k] = {phase0_product[k], 16'd0} >> aligned_shift[k];
    assign aligned[LANE_ELEMENTS + k] = {phase1_product[k], 16'd0} >> aligned_shift[LANE_ELEMENTS + k];
  end

  assign aligned_sign = {phase1_sign, phase0_sign};

  // Reduce the signed products to carry-save form, adding one for each negated term
  localparam int SUM_WIDTH = 36;

  function automatic logic [2*SUM_WIDTH-1:0] compress(input logic [SUM_WIDTH-1:0] x, input logic [SUM_WIDTH-1:0] y, input logic [SUM_WIDTH-1:0] z);
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [SUM_WIDTH-1:0] term [PRODUCTS + 1];
  logic [SUM_WIDTH-1:0] level1 [6];
  logic [SUM_WIDTH-1:0] level2 [4];
  logic [SUM_WIDTH-1:0] level3 [3];
  logic [SUM_WIDTH-1:0] level4 [2];
  logic [SUM_WIDTH-1:0] borrow [2];

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_term
    assign term[k] = aligned_sign[k] ? ~SUM_WIDTH'(aligned[k]) : SUM_WIDTH'(aligned[k]);
  end

  always_comb begin
    term[PRODUCTS] = '0;
    for (int k = 0; k < PRODUCTS; k++) begin
      term[PRODUCTS] = term[PRODUCTS] + SUM_WIDTH'(aligned_sign[k]);
    end
  end

  assign {level1[1], level1[0]} = compress(term[0], term[1], term[2]);
  assign {level1[3], level1[2]} = compress(term[3], term[4], term[5]);
  assign {level1[5], level1[4]} = compress(term[6], term[7], term[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign {borrow[1], borrow[0]} = compress(level4[0], level4[1], '1);

  // Resolve the sum and the sum less one side by side, to take the magnitude without a second carry chain
  logic [SUM_WIDTH-1:0] octet_sum;
  logic [34:0]          octet_sum_less_one;

  assign octet_sum = level4[0] + level4[1];
  assign octet_sum_less_one = 35'(borrow[0] + borrow[1]);

  // Hold the sum as sign and magnitude
  logic signed [10:0] octet_exponent;

  assign octet_exponent = 11'(aligned_top) + 11'(scale_sum) - 11'sd125;

  always_ff @(posedge sum_clk) begin
    sum_negative <= aligned_infinity ? aligned_infinity_negative : octet_sum[SUM_WIDTH-1];
    sum_magnitude <= octet_sum[SUM_WIDTH-1] ? ~octet_sum_less_one : octet_sum[34:0];
    sum_exponent <= octet_exponent;
    sum_nan <= aligned_nan;
    sum_infinity <= aligned_infinity;
  end

endmodule
