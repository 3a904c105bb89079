# Scan chain order behind the built clock tree
#
# The chains are stitched by location before the tree exists, so that consecutive flops often hang on different
# leaves. A step between two leaves is timed for hold with the sign-off derates on every clock buffer below the
# point where the two clock paths part, and with the tree's root that far up, such steps took a hold buffer each.
# This reorders each chain in place: the same flops, the same scan ports, the same domain, only the order changes.
# The flops of one leaf follow each other, and the leaves follow the tree's own order (depth first), so that a step
# from one leaf to the next mostly parts at their common parent. A synchronizer's second stage stays right behind its
# first. The chain starts at whichever end of that order lies nearer its scan_in pin, at the flop nearest the pin, so
# that the port's wire stays short, and ends on the flop that ended it before, whose path to scan_out is kept.
# Only scan inputs are moved; no functional pin changes.
#
# Reads $out/scan_chains_place.txt, which the stitch wrote, and writes $out/scan_chains.txt in the same form.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the net that drives a cell's output
proc reorder_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Number every clock net of the tree depth first from the chains' clock ports, the loads of a net taken by name
# Buffers, inverters and clock gates pass the walk on; a register's clock net gets the number of its place in the walk.
proc reorder_number_tree {ports} {
  global block
  set order {}
  set count 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan_reorder: no clock port $port"
    }
    set net [$bterm getNet]
    set stack [list $net]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $order [$net getName]]} {
        continue
      }
      dict set order [$net getName] [incr count]
      set children {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
          set child [reorder_output_net $inst]
          if {$child ne "NULL"} {
            lappend children [list [$inst getName] $child]
          }
        }
      }
      # Push in reverse name order, so that the walk takes the loads in name order
      foreach child [lsort -decreasing -index 0 $children] {
        lappend stack [lindex $child 1]
      }
    }
  }
  return $order
}

proc reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc reorder_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc reorder_pin_center {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_reorder: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Give the mean place of a group of units
proc reorder_group_center {units} {
  set x 0.0
  set y 0.0
  foreach unit $units {
    lassign [reorder_center [lindex $unit 0]] ux uy
    set x [expr {$x + $ux}]
    set y [expr {$y + $uy}]
  }
  return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

# Read the stitched chains: {chain {domain {flop names}}}
proc reorder_read_chains {path} {
  set chains {}
  set channel [open $path r]
  set chain ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) domain (\S+) flops (\d+)} $line -> chain domain count]} {
      dict set chains $chain [list $domain {} $count]
    } elseif {[string trim $line] ne ""} {
      if {$chain eq ""} {
        error "scan_reorder: a flop before any chain in $path"
      }
      set entry [dict get $chains $chain]
      lset entry 1 [concat [lindex $entry 1] [list [string trim $line]]]
      dict set chains $chain $entry
    }
  }
  close $channel
  dict for {chain entry} $chains {
    if {[llength [lindex $entry 1]] != [lindex $entry 2]} {
      error "scan_reorder: chain $chain lists [llength [lindex $entry 1]] flops, its head says [lindex $entry 2]"
    }
  }
  return $chains
}

# Take a chain's flops as units: a synchronizer's first stage with its second stage behind it, or one flop
# A pair of spare flops is kept together in the same way.
set reorder_first_stage {(^|\.)stage1((\\?\[\d+\\?\])*\$)}
set reorder_spare_first_stage {^(spare_\d+_p?ff_)0$}
proc reorder_second_stage {name} {
  global reorder_first_stage reorder_spare_first_stage
  if {[regsub $reorder_first_stage $name {\1stage2\2} partner] || [regsub $reorder_spare_first_stage $name {\11} partner]} {
    return $partner
  }
  return ""
}

