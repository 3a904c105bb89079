# Partition clock tree

source $flow_dir/lib/macro_clocks.tcl

# Price clock wires on M5, where the tree is routed
# The platform's clock figure of 51 ohm/um is well over M5's 19, and overstates the insertion delay.
set_wire_rc -clock -layer M5

# Build the tree, and hang the accumulators on it afterwards, each on a buffer of its own
set detached [detach_macro_clocks {^(rclk|wclk)$}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30
attach_macro_clocks $detached BUFx8_ASAP7_75t_L $macro_clock_levels_up

# Order each scan chain behind the built tree, before any hold repair
source $flow_dir/lib/scan_reorder.tcl

# Read the constraints again, so that port delays count from the built tree on its estimated wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup, then hold to the margin beyond the uncertainty
# Flat timing reads hold inside a partition a few ps worse than the partition alone.
repair_timing -setup
repair_hold $preroute_hold_margin
detailed_placement
