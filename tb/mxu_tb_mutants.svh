// Clock gate and pipeline tests

  // Load one four-element group into every group of both banks, and run a pass from zero
  task automatic masked_zero_pass(input string name, input int tile, input logic [31:0] a_group,
                                  input logic [31:0] b_group, input logic [1:0] a_format,
                                  input logic [1:0] b_format);
    int slot;
    slot = 4 + tile;
    for (int word = 0; word < 64; word++) begin
      load_queue.push_back(beat_of(a_bank_address(tile, word), {8{a_group}}));
      load_queue.push_back(beat_of(b_bank_address(tile, word), {8{b_group}}));
    end
    for (int block = 0; block < 2; block++) begin
      load_queue.push_back(beat_of(a_scale_address(slot, block), random_scales(124, 130)));
      load_queue.push_back(beat_of(b_scale_address(slot, block), random_scales(124, 130)));
    end
    wait_loads_sent();
    uop_queue.push_back(mma(tile, 1, tile, tile, slot, slot, a_format, b_format));
    uop_queue.push_back(drain(tile));
    wait_uops_sent();
    $display("gates: %s on tile %0d", name, tile);
  endtask

  // Run a pass from zero with one nonzero E4M3 product in each octet, chosen by octet
  task automatic signed_zero_pass(input int tile, input logic [7:0] a_elements [8],
                                  input logic [7:0] b_elements [8]);
    int slot;
    slot = 4 + tile;
    for (int word = 0; word < 64; word++) begin
      load_queue.push_back(beat_of(a_bank_address(tile, word), {4{56'd0, a_elements[word / 8]}}));
      load_queue.push_back(beat_of(b_bank_address(tile, word), {4{56'd0, b_elements[word / 8]}}));
    end
    for (int block = 0; block < 2; block++) begin
      load_queue.push_back(beat_of(a_scale_address(slot, block), {32{8'h01}}));
      load_queue.push_back(beat_of(b_scale_address(slot, block), {32{8'h7F}}));
    end
    wait_loads_sent();
    uop_queue.push_back(mma(tile, 1, tile, tile, slot, slot, FORMAT_E4M3, FORMAT_E4M3));
    uop_queue.push_back(drain(tile));
    wait_uops_sent();
    $display("gates: -1.5, +1 and six flushed -0.125 (times 2^-126) on tile %0d", tile);
  endtask

  task automatic test_gates();
    mma_waits_for_loads = 1;
    drain_stall_percent = 0;

    // Pair zeros with the largest elements, 29 binades above the nonzero products
    // A zero product must not set the octet's alignment, so the small products keep every bit.
    // The zero sits in A at positions 1 and 3, then in B at positions 0 and 2.
    masked_zero_pass("zero E4M3 in A against E5M2 2^15 in B", 0, 32'h00070007, 32'h78077807,
                     FORMAT_E4M3, FORMAT_E5M2);
    masked_zero_pass("E5M2 2^15 in A against zero E4M3 in B", 1, 32'h07780778, 32'h07000700,
                     FORMAT_E5M2, FORMAT_E4M3);

    // Give E4M3 and MXINT8 elements the bit pattern of an E5M2 infinity (0x7c, 0xfc)
    // Every position of both operands holds one, so a decoder that reads either format as E5M2 makes an infinity.
    masked_zero_pass("E4M3 384 and -384 in A against 1 and -1 in B", 0, 32'h7C7CFC7C, 32'h38B83838,
                     FORMAT_E4M3, FORMAT_E4M3);
    masked_zero_pass("MXINT8 124 and -4 in A and B", 1, 32'h7CFC7CFC, 32'h7C7CFC7C,
                     FORMAT_MXINT8, FORMAT_MXINT8);

    // Flush a negative sum to -0, then add flushed negative octets, which must keep -0
    signed_zero_pass(0, '{8'h3C, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38, 8'h38},
                     '{8'hB8, 8'h38, 8'hA0, 8'hA0, 8'hA0, 8'hA0, 8'hA0, 8'hA0});
    wait_drains_done();
  endtask
