# Partition clock tree, 1 GHz speed grade

source $flow_dir/mxu_partition/clock.tcl
