# Finishing stage of a functional ECO

source [file join [file dirname [info script]] setup.tcl]
read_db $out/6_2_repair.odb
source $flow_dir/lib/routed_timing.tcl

# Fill every gap in the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what the router left
drt::check_drc -output_file $out/final.drc.rpt
puts "finish: [count_violations $out/final.drc.rpt] router violations"

extract_routed_parasitics final
report_stage final
save_stage final
