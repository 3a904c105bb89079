# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Size the set of groups from the share of the level's cells that the spares take
set group_size 3
foreach {kind master_name count} $spare_group {
  incr group_size $count
}
set logic_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr logic_count
  }
}
set group_count [expr {max(1, int(round($spare_share * $logic_count / double($group_size))))}]

# Collect what a group may not overlap
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Map the obstacles onto the rows they cross
set rows [$block getRows]
set row_height [[[lindex $rows 0] getBBox] dy]
set rows_at {}
foreach row $rows {
  dict lappend rows_at [expr {[[$row getBBox] yMin] / $row_height}] $row
}
set row_blocked {}
proc block_rows {x0 y0 x1 y1} {
  global rows_at row_height row_blocked
  for {set level [expr {$y0 / $row_height}]} {$level * $row_height < $y1} {incr level} {
    if {![dict exists $rows_at $level]} {
      continue
    }
    foreach row [dict get $rows_at $level] {
      set box [$row getBBox]
      if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
        dict lappend row_blocked [$row getName] [list $x0 $x1]
      }
    }
  }
}
foreach obstacle $obstacles {
  block_rows {*}$obstacle
}

# List the free stretches of a row
proc free_spans {row} {
  global row_blocked
  set box [$row getBBox]
  set blocked {}
  if {[dict exists $row_blocked [$row getName]]} {
    set blocked [lsort -integer -index 0 [dict get $row_blocked [$row getName]]]
  }
  set spans {}
  set start [$box xMin]
  foreach span [concat $blocked [list [list [$box xMax] [$box xMax]]]] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend spans [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  return $spans
}

# Find the site nearest a point, within a distance, where a cell of the given width fits
proc nearest_site {x y width search} {
  global rows
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($row_y - $y) > $search} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    foreach span [free_spans $row] {
      lassign $span x0 x1
      set low [expr {$origin + int(ceil(($x0 - $origin) / double($site_width))) * $site_width}]
      set high [expr {$origin + int(floor(($x1 - $width - $origin) / double($site_width))) * $site_width}]
      if {$high < $low} {
        continue
      }
      set want [expr {$origin + int(round(($x - $width / 2.0 - $origin) / double($site_width))) * $site_width}]
      set place [expr {min(max($want, $low), $high)}]
      set distance [expr {hypot($place + $width / 2.0 - $x, $row_y - $y)}]
      if {$distance <= $search && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $row $place]
      }
    }
  }
  return $best
}

# Lay the group centers on a square lattice over the free rows
# The pitch is also held to what puts every point of a free row within the reach of a group.
if {$spare_centers eq "lattice"} {
  set free_area 0.0
  foreach row $rows {
    set row_height [[$row getBBox] dy]
    foreach span [free_spans $row] {
      set free_area [expr {$free_area + ([lindex $span 1] - [lindex $span 0]) * double($row_height)}]
    }
  }
  set pitch [expr {min(sqrt($free_area / $group_count), $spare_reach * sqrt(2) * $dbu)}]
  set core [$block getCoreArea]
  set centers {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      lappend centers [list $x $y]
    }
  }
  set search [expr {$pitch / 2}]
  puts [format "spare_cells: lattice pitch %.1f um, %d logic cells, groups of %d cells" [expr {$pitch / $dbu}] $logic_count $group_size]
}

