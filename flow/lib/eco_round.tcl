# Timing repair on a routed database

# Repair setup and hold on the extracted wires, then route again only what the repair touched
# The router keeps the wires of untouched nets, so the wires of every net on a new, resized or moved cell are taken off
# before the incremental global route closes.
proc repair_routed_timing_round {hold_margin} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup
  repair_hold $hold_margin
  detailed_placement

  # Take the wires off the touched nets
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::out/5_3_eco.drc.rpt -verbose 1
  return [dict size $touched]
}

# Give the worst setup and hold slack in ps
proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
