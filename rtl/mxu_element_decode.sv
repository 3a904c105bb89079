// Element decoder
module mxu_element_decode
  import mxu_pkg::*;
(
  input  logic [1:0] format,
  input  logic [7:0] element,
  output logic       sign,
  output logic [7:0] magnitude,
  output logic [5:0] top,
  output logic       zero,
  output logic       nan,
  output logic       infinity
);

  logic [3:0] e4m3_exponent;
  logic [2:0] e4m3_mantissa;
  logic [4:0] e5m2_exponent;
  logic [1:0] e5m2_mantissa;
  logic [7:0] integer_magnitude;

  assign e4m3_exponent = element[6:3];
  assign e4m3_mantissa = element[2:0];
  assign e5m2_exponent = element[6:2];
  assign e5m2_mantissa = element[1:0];
  assign integer_magnitude = element[7] ? 8'(-element) : element;

  // Left-align the magnitude and give the top as exponent plus width
  always_comb begin
    sign = element[7];
    nan = 1'b0;
    infinity = 1'b0;
    unique case (format)
      FORMAT_E4M3: begin
        magnitude = {e4m3_exponent != 4'd0, e4m3_mantissa, 4'b0000};
        top = (e4m3_exponent == 4'd0) ? -6'sd5 : 6'({2'b00, e4m3_exponent} - 6'd6);
        nan = (element[6:0] == 7'h7f);
      end
      FORMAT_E5M2: begin
        magnitude = {e5m2_exponent != 5'd0, e5m2_mantissa, 5'b00000};
        top = (e5m2_exponent == 5'd0) ? -6'sd13 : 6'({1'b0, e5m2_exponent} - 6'd14);
        nan = (e5m2_exponent == 5'd31) && (e5m2_mantissa != 2'd0);
        infinity = (e5m2_exponent == 5'd31) && (e5m2_mantissa == 2'd0);
      end
      default: begin
        magnitude = integer_magnitude;
        top = 6'sd2;
      end
    endcase
  end

  assign zero = (magnitude == 8'd0);

endmodule
