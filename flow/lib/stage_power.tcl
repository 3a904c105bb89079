# Power grid stage

source [file join [file dirname [info script]] setup.tcl]
read_db $out/2_1_floorplan.odb

source $flow_dir/$level/power.tcl
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_2_power
