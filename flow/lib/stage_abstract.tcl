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
# A routed layout is timed on its extracted wires behind its built tree, an earlier one on estimates.
if {$stage eq "final"} {
  set sdc_file $::env(LAYOUT_VIEW_SDC)
  source $flow_dir/lib/routed_timing.tcl
  extract_routed_parasitics views_$corner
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

# Write the timing view
# Before routing the arcs hold estimated wires, and a placed partition also has ideal clock latency and the
# load of its whole clock net on the clock pin, which suits placement of the top but not its clock tree.
set view $views/${level}_$corner.lib
if {$stage eq "final"} {
  write_timing_model -library_name ${level}_$corner $view
  mark_view $view "/* Timing view of $level at the $corner corner, from the routed layout and its extracted wires */"
} else {
  set source [dict get {3_place "the placed layout, before the clock tree" 4_cts "the layout with its clock tree, before routing"} $stage]
  write_timing_model -library_name ${level}_${corner}_early_$stage $view
  mark_view $view "/* Early view of $level at the $corner corner, from $source */"
}

# Write the mean clock arrival at the registers, which the level above balances the block's clock pin to
# The view's clock tree paths give only the earliest and latest register, each with its derate. Before the tree
# the clock is ideal, and the mean is 0.
set latency_file $views/${level}_$corner.latency
set channel [open $latency_file w]
puts $channel "# Mean arrival of clk at the registers of $level at the $corner corner, from its clock pin, in ps"
puts $channel [format "clk %.1f" [mean_clock_arrival clk]]
close $channel
puts "abstract: wrote $latency_file"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  if {$stage eq "final"} {
    mark_view $views/$level.lef "# Abstract of $level, from the routed layout"
  } else {
    mark_view $views/$level.lef "# Early abstract of $level, from $source"
  }
}
