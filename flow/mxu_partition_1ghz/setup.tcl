# Partition settings, 1 GHz speed grade

source $flow_dir/mxu_partition/setup.tcl

# Outline of the 900 MHz partition
# The top of the grade places the partition in the same slot, so its core stays 74.196 x 84.78 um whatever its cells.
set core_size {74.196 84.78}

# Repair may choose SLVT
set repair_slvt 1

# Share of the paths with setup slack that give it back for power after repair, by stage
# Repair takes SLVT onto every path that it touches, and this takes it off the paths with slack.
set power_recovery {place 100}

# Spare cells for metal-only changes
# Groups of the kinds that a small change needs, tied low, on a square lattice over the core placed ahead of the
# logic. The logic fills the core evenly, so a lattice at a pitch that gives about 1% of the cells serves every cell.
# The kit has no MUX2, so a mux is an AO22 with an inverter on its select.
set spare_share 0.01
set spare_centers lattice
set spare_reach 25
set spare_group {
  inv INVx1_ASAP7_75t_R 2 buf BUFx2_ASAP7_75t_R 1 nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2
  ao21 AO21x1_ASAP7_75t_R 2 ao22 AO22x1_ASAP7_75t_R 1 oa21 OA21x2_ASAP7_75t_R 1 xor2 XOR2xp5_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flop_domains {clk * 0}
set spare_tie TIELOx1_ASAP7_75t_R
