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

    // Scales whose sum puts results on both sides of 2^-126
    static function logic [255:0] boundary_scales();
      logic [255:0] beat;
      for (int index = 0; index < 32; index++)
        beat[8*index +: 8] = 8'($urandom_range(70, 56));
      return beat;
    endfunction

  endclass

endpackage
