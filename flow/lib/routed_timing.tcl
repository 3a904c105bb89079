# Timing behind the built tree

# Read the constraints again with the tree built, so that port delays count from it
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Read the constraints again once the wires are known
# The port delays count from the register nearest the mean clock arrival, which the constraints pick as they are read.
# Picked before the wires were read, the flow's reference register stood about 9 ps later than sign-off's at the
# fast corner, and the top's load_data inputs, repaired to it, missed sign-off's hold by up to 9 ps.
proc time_on_wires {} {
  global sdc_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Extract the routed wires and hand them to the timer
proc extract_routed_parasitics {name} {
  global out platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
  time_on_wires
}

# Count the markers in a router's violation report
proc count_violations {report} {
  if {![file exists $report]} {
    error "route: no violation report $report"
  }
  set channel [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
