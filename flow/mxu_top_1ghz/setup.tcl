# Top settings, 1 GHz speed grade

source $flow_dir/mxu_top/setup.tcl

