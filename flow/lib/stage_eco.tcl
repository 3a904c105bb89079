# ECO stage on the routed database

source [file join [file dirname [info script]] setup.tcl]
read_db $out/5_2_route.odb
source $flow_dir/lib/routed_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/route.tcl
extract_routed_parasitics 5_3_eco_before

source $flow_dir/$level/eco.tcl

global_connect
extract_routed_parasitics 5_3_eco
report_stage 5_3_eco
save_stage 5_3_eco
