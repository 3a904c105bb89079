# Top routing settings, 1 GHz speed grade

source $flow_dir/mxu_top/route.tcl
