# Top power grid, 1 GHz speed grade

source $flow_dir/mxu_top/power.tcl
