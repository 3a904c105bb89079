// Scan chains with known faults
module scan_bad (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire zero;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;

 // Ties
 TIELOx1_ASAP7_75t_R tie_data (.L(zero));
 TIELOx1_ASAP7_75t_R tie_out (.L(scan_out[3]));

 // Sound chain of three
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q2), .Y(scan_out[0]));

 // Three flops and a stray inverter
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
 INVx1_ASAP7_75t_R chain1_out (.A(chain1_q2), .Y(scan_out[1]));

 // Two flops, where the report lists three
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_q1), .Y(scan_out[2]));

 // Three flops that never reach scan_out, which a tie holds low
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
endmodule
