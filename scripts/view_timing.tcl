# Port timing of a level, routed or as its view

set level $::env(COMPARE_LEVEL)
set session $::env(COMPARE_SESSION)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
if {$session ni {routed extracted view}} {
  error "view_timing: unknown session $session"
}
puts "view_timing: $level $session, mode $mode, $corner corner"

# Quiet the kit's warning on timing groups of output pins
suppress_msg 1212

# Read the routed level with its cells, macros and blocks at the corner
# The extracted session times it on the wires that the view was written from, in place of sign-off's.
# The sequential cells come from sign-off's own copies, which drop the condition on the clock gates' clock arcs.
# With the kit's files, case analysis that holds SE at 1 stops the rising edge through every gate, and shift mode
# loses each path behind a gated clock.
if {$session ne "view"} {
  foreach flavor {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set folder [expr {$group eq "SEQ" ? $::env(COMPARE_SEQ_DIR) : "$platform/lib/NLDM"}]
      set libs [glob -nocomplain $folder/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_2*.lib*]
      set libs [lsearch -all -inline -not $libs *250407*]
      if {[llength $libs] != 1} {
        error "view_timing: [llength $libs] $group $flavor libraries at $corner_tag in $folder"
      }
      read_liberty [lindex $libs 0]
    }
  }
  foreach macro $::env(COMPARE_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach lib $::env(COMPARE_BLOCK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(COMPARE_NETLIST)
  link_design $level
}

# Read the view alone, placed as one cell in its wrapper
if {$session eq "view"} {
  read_liberty $::env(COMPARE_VIEW)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design ${level}_wrapper
}

# Refer every port budget to the clock pin
# The constraints refer their budgets to a register near the mean clock arrival, which the wrapper does not have.
# Before the tree they give port delays on the clock alone. The level's mean arrival is added to each input delay
# and taken from each output delay here, the same number in both sessions, so that any difference in slack is
# the view's own. A clock without a mean in the file keeps its budgets at the pin.
set offsets {}
set channel [open $::env(COMPARE_LATENCY) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> clock arrival]} {
    error "view_timing: unparsed line in $::env(COMPARE_LATENCY): $line"
  }
  dict set offsets $clock $arrival
}
close $channel

# Shift each port delay that counts from a clock alone
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::compare_$command
  proc ::$command {args} [format {
    set positions {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-clock -reference_pin}} {
        set key($word) [lindex $args [incr index]]
      } elseif {![string match -* $word] || [string is double -strict $word]} {
        lappend positions $index
      }
    }
    if {[info exists key(-clock)] && ![info exists key(-reference_pin)] && [dict exists $::offsets $key(-clock)]} {
      set at [lindex $positions 0]
      lset args $at [expr {[lindex $args $at] %s [dict get $::offsets $key(-clock)]}]
    }
    ::compare_%s {*}$args
  } [dict get {set_input_delay + set_output_delay -} $command] $command]
}

# Read the constraints of the mode, ideal at the inputs, and time behind the propagated tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 0
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Read the parasitics after the constraints, as sign-off does
if {$session ne "view"} {
  read_spef $::env(COMPARE_SPEF)
}

# Derate the view's cell as the core will
# The core applies its own variation to its cells and sets 1.0 on the block, whose arcs carry the block's own.
if {$session eq "view"} {
  lassign $::env(COMPARE_CELL_DERATE) early late
  set view_cell [get_lib_cells */$level]
  set_timing_derate -early -cell_delay $early $view_cell
  set_timing_derate -late -cell_delay $late $view_cell
  set_timing_derate -early -cell_check 1.0 $view_cell
  set_timing_derate -late -cell_check 1.0 $view_cell
  puts "view_timing: cell delays of $level derated by $early early and $late late, checks by 1.0"
}

# Write each port's worst slack for each check and clock, in ps
# Inputs give their setup and hold slack, outputs their clock-to-output delay as setup and hold slack.
proc picoseconds {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

set out [open $::env(COMPARE_OUT) w]
puts $out "# $level $session, mode $mode, $corner corner; slack and arrival in ps"
puts $out "# direction\tport\tcheck\tclock\tslack_ps\tarrival_ps"
set timed 0
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[sta::is_clock [lindex [sta::get_port_pins_error pins $port] 0]]} {
    continue
  }
  set worst {}
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    foreach path_end $ends {
      if {[$path_end is_unconstrained] || [$path_end is_path_delay]} {
        continue
      }
      set key [list $check [get_full_name [$path_end target_clk]]]
      set figure [list [$path_end slack] [$path_end data_arrival_time]]
      if {![dict exists $worst $key] || [lindex $figure 0] < [lindex [dict get $worst $key] 0]} {
        dict set worst $key $figure
      }
    }
  }
  dict for {key figure} $worst {
    lassign $key check clock
    lassign $figure slack arrival
    puts $out "$direction\t$name\t$check\t$clock\t[picoseconds $slack]\t[picoseconds $arrival]"
  }
  if {[dict size $worst]} {
    incr timed
  } else {
    puts $out "$direction\t$name\tuntimed"
    lappend untimed $name
  }
}
close $out
puts "view_timing: ports without a clocked path: [lsort -dictionary $untimed]"
puts "view_timing: $timed ports timed, $level $session, mode $mode, $corner corner"
