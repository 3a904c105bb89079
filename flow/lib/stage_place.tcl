# Placement stage

source [file join [file dirname [info script]] setup.tcl]
read_db $out/2_2_power.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the spare cells on a lattice, where the level's settings ask for it, ahead of the logic, which then flows around them
if {[info exists spare_centers] && $spare_centers eq "lattice"} {
  source $flow_dir/lib/spare_cells.tcl
}

# Spread the cells once, so that the chains can follow their places
global_placement -skip_io -density $place_density

# Or place them over the spread logic, ahead of the stitch, which takes their flops onto the chains
if {[info exists spare_centers] && $spare_centers eq "logic"} {
  source $flow_dir/lib/spare_cells.tcl
}
source $flow_dir/lib/scan_stitch.tcl
source $flow_dir/lib/port_registers.tcl

# Place again for timing, with the chains in
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew, load and setup
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# Give setup slack back for power, where the level's settings ask for it
# Repair that may choose SLVT swaps cells to it on every path that it touches, and this takes it off paths with slack.
if {[info exists power_recovery] && [dict exists $power_recovery place]} {
  repair_timing -recover_power [dict get $power_recovery place]
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supply pins of the cells that the stitch and repair added
global_connect

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place

# Stop on gaps in the constraints
# The stage is saved first, so that its layout can be looked at, but make counts it as failed.
# check_setup also lists endpoints that only a set_max_delay from an unclocked port bounds, such as a reset
# synchronizer's first stage, so an endpoint with a timed path is taken off its list.
set gaps $out/3_place.constraints.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $gaps
set channel [open $gaps r]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set open_gaps {}
set bounded 0
set heading ""
foreach line $lines {
  if {[string match Warning:* $line]} {
    set heading $line
    if {![string match "*unconstrained endpoints*" $heading]} {
      lappend open_gaps $heading
    }
    continue
  }
  set pin [string trim $line]
  if {[string match "*unconstrained endpoints*" $heading]} {
    set endpoint [get_pins -quiet $pin]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $pin]
    }
    if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
      incr bounded
      continue
    }
  }
  lappend open_gaps "$heading $pin"
}
puts "place: [llength $open_gaps] constraint gaps, $bounded endpoints bounded by set_max_delay alone"
if {[llength $open_gaps] > 0} {
  puts [join $open_gaps "\n"]
  error "place: the constraints leave gaps, see $gaps"
}
