# Top settings, 1 GHz speed grade

source $flow_dir/mxu_top/setup.tcl

# Repair may choose SLVT
set repair_slvt 1

# Clock the load port's data registers one level of the tree early
# Their 256 inputs come from load_data with a minimum delay of 0 from the register nearest the mean clock arrival,
# and behind their clock gate's leaf they were clocked 24 ps after it at the fast corner, so the grade's first top
# took 836 hold buffers on its inputs (run GT1a). One level earlier they took 597 (run GT1b).
set early_clock_gates {u_load_port.u_data_gate.u_icg}

# Delay cells for hold repair alone
# A delay cell gives 23 to 42 ps at the fast corner against 17 ps for a BUFx2, so an input takes one cell, or keeps
# its port buffer resized, where it took two or three buffers (run GT1d: 262 hold buffers in all).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Spare cells for metal-only changes
# Groups of the kinds that a small change needs, tied low, placed over the spread logic so that every cell lies
# within the reach of a group. The spine's logic lies in channels between the partitions and macros, which a lattice
# misses. The kit has no MUX2, so a mux is an AO22 with an inverter on its select. The two groups nearest the APB
# pins, where the APB registers lie, hold a pair of pclk flops as well.
set spare_share 0.01
set spare_centers logic
set spare_reach 30
set spare_group {
  inv INVx1_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1 nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2
  ao21 AO21x1_ASAP7_75t_R 2 ao22 AO22x1_ASAP7_75t_R 1 oa21 OA21x2_ASAP7_75t_R 1 xor2 XOR2xp5_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flop_domains {clk * 0 pclk apb_* 2}
set spare_tie TIELOx1_ASAP7_75t_R
