// Ilorin-MXU reference model
package mxu_model_pkg;

  localparam int ALIGN_BITS = 32;
  localparam int SCALE_BIAS_SUM = 254;

  localparam logic [1:0] FORMAT_E4M3 = 2'd0;
  localparam logic [1:0] FORMAT_E5M2 = 2'd1;
  localparam logic [1:0] FORMAT_MXINT8 = 2'd2;

  localparam logic [3:0] OPCODE_MMA = 4'd1;
  localparam logic [3:0] OPCODE_DRAIN = 4'd2;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_POS_INF = 32'h7F80_0000;
  localparam logic [31:0] FP32_NEG_INF = 32'hFF80_0000;
  localparam logic [31:0] FP32_POS_ZERO = 32'h0000_0000;

  typedef struct packed {
    logic              sign;
    logic              nan;
    logic              inf;
    logic [8:0]        magnitude;
    logic signed [7:0] exponent;
  } element_t;

  // Element decoding

  function automatic int magnitude_width(input logic [1:0] format);
    case (format)
      FORMAT_E4M3: return 4;
      FORMAT_E5M2: return 3;
      default: return 8;
    endcase
  endfunction

  function automatic element_t decode_element(input logic [7:0] x, input logic [1:0] format);
    element_t element;
    element = '0;
    element.sign = x[7];
    case (format)
      FORMAT_E4M3: begin
        if (x[6:3] == 4'd15 && x[2:0] == 3'd7) begin
          element.nan = 1'b1;
        end else if (x[6:3] == 4'd0) begin
          element.magnitude = {6'd0, x[2:0]};
          element.exponent = -8'sd9;
        end else begin
          element.magnitude = 9'd8 + {6'd0, x[2:0]};
          element.exponent = 8'($signed({4'd0, x[6:3]}) - 10);
        end
      end
      FORMAT_E5M2: begin
        if (x[6:2] == 5'd31) begin
          if (x[1:0] == 2'd0)
            element.inf = 1'b1;
          else
            element.nan = 1'b1;
        end else if (x[6:2] == 5'd0) begin
          element.magnitude = {7'd0, x[1:0]};
          element.exponent = -8'sd16;
        end else begin
          element.magnitude = 9'd4 + {7'd0, x[1:0]};
          element.exponent = 8'($signed({3'd0, x[6:2]}) - 17);
        end
      end
      default: begin
        element.sign = x[7];
        element.magnitude = x[7] ? 9'(-$signed({1'b1, x})) : {1'b0, x};
        element.exponent = -8'sd6;
      end
    endcase
    return element;
  endfunction

  // Rounding to FP32

  // Round (magnitude + sticky) x 2^exponent to a 24-bit significand, ties to
  // even, then flush below 2^-126 and saturate to infinity at 2^128.
  function automatic logic [31:0] round_to_fp32(input logic sign, input logic [127:0] magnitude,
                                               input int exponent);
    int top;
    int shift;
    logic [127:0] significand;
    logic round_bit;
    logic sticky;
    int unbiased;

    if (magnitude == 0)
      return {sign, 31'd0};

    top = 0;
    for (int bit_index = 127; bit_index >= 0; bit_index--) begin
      if (magnitude[bit_index]) begin
        top = bit_index;
        break;
      end
    end

    if (top > 23) begin
      shift = top - 23;
      significand = magnitude >> shift;
      round_bit = magnitude[shift-1];
      sticky = 1'b0;
      if (shift > 1)
        sticky = (magnitude & ((128'd1 << (shift - 1)) - 128'd1)) != 0;
      if (round_bit && (sticky || significand[0]))
        significand = significand + 1;
      if (significand[24]) begin
        significand = significand >> 1;
        shift = shift + 1;
      end
      exponent = exponent + shift;
    end else begin
      significand = magnitude << (23 - top);
      exponent = exponent - (23 - top);
    end

    unbiased = exponent + 23;
    if (unbiased >= 128)
      return sign ? FP32_NEG_INF : FP32_POS_INF;
    if (unbiased < -126)
      return {sign, 31'd0};
    return {sign, 8'(unbiased + 127), significand[22:0]};
  endfunction

  // Dot product of one K-octet

  // Octet bytes are packed with element k in bits 8k+7:8k.
  function automatic logic [31:0] octet_contribution(input logic [1:0] a_format,
                                                    input logic [1:0] b_format,
                                                    input logic [63:0] a_octet,
                                                    input logic [63:0] b_octet,
                                                    input logic [7:0] a_scale,
                                                    input logic [7:0] b_scale);
    element_t a;
    element_t b;
    logic nan;
    logic positive_inf;
    logic negative_inf;
    logic any_nonzero;
    int width_sum;
    int top;
    int product_top [8];
    longint unsigned product [8];
    logic product_sign [8];
    longint sum;
    longint unsigned term;
    int shift;
    logic [127:0] sum_magnitude;

    nan = 1'b0;
    positive_inf = 1'b0;
    negative_inf = 1'b0;
    any_nonzero = 1'b0;
    top = -1000;
    width_sum = magnitude_width(a_format) + magnitude_width(b_format);

    // Classify the eight products
    for (int k = 0; k < 8; k++) begin
      a = decode_element(a_octet[8*k +: 8], a_format);
      b = decode_element(b_octet[8*k +: 8], b_format);
      product_sign[k] = a.sign ^ b.sign;
      product[k] = 0;
      product_top[k] = 0;
      if (a.nan || b.nan) begin
        nan = 1'b1;
      end else if (a.inf || b.inf) begin
        if ((a.inf && !b.inf && b.magnitude == 0) || (b.inf && !a.inf && a.magnitude == 0))
          nan = 1'b1;
        else if (product_sign[k])
          negative_inf = 1'b1;
        else
          positive_inf = 1'b1;
      end else begin
        product[k] = longint'(a.magnitude) * longint'(b.magnitude);
        product_top[k] = int'(a.exponent) + int'(b.exponent) + width_sum;
        if (product[k] != 0) begin
          any_nonzero = 1'b1;
          if (product_top[k] > top)
            top = product_top[k];
        end
      end
    end

    if (nan || (positive_inf && negative_inf) || a_scale == 8'hFF || b_scale == 8'hFF)
      return FP32_NAN;
    if (positive_inf)
      return FP32_POS_INF;
    if (negative_inf)
      return FP32_NEG_INF;
    if (!any_nonzero)
      return FP32_POS_ZERO;

    // Align to ALIGN_BITS below the largest top and truncate
    sum = 0;
    for (int k = 0; k < 8; k++) begin
      if (product[k] != 0) begin
        shift = product_top[k] - width_sum + ALIGN_BITS - top;
        if (shift >= 0)
          term = product[k] << shift;
        else if (shift > -64)
          term = product[k] >> (-shift);
        else
          term = 0;
        if (product_sign[k])
          sum = sum - longint'(term);
        else
          sum = sum + longint'(term);
      end
    end

    if (sum == 0)
      return FP32_POS_ZERO;
    sum_magnitude = (sum < 0) ? 128'(-sum) : 128'(sum);
    return round_to_fp32(sum < 0, sum_magnitude,
                         top - ALIGN_BITS + int'(a_scale) + int'(b_scale) - SCALE_BIAS_SUM);
  endfunction

  // FP32 accumulate

  function automatic logic [31:0] fp32_add(input logic [31:0] x, input logic [31:0] y);
    logic x_nan;
    logic y_nan;
    logic x_inf;
    logic y_inf;
    logic x_zero;
    logic y_zero;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [127:0] larger_significand;
    logic [127:0] smaller_significand;
    logic [127:0] total;
    int distance;

    x_nan = x[30:23] == 8'hFF && x[22:0] != 0;
    y_nan = y[30:23] == 8'hFF && y[22:0] != 0;
    x_inf = x[30:23] == 8'hFF && x[22:0] == 0;
    y_inf = y[30:23] == 8'hFF && y[22:0] == 0;
    x_zero = x[30:23] == 8'h00;
    y_zero = y[30:23] == 8'h00;

    if (x_nan || y_nan || (x_inf && y_inf && x[31] != y[31]))
      return FP32_NAN;
    if (x_inf)
      return x;
    if (y_inf)
      return y;

    // Subnormal operands count as zeros of their sign
    if (x_zero && y_zero)
      return (x[31] && y[31]) ? 32'h8000_0000 : FP32_POS_ZERO;
    if (x_zero)
      return y;
    if (y_zero)
      return x;

    if (x[30:0] >= y[30:0]) begin
      larger = x;
      smaller = y;
    end else begin
      larger = y;
      smaller = x;
    end
    distance = int'(larger[30:23]) - int'(smaller[30:23]);

    // Keep 64 guard bits, so an operand shifted further only marks the sticky bit
    larger_significand = 128'({1'b1, larger[22:0]}) << 64;
    if (distance > 64)
      smaller_significand = 128'd1;
    else
      smaller_significand = (128'({1'b1, smaller[22:0]}) << 64) >> distance;

    if (larger[31] == smaller[31])
      total = larger_significand + smaller_significand;
    else
      total = larger_significand - smaller_significand;

    if (total == 0)
      return FP32_POS_ZERO;
    return round_to_fp32(larger[31], total, int'(larger[30:23]) - 127 - 23 - 64);
  endfunction

  // Operand access

  function automatic logic [63:0] a_octet_of(input logic [255:0] word, input int row);
    return word[64*(row % 4) +: 64];
  endfunction

  function automatic logic [63:0] b_octet_of(input logic [255:0] word, input int column);
    return word[64*(column % 4) +: 64];
  endfunction

  // Micro-op fields

  function automatic logic [63:0] mma_uop(input int tile, input bit zero, input int a_bank,
                                         input int b_bank, input int a_slot, input int b_slot,
                                         input logic [1:0] a_format, input logic [1:0] b_format);
    logic [63:0] uop;
    uop = '0;
    uop[3:0] = OPCODE_MMA;
    uop[4] = tile[0];
    uop[5] = zero;
    uop[6] = a_bank[0];
    uop[7] = b_bank[0];
    uop[11:8] = a_slot[3:0];
    uop[15:12] = b_slot[3:0];
    uop[17:16] = a_format;
    uop[19:18] = b_format;
    return uop;
  endfunction

  function automatic logic [63:0] drain_uop(input int tile);
    logic [63:0] uop;
    uop = '0;
    uop[3:0] = OPCODE_DRAIN;
    uop[4] = tile[0];
    return uop;
  endfunction

  function automatic bit uop_is_good_mma(input logic [63:0] uop);
    return uop[3:0] == OPCODE_MMA && uop[17:16] != 2'd3 && uop[19:18] != 2'd3;
  endfunction

  function automatic bit uop_is_drain(input logic [63:0] uop);
    return uop[3:0] == OPCODE_DRAIN;
  endfunction

  // Load address decoding

  typedef enum int {
    TARGET_A_BANK,
    TARGET_B_BANK,
    TARGET_A_SCALE,
    TARGET_B_SCALE,
    TARGET_NONE
  } load_target_t;

  function automatic load_target_t load_target(input logic [8:0] address);
    if (address < 9'h080)
      return TARGET_A_BANK;
    if (address < 9'h100)
      return TARGET_B_BANK;
    if (address < 9'h120)
      return TARGET_A_SCALE;
    if (address < 9'h140)
      return TARGET_B_SCALE;
    return TARGET_NONE;
  endfunction

  // Whether an MMA reads the bank or scale slot that a load writes
  function automatic bit load_feeds_mma(input logic [8:0] address, input logic [63:0] uop);
    if (!uop_is_good_mma(uop))
      return 0;
    case (load_target(address))
      TARGET_A_BANK: return address[6] == uop[6];
      TARGET_B_BANK: return address[6] == uop[7];
      TARGET_A_SCALE: return address[4:1] == uop[11:8];
      TARGET_B_SCALE: return address[4:1] == uop[15:12];
      default: return 0;
    endcase
  endfunction

  // Unit state

  class mxu_unit_model;
    logic [255:0] a_bank [2][64];
    logic [255:0] b_bank [2][64];
    logic [255:0] a_scale [16][2];
    logic [255:0] b_scale [16][2];
    logic [31:0] tile [2][32][32];

    bit a_bank_known [2][64];
    bit b_bank_known [2][64];
    bit a_scale_known [16][2];
    bit b_scale_known [16][2];
    bit tile_known [2];

    int bad_uops;
    int bad_loads;

    function new();
      forget_all();
    endfunction

    // Mark every memory undefined, as after a core reset
    function void forget_all();
      for (int bank = 0; bank < 2; bank++)
        for (int word = 0; word < 64; word++) begin
          a_bank_known[bank][word] = 0;
          b_bank_known[bank][word] = 0;
        end
      for (int slot = 0; slot < 16; slot++)
        for (int block = 0; block < 2; block++) begin
          a_scale_known[slot][block] = 0;
          b_scale_known[slot][block] = 0;
        end
      tile_known[0] = 0;
      tile_known[1] = 0;
    endfunction

    // Set every memory to zero, as after a complete BIST session
    function void clear_all();
      for (int bank = 0; bank < 2; bank++)
        for (int word = 0; word < 64; word++) begin
          a_bank[bank][word] = '0;
          b_bank[bank][word] = '0;
          a_bank_known[bank][word] = 1;
          b_bank_known[bank][word] = 1;
        end
      for (int slot = 0; slot < 16; slot++)
        for (int block = 0; block < 2; block++) begin
          a_scale[slot][block] = '0;
          b_scale[slot][block] = '0;
          a_scale_known[slot][block] = 1;
          b_scale_known[slot][block] = 1;
        end
      for (int t = 0; t < 2; t++) begin
        for (int row = 0; row < 32; row++)
          for (int column = 0; column < 32; column++)
            tile[t][row][column] = '0;
        tile_known[t] = 1;
      end
    endfunction

    function void load(input logic [8:0] address, input logic [255:0] data);
      case (load_target(address))
        TARGET_A_BANK: begin
          a_bank[address[6]][address[5:0]] = data;
          a_bank_known[address[6]][address[5:0]] = 1;
        end
        TARGET_B_BANK: begin
          b_bank[address[6]][address[5:0]] = data;
          b_bank_known[address[6]][address[5:0]] = 1;
        end
        TARGET_A_SCALE: begin
          a_scale[address[4:1]][address[0]] = data;
          a_scale_known[address[4:1]][address[0]] = 1;
        end
        TARGET_B_SCALE: begin
          b_scale[address[4:1]][address[0]] = data;
          b_scale_known[address[4:1]][address[0]] = 1;
        end
        default: bad_loads++;
      endcase
    endfunction

    function bit operands_known(input int a_index, input int b_index, input int a_slot,
                                input int b_slot);
      for (int word = 0; word < 64; word++)
        if (!a_bank_known[a_index][word] || !b_bank_known[b_index][word])
          return 0;
      for (int block = 0; block < 2; block++)
        if (!a_scale_known[a_slot][block] || !b_scale_known[b_slot][block])
          return 0;
      return 1;
    endfunction

    static function logic [31:0] accumulate_octet(input logic [31:0] accumulator,
                                                  input logic [1:0] a_format,
                                                  input logic [1:0] b_format,
                                                  input logic [63:0] a_octet,
                                                  input logic [63:0] b_octet,
                                                  input logic [7:0] a_scale,
                                                  input logic [7:0] b_scale);
      return fp32_add(accumulator,
                      octet_contribution(a_format, b_format, a_octet, b_octet, a_scale, b_scale));
    endfunction

    static function logic [31:0] to_fp32(input logic sign, input logic [127:0] magnitude,
                                         input int exponent);
      return round_to_fp32(sign, magnitude, exponent);
    endfunction

    // Run one pass: C' = pass(C, A, B, scales, formats, zero)
    function void pass(input int t, input bit zero, input int a_index, input int b_index,
                       input int a_slot, input int b_slot, input logic [1:0] a_format,
                       input logic [1:0] b_format);
      logic [31:0] value;
      logic [7:0] row_scale;
      logic [7:0] column_scale;
      int block;

      tile_known[t] = (zero || tile_known[t]) && operands_known(a_index, b_index, a_slot, b_slot);
      for (int row = 0; row < 32; row++)
        for (int column = 0; column < 32; column++) begin
          value = zero ? FP32_POS_ZERO : tile[t][row][column];
          for (int octet = 0; octet < 8; octet++) begin
            block = octet / 4;
            row_scale = a_scale[a_slot][block][8*row +: 8];
            column_scale = b_scale[b_slot][block][8*column +: 8];
            value = accumulate_octet(
                value, a_format, b_format, a_octet_of(a_bank[a_index][8*octet + row/4], row),
                b_octet_of(b_bank[b_index][8*octet + column/4], column), row_scale,
                column_scale);
          end
          tile[t][row][column] = value;
        end
    endfunction

    // Apply one accepted micro-op; a DRAIN needs no change of state
    function void micro_op(input logic [63:0] uop);
      if (uop_is_good_mma(uop))
        pass(uop[4], uop[5], uop[6], uop[7], uop[11:8], uop[15:12], uop[17:16], uop[19:18]);
      else if (!uop_is_drain(uop))
        bad_uops++;
    endfunction

    // Beat b = 16i + 2j + h of a DRAIN
    function logic [255:0] drain_beat(input int t, input int beat);
      logic [255:0] data;
      int i;
      int j;
      int h;
      i = beat / 16;
      j = (beat % 16) / 2;
      h = beat % 2;
      for (int p = 0; p < 4; p++) begin
        data[64*p +: 32] = tile[t][4*i + p][4*j + 2*h];
        data[64*p + 32 +: 32] = tile[t][4*i + p][4*j + 2*h + 1];
      end
      return data;
    endfunction
  endclass

endpackage
