# Layout setup for both levels

# Read the run settings from make
set level $::env(LAYOUT_LEVEL)
set out $::env(LAYOUT_DIR)
set sdc_file $::env(LAYOUT_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner slow
if {[info exists ::env(LAYOUT_CORNER)] && $::env(LAYOUT_CORNER) ne ""} {
  set corner $::env(LAYOUT_CORNER)
}
file mkdir $out
set_thread_count $::env(LAYOUT_THREADS)

# Time the flow in the mode that leaves scan_en and test_mode free, so that shift paths are timed too
set ::env(SIGNOFF_MODE) flow

# Read the level's own settings
# A speed grade is a level of its own, built from the module that its base level builds.
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set module $level
if {[info exists ::env(LAYOUT_MODULE)] && $::env(LAYOUT_MODULE) ne ""} {
  set module $::env(LAYOUT_MODULE)
}
source $flow_dir/$level/setup.tcl

# Read the timing views of one corner, or of several for hold repair behind the tree
# The macros have typical views only, so the SDC derates them twice as much.
set corners [list $corner]
if {[info exists ::env(LAYOUT_CORNERS)] && $::env(LAYOUT_CORNERS) ne ""} {
  set corners $::env(LAYOUT_CORNERS)
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set corner_tag [dict get {slow SS fast FF typical TT} $view_corner]
  foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_2*.lib*] {
        if {![string match *250407* $lib]} {
          read_liberty {*}$corner_option $lib
        }
      }
    }
  }
  foreach cell $macro_cells {
    read_liberty {*}$corner_option $platform/lib/NLDM/$cell.lib
  }
  foreach lib [dict get $block_libs $view_corner] {
    read_liberty {*}$corner_option $lib
  }
}

# Read the router's own options for hold repair, where the tool folder gives them
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOLD_SETTINGS)] && $::env(LAYOUT_HOLD_SETTINGS) ne ""} {
  source $::env(LAYOUT_HOLD_SETTINGS)
}

# Bar cells that the layout must not add
# DFFHQx4 has no scan twin, and the fractional drives break the cut pitch. SLVT stays where synthesis put it, so that
# its share cannot grow in repair, unless the level's settings let repair choose it.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}
if {![info exists repair_slvt] || !$repair_slvt} {
  lappend barred_cells *_ASAP7_75t_SL
}
set_dont_use $barred_cells

# Repair hold to a margin, with the level's delay cells offered to hold repair alone
# Offered to every repair, the delay cells also stood in as port and repair buffers, where they only slow paths.
proc repair_hold {margin} {
  global hold_delay_cells hold_repair_options
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
  if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }
}

# Write a stage's database, DEF and netlist
proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
  puts "stage: wrote $out/$name.odb, .def and .v"
}

# Report timing, area and threshold mix of a stage
proc report_stage {name} {
  global out
  set report $out/$name.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $out/$name.paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.hold.rpt
  set block [ord::get_db_block]
  set flops 0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
  }
  set channel [open $report w]
  puts $channel "stage $name"
  puts $channel "worst_setup_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $channel "total_negative_slack_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $channel "worst_hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
  puts $channel "total_negative_hold_slack_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
  puts $channel "cells $cells"
  puts $channel "flops $flops"
  puts $channel "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
  close $channel
  report_design_area >> $report
  puts "stage: [string trim [exec cat $report]]"
}
