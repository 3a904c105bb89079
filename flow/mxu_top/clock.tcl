# Top clock tree

source $flow_dir/lib/macro_clocks.tcl

# Price clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Build the trees, and hang the banks on them afterwards, each on a buffer of its own
# The partitions stay sinks of the clk tree, balanced by the insertion delay of their timing views.
set detached [detach_macro_clocks {^clk$}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30
attach_macro_clocks $detached BUFx8_ASAP7_75t_L

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold to the margin beyond the uncertainty
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
