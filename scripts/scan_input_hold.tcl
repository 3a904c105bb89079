# Hold of the scan inputs in the flat design

set flat_timing_setup_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Report the worst hold path from each scan input, in ps
set reported 0
set ports {}
foreach port [get_ports scan_in*] {
  lappend ports [get_full_name $port]
}
foreach port [lsort -dictionary $ports] {
  set path [lindex [find_timing_paths -path_delay min -from [get_ports $port]] 0]
  if {$path eq ""} {
    puts "scan_input_hold: FAIL, no hold path from $port"
    exit 1
  }
  puts [format "scan_input_hold: %s to %s hold %.1f" $port [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr reported
}
if {$reported == 0} {
  puts "scan_input_hold: FAIL, no scan input"
  exit 1
}
puts "scan_input_hold: result $reported scan inputs, mode $mode, corner $corner"
