# Abstract stage, one corner a session

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(LAYOUT_ABSTRACT_STAGE)
read_db $out/$stage.odb

# Read the constraints without the driving cell, because the top counts its own driver into every arc
read_sdc $::env(LAYOUT_VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Put a note at the head of a written view
proc mark_early {file note} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $note
  puts -nonewline $channel $text
  close $channel
  puts "abstract: wrote $file"
}

# Write the timing view and mark it early
# Before routing the arcs hold estimated wires, and a placed partition also has ideal clock latency and the
# load of its whole clock net on the clock pin, which suits placement of the top but not its clock tree.
set source [dict get {3_place "the placed layout, before the clock tree" 4_cts "the layout with its clock tree, before routing"} $stage]
set views $out/views
file mkdir $views
set view $views/${level}_$corner.lib
write_timing_model -library_name ${level}_${corner}_early_$stage $view
mark_early $view "/* Early view of $level at the $corner corner, from $source */"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  mark_early $views/$level.lef "# Early abstract of $level, from $source"
}
