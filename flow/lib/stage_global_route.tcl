# Global route stage

source [file join [file dirname [info script]] setup.tcl]
read_db $out/4_cts.odb
source $flow_dir/lib/routed_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/route.tcl

# Route on the gcell grid, which fails on overflow that its own rounds leave, before any repair
global_route -congestion_report_file $out/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
time_on_wires
report_stage 5_1_grt_first

# Repair slew, load, setup and hold on the routed estimate, and reroute what moved
global_route -start_incremental
repair_design
repair_timing -setup
if {[info exists power_recovery] && [dict exists $power_recovery global_route]} {
  repair_timing -recover_power [dict get $power_recovery global_route]
}
repair_hold $preroute_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Join the supply pins of the repair buffers
global_connect

estimate_parasitics -global_routing
time_on_wires
report_stage 5_1_grt
save_stage 5_1_grt