# Or cover the placed logic, adding a group at the farthest cell until every cell is within the reach
# The level's pins, the signal pins of its blocks and points along the rows count as cells too, because the port
# buffers and the repair buffers on long nets come there later. Each center then moves to the middle of the cells nearest it, which
# brings the farthest of them nearer.
if {$spare_centers eq "logic"} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "PLACED" && [$master getType] eq "CORE"} {
      set box [$inst getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          set box [$iterm getBBox]
          lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }

  # Sample the rows too, halos included, because repair puts buffers on long nets in channels that hold no logic yet
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  foreach row $rows {
    if {([[$row getBBox] yMin] / $row_height) % 10 == 0} {
      set box [$row getBBox]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {5 * $dbu}]} {
        set inside 0
        foreach block_box $blocks {
          if {$x >= [$block_box xMin] && $x <= [$block_box xMax] && $row_y >= [$block_box yMin] && $row_y <= [$block_box yMax]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend places [list $x $row_y]
        }
      }
    }
  }
  proc cover_places {places centers reach} {
    set distances {}
    foreach place $places {
      set best 1e12
      foreach center $centers {
        set distance [expr {hypot([lindex $place 0] - [lindex $center 0], [lindex $place 1] - [lindex $center 1])}]
        if {$distance < $best} {
          set best $distance
        }
      }
      lappend distances $best
    }
    while {1} {
      set far 0
      for {set index 1} {$index < [llength $places]} {incr index} {
        if {[lindex $distances $index] > [lindex $distances $far]} {
          set far $index
        }
      }
      if {[lindex $distances $far] <= $reach} {
        return $centers
      }
      set center [lindex $places $far]
      lappend centers $center
      for {set index 0} {$index < [llength $places]} {incr index} {
        set place [lindex $places $index]
        set distance [expr {hypot([lindex $place 0] - [lindex $center 0], [lindex $place 1] - [lindex $center 1])}]
        if {$distance < [lindex $distances $index]} {
          lset distances $index $distance
        }
      }
    }
  }
  set centers [cover_places $places [list [lindex $places 0]] [expr {$spare_reach * $dbu}]]
  for {set round 0} {$round < 10} {incr round} {
    set boxes [lrepeat [llength $centers] {}]
    foreach place $places {
      set best 0
      set best_distance 1e12
      set index 0
      foreach center $centers {
        set distance [expr {hypot([lindex $place 0] - [lindex $center 0], [lindex $place 1] - [lindex $center 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set box [lindex $boxes $best]
      if {$box eq {}} {
        set box [concat $place $place]
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $place 0])}] [expr {min([lindex $box 1], [lindex $place 1])}] \
          [expr {max([lindex $box 2], [lindex $place 0])}] [expr {max([lindex $box 3], [lindex $place 1])}]]
      }
      lset boxes $best $box
    }
    set index 0
    foreach box $boxes {
      if {$box ne {}} {
        lset centers $index [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
      }
      incr index
    }
  }

  # Move each center onto the free row nearest it, and cover again whatever that took out of reach
  set search [expr {2 * $spare_reach * $dbu}]
  set snapped {}
  foreach center $centers {
    set best [nearest_site {*}$center [[$db findMaster $spare_flop] getWidth] $search]
    if {$best ne ""} {
      set box [[lindex $best 1] getBBox]
      lappend snapped [list [lindex $best 2] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  set centers [cover_places $places $snapped [expr {$spare_reach * $dbu}]]
  puts [format "spare_cells: %d groups cover %d placed cells and pins within %.0f um, groups of %d cells" \
    [llength $centers] [llength $places] $spare_reach $group_size]
}

# Give the groups nearest the ports that the settings name flops of their clock, and every group clk flops
set domain_groups {}
foreach {domain pattern groups} $spare_flop_domains {
  if {$pattern eq "*"} {
    for {set index 0} {$index < [llength $centers]} {incr index} {
      dict lappend domain_groups $index $domain
    }
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare_cells: no port matches $pattern for the $domain spares"
  }
  set order {}
  set index 0
  foreach center $centers {
    lappend order [list $index [expr {hypot([lindex $center 0] - $sum_x / $count, [lindex $center 1] - $sum_y / $count)}]]
    incr index
  }
  foreach entry [lrange [lsort -real -index 1 $order] 0 [expr {$groups - 1}]] {
    dict lappend domain_groups [lindex $entry 0] $domain
  }
}

# Find the nets that the spares connect to
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "spare_cells: scan_en has no net"
}
set tie_master [$db findMaster $spare_tie]
set flop_master [$db findMaster $spare_flop]
if {$tie_master eq "NULL" || $flop_master eq "NULL"} {
  error "spare_cells: no cell $spare_tie or $spare_flop"
}

# Place and tie each group, cell by cell, on the free sites nearest its center
# A center of the lattice with no room for a flop within half a pitch, such as one over a macro, gets no group.
set spare_count 0
set group_number 0
set index 0
foreach center $centers {
  set group [format %02d $group_number]
  set cells [list [list spare_${group}_tie $tie_master]]
  foreach {kind master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no cell $master_name"
    }
    for {set number 0} {$number < $count} {incr number} {
      lappend cells [list spare_${group}_${kind}_$number $master]
    }
  }
  set domains {}
  if {[dict exists $domain_groups $index]} {
    set domains [dict get $domain_groups $index]
  }
  foreach domain $domains {
    set prefix [expr {$domain eq "clk" ? "ff" : "pff"}]
    set cells [concat [list [list spare_${group}_${prefix}_0 $flop_master $domain] [list spare_${group}_${prefix}_1 $flop_master $domain]] $cells]
  }
  incr index

  lassign $center x y
  if {[nearest_site $x $y [$flop_master getWidth] $search] eq ""} {
    if {[llength $domains] > 1 || $spare_centers eq "logic"} {
      error "spare_cells: no room for the group with [join $domains { and }] flops near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    continue
  }

  set tie_net [odb::dbNet_create $block spare_${group}_tie_low]
  foreach cell $cells {
    lassign $cell name master domain
    lassign [nearest_site $x $y [$master getWidth] $search] distance row place
    if {$row eq ""} {
      error "spare_cells: no room for $name"
    }
    set row_box [$row getBBox]
    block_rows $place [$row_box yMin] [expr {$place + [$master getWidth]}] [$row_box yMax]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $place [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr spare_count
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      } elseif {$master eq $tie_master} {
        $iterm connect $tie_net
      } elseif {$domain ne ""} {
        switch $pin {
          CLK {$iterm connect [[$block findBTerm $domain] getNet]}
          SE {$iterm connect $scan_enable}
          D {$iterm connect $tie_net}
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  incr group_number
}

# Keep repair off the spare gates, their ties and tie nets
# The flops stay free, because the tree builder stops at a dont_touch sink.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getMaster] ne $flop_master} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare_cells: $spare_count spare cells placed in $group_number groups"
