# Partition pins, 1 GHz speed grade

source $flow_dir/mxu_partition/pins.tcl
