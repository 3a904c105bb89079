// Netlist with half its cells in SLVT
module slvt_bad (a, b, y);
 input a;
 input b;
 output y;

 wire inverted;
 wire buffered;
 wire joined;

 INVx1_ASAP7_75t_SL inverter (.A(a), .Y(inverted));
 BUFx2_ASAP7_75t_SL buffer (.A(b), .Y(buffered));
 AND2x2_ASAP7_75t_L gate (.A(inverted), .B(buffered), .Y(joined));
 BUFx2_ASAP7_75t_R output_buffer (.A(joined), .Y(y));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
