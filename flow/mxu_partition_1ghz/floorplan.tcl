# Partition floorplan, 1 GHz speed grade

source $flow_dir/mxu_partition/floorplan.tcl
