# Top ECO, 1 GHz speed grade

# Hold the spine to the partitions' output promises in this stage's repair
source $flow_dir/mxu_top_1ghz/output_promises.tcl
apply_output_promises $corner

source $flow_dir/mxu_top/eco.tcl
