# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
read_db $out/3_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/$level/clock.tcl

# Join the supply pins of the tree's cells
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
