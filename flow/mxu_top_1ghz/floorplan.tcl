# Top floorplan, 1 GHz speed grade

source $flow_dir/mxu_top/floorplan.tcl
