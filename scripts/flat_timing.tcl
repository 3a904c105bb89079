# Flat timing across both levels

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set parasitics $::env(CHECKS_PARASITICS)
set partition_instances {u_partition_nw u_partition_ne u_partition_sw u_partition_se}
puts "flat_timing: mode $mode, corner $corner, $parasitics parasitics"
if {$parasitics eq "placement"} {
  puts "flat_timing: no routed parasitics yet, so wires are estimated from placement and clocks are ideal"
}

# Read the corner's cell views
# The macros have typical views only, which every corner reads.
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
# Take sign-off's copy of a kit view where it keeps one, as sign-off times with it
# The kit's clock gate passes no clock while its test enable is held high, so in shift the registers behind every
# gate would have no clock.
set signoff_views ""
if {[info exists ::env(CHECKS_SIGNOFF_LIBERTY)] && [file isdirectory $::env(CHECKS_SIGNOFF_LIBERTY)]} {
  set signoff_views $::env(CHECKS_SIGNOFF_LIBERTY)
}
set signoff_view_count 0
foreach flavor {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_2*.lib*] {
      if {[string match *250407* $lib]} {
        continue
      }
      if {$signoff_views ne "" && [file exists $signoff_views$lib]} {
        set lib $signoff_views$lib
        incr signoff_view_count
      }
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the partition's own netlist under each of its instances
read_verilog $::env(CHECKS_PARTITION_NETLIST)
read_verilog $::env(CHECKS_TOP_NETLIST)
link_design mxu_top
foreach instance $partition_instances {
  if {[get_cells -quiet $instance] eq ""} {
    error "flat_timing: no instance $instance in the top netlist"
  }
}
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Read both levels' parasitics, joined into one flat file at the partitions' pins
# Any message from the reader means that the parasitics and the netlists differ, so the run stops.
with_output_to_variable spef_messages {read_spef $::env(CHECKS_SPEF)}
if {[regexp -line {^(Warning|Error).*$} $spef_messages first]} {
  puts $spef_messages
  puts "flat_timing: FAIL, the parasitics do not match the netlists: $first"
  exit 1
}

# Read the top's constraints in the mode, with port budgets from the built tree once there is one
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$parasitics eq "routed"}]
read_sdc $::env(CHECKS_SDC)

# Derate the accumulator macros twice as much, as the partition's own constraints do, because their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Propagate clocks once a tree is built, and keep them ideal on a placed layout
if {$parasitics eq "routed"} {
  set_propagated_clock [all_clocks]
}

# Refuse shift without sign-off's sequential views
# With the kit's, the registers behind the clock gates go untimed in shift, without any warning from the timer.
if {$mode eq "shift" && $signoff_view_count == 0} {
  puts "flat_timing: FAIL, shift needs sign-off's copies of the sequential views, and none was found"
  exit 1
}
puts "flat_timing: every sequential view as sign-off reads it, $signoff_view_count views from sign-off"

# Fail on a driver that has loads and no parasitics
# Drivers without loads, such as unused carry outputs and input bits, have no net in the SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr unannotated
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "flat_timing: unannotated driver $name not found"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
puts "flat_timing: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
  puts "flat_timing: FAIL, no parasitics for [lrange $loaded 0 9]"
  exit 1
}

# Read the times of one clock's rising edge at a pin
# Gives {early rise, late rise, early fall, late fall} of the data or clock at the pin, from a report such as
# report_arrival or report_required, with "" where a transition has no time, or {} where the clock has none.
proc flat_edge_times {report pin {clock clk}} {
  with_output_to_variable text [list $report -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      return [lmap time [list $rise_early $rise_late $fall_early $fall_late] {expr {$time eq "---" ? "" : $time}}]
    }
  }
  return {}
}

# Stop here where a report of its own sources this script
if {[info exists ::flat_timing_setup_only] && $::flat_timing_setup_only} {
  puts "flat_timing: design, parasitics and constraints read"
  return
}

# Report the worst paths and the worst slack of each kind
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_tns -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[llength [all_clocks]] == 0 || abs($setup) > 1e9 || abs($hold) > 1e9} {
  puts "flat_timing: FAIL, no timed path in mode $mode at the $corner corner"
  exit 1
}
puts [format "flat_timing: result mode %s corner %s setup %.1f hold %.1f" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL, negative slack in mode $mode at the $corner corner"
  exit 1
}
puts "flat_timing: PASS, mode $mode, corner $corner"
