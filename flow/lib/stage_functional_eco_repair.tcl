# Repair of a functional ECO on the routed wires

source [file join [file dirname [info script]] setup.tcl]
read_db $out/6_1_patch.odb
source $flow_dir/lib/routed_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/route.tcl
source $flow_dir/lib/eco_round.tcl
extract_routed_parasitics 6_2_repair_before

# Leave every start cell as it stands
# Only the ECO's cells and nets may take buffers or other sizes, the release's own paths keep their timing, and the
# legalizer moves only new cells.
set block [ord::get_db_block]
set start_cells {}
set channel [open $out/start_cells.txt r]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set start_cells $name 1
  }
}
close $channel
set kept_nets {}
set start_status {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set changed_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
puts "eco: [dict size $changed_nets] nets on ECO cells may take repair"

# Repair at the fast corner alone, to the level's margin, as the release's own ECO stage does
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: routed fast-corner setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$hold_slack < $hold_margin} {
  repair_routed_timing_round $hold_margin
} else {
  puts "eco: nothing to repair"
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

global_connect
extract_routed_parasitics 6_2_repair
report_stage 6_2_repair
save_stage 6_2_repair
