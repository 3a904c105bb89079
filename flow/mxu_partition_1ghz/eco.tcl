# Partition ECO, 1 GHz speed grade

source $flow_dir/mxu_partition/eco.tcl
