# Detailed route stage

source [file join [file dirname [info script]] setup.tcl]
read_db $out/5_1_grt.odb
source $flow_dir/lib/routed_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/route.tcl

# Route again on the grid, because the guides are not kept in the database
global_route -verbose

# Route on the tracks
detailed_route -output_drc $out/5_2_route.drc.rpt -verbose 1
puts "route: [count_violations $out/5_2_route.drc.rpt] violations left"

extract_routed_parasitics 5_2_route
report_stage 5_2_route
save_stage 5_2_route
