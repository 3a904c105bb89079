# Partition routing settings, 1 GHz speed grade

source $flow_dir/mxu_partition/route.tcl
