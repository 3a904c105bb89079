# Port timing of the routed top for its Liberty comparison

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(COMPARE_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
puts "liberty_compare: timing the routed top at the $corner corner"

# Read the corner's views, with the partition's own view at that corner
foreach flavor {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_2*.lib*] {
      if {![string match *250407* $lib]} {
        read_liberty $lib
      }
    }
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(COMPARE_BLOCK_LIB)

# Link the routed netlist and read the sign-off parasitics
read_verilog $::env(COMPARE_NETLIST)
link_design mxu_top
read_spef $::env(COMPARE_SPEF)

# Read the constraints of the timing views in their own mode, behind the built tree
# The views are written in the flow's mode, which leaves scan_en and test_mode free, so every port has its paths.
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Give each path end its figure in ps, counted from the clock edge at the clk or pclk pin
# An input's figure is its setup or hold requirement, and an output's its clock-to-output delay.
proc picoseconds {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc input_figure {path_end side} {
  set start [[$path_end path] start_path]
  set data_delay [expr {[$path_end data_arrival_time] - [$start arrival]}]
  if {$side eq "max"} {
    return [expr {$data_delay + [$path_end margin] - [$path_end target_clk_delay]}]
  }
  return [expr {[$path_end target_clk_delay] + [$path_end margin] - $data_delay}]
}

# Both clocks rise at time zero, so an output's arrival is its clock-to-output delay
proc output_figure {path_end} {
  return [$path_end data_arrival_time]
}

set out [open $::env(COMPARE_OUT) w]
puts $out "# direction\tport\tside\tclock\tfigure_ps\tslack_ps"
set inputs 0
set outputs 0
set unclocked {}

# Time each input to the registers that it reaches
foreach port [get_ports -quiet *] {
  set direction [get_property $port direction]
  set name [get_full_name $port]
  if {[sta::is_clock [lindex [sta::get_port_pins_error pins $port] 0]]} {
    continue
  }
  set found 0
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    foreach path_end $ends {
      if {[$path_end is_unconstrained] || [$path_end is_path_delay]} {
        continue
      }
      set clock [get_full_name [$path_end target_clk]]
      if {$direction eq "input"} {
        set figure [input_figure $path_end $side]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
      } else {
        set figure [output_figure $path_end]
        set check $side
      }
      puts $out "$direction\t$name\t$check\t$clock\t[picoseconds $figure]\t[picoseconds [$path_end slack]]"
      set found 1
    }
  }
  if {$found} {
    incr [expr {$direction eq "input" ? "inputs" : "outputs"}]
  } else {
    lappend unclocked $name
  }
}
close $out
puts "liberty_compare: ports without a clocked path: [lsort $unclocked]"
puts "liberty_compare: $inputs inputs and $outputs outputs timed at the $corner corner"
