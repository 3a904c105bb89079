# Finishing stage

source [file join [file dirname [info script]] setup.tcl]
read_db $out/5_3_eco.odb
source $flow_dir/lib/routed_timing.tcl

# Fill every gap in the rows
# Only the plain fillers go in after routing, because decap cells carry M1 that can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what the router left
drt::check_drc -output_file $out/final.drc.rpt
puts "finish: [count_violations $out/final.drc.rpt] router violations"

extract_routed_parasitics final
report_stage final
save_stage final
