// Ilorin-MXU operand generators
`timescale 1ns / 1ps
package mxu_stimulus_pkg;

  class mxu_stimulus;

    // Random element byte; specials (NaN, infinity) kept only at the given rate
    static function logic [7:0] random_element(input int special_percent);
      logic [7:0] x;
      x = 8'($urandom);
      if ($urandom_range(99) >= special_percent && x[6:2] == 5'h1F)
        x[6] = 1'b0;
      return x;
    endfunction

    static function logic [255:0] random_word(input int special_percent);
      logic [255:0] word;
      for (int index = 0; index < 32; index++)
        word[8*index +: 8] = random_element(special_percent);
      return word;
    endfunction

    static function logic [255:0] random_scales(input int low, input int high);
      logic [255:0] beat;
      for (int index = 0; index < 32; index++)
        beat[8*index +: 8] = 8'($urandom_range(high, low));
      return beat;
    endfunction

    // Element byte k of a K-octet, by kind: 0 random with some specials,
    // 1 subnormal-heavy, 2 MXINT8 extremes, 3 and 4 the alignment case on the
    // A and B sides, 5 E5M2 infinities and zeros
    static function logic [7:0] special_element(input int kind, input int k);
      logic [7:0] x;
      x = random_element(8);
      case (kind)
        1: if ($urandom_range(1) == 1) x[6:3] = 4'd0;
        2: case ($urandom_range(5))
             0: x = 8'h80;
             1: x = 8'h7F;
             2: x = 8'h00;
             3: x = 8'h81;
             4: x = 8'hFF;
             default: x = 8'h80;
           endcase
        3: case (k)
             0: x = 8'h78;
             1: x = 8'hF8;
             2: x = 8'h01;
             default: x = 8'($urandom_range(72, 48)) | (8'($urandom_range(1)) << 7);
           endcase
        4: case (k)
             0: x = 8'h78;
             1: x = 8'h78;
             2: x = 8'h01;
             default: x = 8'($urandom_range(79));
           endcase
        5: case ($urandom_range(299))
             0, 1: x = 8'h7C;
             2, 3: x = 8'hFC;
             4: x = 8'h7E;
             5, 6, 7, 8, 9, 10, 11, 12, 13, 14: x = 8'h00;
             default: x = random_element(0);
           endcase
        default: ;
      endcase
      return x;
    endfunction

    static function logic [255:0] special_word(input int kind);
      logic [255:0] word;
      for (int group = 0; group < 4; group++)
        for (int k = 0; k < 8; k++)
          word[64*group + 8*k +: 8] = special_element(kind, k);
      return word;
    endfunction

    // Scales with NaN, overflow and flush values at the given rate
    static function logic [255:0] special_scales(input int extreme_percent);
      logic [255:0] beat;
      for (int index = 0; index < 32; index++) begin
        if ($urandom_range(99) < extreme_percent)
          case ($urandom_range(4))
            0: beat[8*index +: 8] = 8'hFF;
            1: beat[8*index +: 8] = 8'hFE;
            2: beat[8*index +: 8] = 8'($urandom_range(3));
            3: beat[8*index +: 8] = 8'($urandom_range(200, 180));
            default: beat[8*index +: 8] = 8'($urandom_range(70, 50));
          endcase
        else
          beat[8*index +: 8] = 8'($urandom_range(134, 120));
      end
      return beat;
    endfunction

    // Specials of one kind, placed so that each K-octet of a row of A or a column of B holds at most one.
    // Row or column n has its own at octet n % 8, position (n / 4) % 8, so every lane meets one at every
    // product position. Kinds: 0 NaN in A, 1 NaN in B, 2 infinity in B times zero in A, 3 infinity in
    // A times zero in B. Zeros meet the infinities in rows or columns 0 to 15, nonzero values in 16 to 31.
    static function bit marked(input int index, input int octet, input int position);
      return octet == index % 8 && position == (index / 4) % 8;
    endfunction

    static function bit marked_by_any(input int octet, input int position);
      for (int index = 0; index < 32; index++)
        if (marked(index, octet, position))
          return 1;
      return 0;
    endfunction

    static function logic [7:0] nan_element(input logic [1:0] format);
      logic [7:0] x;
      x = {1'($urandom), 7'h7F};
      if (format == 2'd1)
        x[1:0] = 2'($urandom_range(3, 1));
      return x;
    endfunction

    static function logic [7:0] zero_element(input logic [1:0] format);
      return format == 2'd2 ? 8'h00 : {1'($urandom), 7'h00};
    endfunction

    static function logic [7:0] nonzero_element(input logic [1:0] format);
      logic [7:0] x;
      do
        x = random_element(0);
      while (format == 2'd2 ? x == 8'h00 : x[6:0] == 7'h00);
      return x;
    endfunction

    static function logic [7:0] isolated_element(input int kind, input bit b_side, input logic [1:0] format,
                                                 input int index, input int octet, input int position);
      bit own;
      bit zero_side;
      own = marked(index, octet, position);
      zero_side = (kind == 2 && !b_side) || (kind == 3 && b_side);
      if (own && (kind == 0 || kind == 1) && b_side == (kind == 1))
        return nan_element(format);
      if (own && (kind == 2 || kind == 3) && b_side == (kind == 2))
        return {1'($urandom), 7'h7C};
      if (zero_side && marked_by_any(octet, position))
        return index < 16 ? zero_element(format) : nonzero_element(format);
      return random_element(0);
    endfunction

    // Bank word 8o + g: element k of row (or column) 4g + r in byte 8r + k
    static function logic [255:0] isolated_word(input int kind, input bit b_side, input logic [1:0] format,
                                                input int word);
      logic [255:0] bits;
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 8; k++)
          bits[64*r + 8*k +: 8] = isolated_element(kind, b_side, format, 4*(word % 8) + r, word / 8, k);
      return bits;
    endfunction

    // Scales whose sum puts results on both sides of 2^-126
    static function logic [255:0] boundary_scales();
      logic [255:0] beat;
      for (int index = 0; index < 32; index++)
        beat[8*index +: 8] = 8'($urandom_range(70, 56));
      return beat;
    endfunction

  endclass

endpackage
