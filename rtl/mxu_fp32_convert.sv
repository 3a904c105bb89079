// Octet sum to FP32
module mxu_fp32_convert (
  input  logic [34:0] magnitude,
  input  logic        negative,
  input  logic [10:0] exponent,
  input  logic        nan,
  input  logic        infinity,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc00000;

  // Count leading zeros
  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd35;
    for (int i = 0; i < 35; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 6'(34 - i);
      end
    end
  end

  // Normalize and round to nearest even, dropping the leading one
  logic [33:0]        normalized;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [23:0]        rounded;
  logic signed [10:0] biased_exponent;

  assign normalized = 34'(magnitude << leading_zeros);
  assign guard = normalized[10];
  assign sticky = |normalized[9:0];
  assign round_up = guard && (sticky || normalized[11]);
  assign rounded = {1'b0, normalized[33:11]} + 24'(round_up);
  assign biased_exponent = signed'(exponent) - 11'(leading_zeros) + 11'(rounded[23]);

  // Select zero, overflow, flush or the rounded value
  always_comb begin
    if (nan) begin
      result = CANONICAL_NAN;
    end else if (infinity) begin
      result = {negative, 8'hff, 23'd0};
    end else if (magnitude == 35'd0) begin
      result = 32'd0;
    end else if (biased_exponent >= 11'sd255) begin
      result = {negative, 8'hff, 23'd0};
    end else if (biased_exponent <= 11'sd0) begin
      result = {negative, 31'd0};
    end else begin
      result = {negative, biased_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