proc reorder_units {insts} {
  set names {}
  foreach inst $insts {
    dict set names [$inst getName] $inst
  }
  set followers {}
  foreach inst $insts {
    set partner [reorder_second_stage [$inst getName]]
    if {$partner ne "" && [dict exists $names $partner]} {
      dict set followers $partner $inst
    }
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    set partner [reorder_second_stage $name]
    if {$partner ne "" && [dict exists $names $partner]} {
      continue
    }
    if {[dict exists $followers $name]} {
      lappend units [list [dict get $followers $name] $inst]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Take a chain's old scan input net off a flop, and remove the buffers that fed only scan inputs
proc reorder_drop_dangling {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::reorder_removed
    set net $input
  }
}

set reorder_removed 0
set tree_order [reorder_number_tree [lsort -unique $scan_domains]]
set stitched [reorder_read_chains $out/scan_chains_place.txt]
set report [open $out/scan_chains.txt w]
set steps_before 0
set steps_after 0
dict for {chain entry} $stitched {
  lassign $entry domain names
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_reorder: chain $chain names $name, which the layout lacks"
    }
    lappend insts $inst
  }

  # The net into the first flop
  # The last flop stays last: its output reaches the scan_out port through whatever repair put there, which may
  # drive functional loads too, so that path is left as it is.
  set chain_input [[[lindex $insts 0] findITerm SI] getNet]
  if {$chain_input eq "NULL"} {
    error "scan_reorder: chain $chain has no scan input net"
  }
  set last_inst [lindex $insts end]

  # Group the units by the leaf that clocks their first flop, in the tree's order
  set leaf_of {}
  foreach inst $insts {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![dict exists $tree_order [$clock_net getName]]} {
      error "scan_reorder: [$inst getName] on chain $chain has no clock from the tree"
    }
    dict set leaf_of [$inst getName] [dict get $tree_order [$clock_net getName]]
  }
  for {set index 1} {$index < [llength $insts]} {incr index} {
    if {[dict get $leaf_of [[lindex $insts $index] getName]] != [dict get $leaf_of [[lindex $insts $index-1] getName]]} {
      incr steps_before
    }
  }
  set groups {}
  set last_unit {}
  foreach unit [reorder_units $insts] {
    if {$last_inst in $unit} {
      set last_unit $unit
      continue
    }
    dict lappend groups [dict get $leaf_of [[lindex $unit 0] getName]] $unit
  }
  if {[llength $last_unit] == 0} {
    error "scan_reorder: chain $chain lost its last flop"
  }
  set leaves [lsort -integer [dict keys $groups]]

  # Start at the end of the tree's order that lies nearer the scan_in pin
  set pin [reorder_pin_center "scan_in\[$chain\]"]
  if {[llength $leaves] > 1 && [reorder_distance $pin [reorder_group_center [dict get $groups [lindex $leaves end]]]] <
      [reorder_distance $pin [reorder_group_center [dict get $groups [lindex $leaves 0]]]]} {
    set leaves [lreverse $leaves]
  }

  # Walk each leaf's units from the nearest to where the chain stands
  set order {}
  set here $pin
  foreach leaf $leaves {
    set left [dict get $groups $leaf]
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < [llength $left]} {incr index} {
        set distance [reorder_distance $here [reorder_center [lindex [lindex $left $index] 0]]]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order {*}$unit
      set here [reorder_center [lindex $unit end]]
    }
  }
  lappend order {*}$last_unit
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[dict get $leaf_of [[lindex $order $index] getName]] != [dict get $leaf_of [[lindex $order $index-1] getName]]} {
      incr steps_after
    }
  }

  # Connect the chain again: the old input net to the first flop, and each QN to the next SI
  set old_nets {}
  foreach inst $insts {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && $net ne $chain_input} {
      lappend old_nets $net
    }
    [$inst findITerm SI] disconnect
  }
  set previous $chain_input
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }
  if {$previous ne [[$last_inst findITerm QN] getNet]} {
    error "scan_reorder: chain $chain does not end on its last flop"
  }
  foreach net $old_nets {
    reorder_drop_dangling $net
  }

  puts $report "chain $chain domain $domain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan_reorder: chain $chain on $domain, [llength $order] flops on [llength $leaves] leaves"
}
close $report
puts "scan_reorder: steps between leaves $steps_before before, $steps_after after; $reorder_removed scan buffers removed"
