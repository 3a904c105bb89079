// FP32 accumulate, two stages
module mxu_fp32_add (
  input  logic        clk,
  input  logic [31:0] accumulator,
  input  logic [31:0] contribution,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc00000;

  // Classify the operands, taking subnormals as zeros
  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [22:0] a_fraction;
  logic        a_zero;
  logic        a_nan;
  logic        a_infinity;
  logic        c_sign;
  logic [7:0]  c_exponent;
  logic [22:0] c_fraction;
  logic        c_zero;
  logic        c_nan;
  logic        c_infinity;

  assign a_sign = accumulator[31];
  assign a_exponent = accumulator[30:23];
  assign a_fraction = accumulator[22:0];
  assign a_zero = (a_exponent == 8'd0);
  assign a_nan = (a_exponent == 8'hff) && (a_fraction != 23'd0);
  assign a_infinity = (a_exponent == 8'hff) && (a_fraction == 23'd0);
  assign c_sign = contribution[31];
  assign c_exponent = contribution[30:23];
  assign c_fraction = contribution[22:0];
  assign c_zero = (c_exponent == 8'd0);
  assign c_nan = (c_exponent == 8'hff) && (c_fraction != 23'd0);
  assign c_infinity = (c_exponent == 8'hff) && (c_fraction == 23'd0);

  // Align each operand to the other while the magnitudes are compared
  logic [30:0] a_magnitude;
  logic [30:0] c_magnitude;
  logic [23:0] a_significand;
  logic [23:0] c_significand;
  logic        swap;
  logic [26:0] a_aligned;
  logic [26:0] c_aligned;

  function automatic logic [26:0] align(input logic [23:0] significand, input logic [7:0] distance);
    logic [49:0] shifted;
    logic        sticky;
    shifted = {significand, 26'd0} >> distance;
    sticky = (distance > 8'd26) ? (significand != 24'd0) : (shifted[22:0] != 23'd0);
    return {shifted[49:24], shifted[23] || sticky};
  endfunction

  assign a_magnitude = a_zero ? 31'd0 : accumulator[30:0];
  assign c_magnitude = c_zero ? 31'd0 : contribution[30:0];
  assign a_significand = {!a_zero, a_magnitude[22:0]};
  assign c_significand = {!c_zero, c_magnitude[22:0]};
  assign swap = (c_magnitude > a_magnitude);
  assign a_aligned = align(a_significand, c_magnitude[30:23] - a_magnitude[30:23]);
  assign c_aligned = align(c_significand, a_magnitude[30:23] - c_magnitude[30:23]);

  // Take the larger operand and the aligned smaller one
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand;
  logic [26:0] aligned;

  assign big_sign = swap ? c_sign : a_sign;
  assign big_exponent = swap ? c_magnitude[30:23] : a_magnitude[30:23];
  assign big_significand = swap ? c_significand : a_significand;
  assign aligned = swap ? a_aligned : c_aligned;

  // Add or subtract the significands
  logic [27:0] raw_sum;

  assign raw_sum = (a_sign ^ c_sign) ? {1'b0, big_significand, 3'd0} - {1'b0, aligned} : {1'b0, big_significand, 3'd0} + {1'b0, aligned};

  // Hold the raw sum and the special cases
  logic [27:0] sum_raw;
  logic [7:0]  sum_exponent;
  logic        sum_sign;
  logic        sum_zero_sign;
  logic        sum_nan;
  logic        sum_infinity;
  logic        sum_infinity_sign;

  always_ff @(posedge clk) begin
    sum_raw <= raw_sum;
    sum_exponent <= big_exponent;
    sum_sign <= big_sign;
    sum_zero_sign <= a_sign && c_sign;
    sum_nan <= a_nan || c_nan || (a_infinity && c_infinity && (a_sign != c_sign));
    sum_infinity <= a_infinity || c_infinity;
    sum_infinity_sign <= a_infinity ? a_sign : c_sign;
  end

  // Count leading zeros
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (sum_raw[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  // Normalize and round to nearest even, dropping the leading one
  logic [26:0]        normalized;
  logic               round_up;
  logic [23:0]        rounded;
  logic signed [9:0]  biased_exponent;

  assign normalized = 27'(sum_raw << leading_zeros);
  assign round_up = normalized[3] && ((normalized[2:0] != 3'd0) || normalized[4]);
  assign rounded = {1'b0, normalized[26:4]} + 24'(round_up);
  assign biased_exponent = 10'(sum_exponent) + 10'sd1 - 10'(leading_zeros) + 10'(rounded[23]);

  // Select the special, zero, overflow, flush or rounded result
  always_comb begin
    if (sum_nan) begin
      result = CANONICAL_NAN;
    end else if (sum_infinity) begin
      result = {sum_infinity_sign, 8'hff, 23'd0};
    end else if (sum_raw == 28'd0) begin
      result = {sum_zero_sign, 31'd0};
    end else if (biased_exponent >= 10'sd255) begin
      result = {sum_sign, 8'hff, 23'd0};
    end else if (biased_exponent <= 10'sd0) begin
      result = {sum_sign, 31'd0};
    end else begin
      result = {sum_sign, biased_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
