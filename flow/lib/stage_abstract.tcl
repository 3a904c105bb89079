# Abstract stage, one corner a session

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(LAYOUT_ABSTRACT_STAGE)
read_db $out/$stage.odb

# Write the views beside the layout, or into the folder that make names
# A named folder also takes the extracted wires, so that the layout folder is only read.
set views $out/views
if {[info exists ::env(LAYOUT_VIEWS)] && $::env(LAYOUT_VIEWS) ne ""} {
  set views $::env(LAYOUT_VIEWS)
  set out $views
}
file mkdir $views

# Read the constraints without the driving cell, because the level above counts its own driver into every arc
# A routed layout is timed behind its built tree on its wires as sign-off extracts them (LAYOUT_VIEW_SPEF, from
# flow/lib/view_parasitics.tcl), an earlier one on estimates. On the router's own extraction the partition's
# output groups were up to 7.2 ps off the routed level on sign-off's wires (run R4).
# The router's settings for views (LAYOUT_VIEW_SETTINGS) make it time cells as sign-off's timer does.
if {[info exists ::env(LAYOUT_VIEW_SETTINGS)] && $::env(LAYOUT_VIEW_SETTINGS) ne ""} {
  source $::env(LAYOUT_VIEW_SETTINGS)
}
if {$stage eq "final"} {
  set sdc_file $::env(LAYOUT_VIEW_SDC)
  source $flow_dir/lib/routed_timing.tcl
  if {![info exists ::env(LAYOUT_VIEW_SPEF)] || ![file exists $::env(LAYOUT_VIEW_SPEF)]} {
    error "abstract: no extracted wires for the views (LAYOUT_VIEW_SPEF)"
  }
  read_spef $::env(LAYOUT_VIEW_SPEF)
} else {
  read_sdc $::env(LAYOUT_VIEW_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Put a note at the head of a written view
proc mark_view {file note} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $note
  puts -nonewline $channel $text
  close $channel
  puts "abstract: wrote $file"
}

# Give the early and late arrival of each clock edge at every output, for a rising and a falling output
proc output_arrivals {} {
  set found {}
  foreach port [all_outputs] {
    with_output_to_variable text [list report_arrival -digits 3 $port]
    foreach {- clock edge rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) ([\^v])\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
      lappend found [list [get_full_name $port] $clock $edge $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $found
}

# Write the timing view
# Before routing the arcs hold estimated wires, and a placed partition also has ideal clock latency and the
# load of its whole clock net on the clock pin, which suits placement of the top but not its clock tree.
set raw_view $views/${module}_${corner}_model.lib
if {$stage eq "final"} {
  write_timing_model -library_name ${level}_$corner $raw_view
  set title "Timing view of $level at the $corner corner, from the routed layout and its wires as sign-off extracts them"
} else {
  set source [dict get {3_place "the placed layout, before the clock tree" 4_cts "the layout with its clock tree, before routing"} $stage]
  write_timing_model -library_name ${level}_${corner}_early_$stage $raw_view
  set title "Early view of $level at the $corner corner, from $source"
}

# Write the mean clock arrival at the registers, which the level above balances the block's clock pin to
# It lies midway between the early and late arrival, so it holds no derate. Before the tree the clock is ideal,
# and the mean is 0.
set latency_file $views/${module}_$corner.latency
set channel [open $latency_file w]
puts $channel "# Mean arrival of each clock at the registers of $level at the $corner corner, from its clock pin, in ps"
foreach clock [all_clocks] {
  puts $channel [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $channel
puts "abstract: wrote $latency_file"

# Measure the outputs with and without the derates
# The timing model leaves every derate out of its clock-to-output arcs, though its constraint arcs keep them, so
# the arrivals give each output's own factor. The ports' load stays out, as in the model.
set_load 0 [all_outputs]
set arrivals_file $views/${module}_${corner}_arrivals.tsv
set channel [open $arrivals_file w]
puts $channel "# port\tclock\tedge\trise_early\trise_late\tfall_early\tfall_late\tderates"
foreach row [output_arrivals] {
  puts $channel "[join $row \t]\ton"
}
unset_timing_derate
foreach row [output_arrivals] {
  puts $channel "[join $row \t]\toff"
}
close $channel

# Give every clock-to-output arc its derates, and the clock tree paths the mean arrival
set view $views/${module}_$corner.lib
exec $::env(LAYOUT_PYTHON) $flow_dir/lib/view_derates.py --model $raw_view --arrivals $arrivals_file \
  --latency $latency_file --title $title --out $view
file delete $raw_view
puts "abstract: wrote $view"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$module.lef
  if {$stage eq "final"} {
    mark_view $views/$module.lef "# Abstract of $level, from the routed layout"
  } else {
    mark_view $views/$module.lef "# Early abstract of $level, from $source"
  }
}
