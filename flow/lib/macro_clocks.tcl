# Macro clock pins around the tree builder

# Take macro clock pins off their nets before the tree is built
# The builder puts macros on a tree of their own, clocked well before the registers, so they are hung on the register tree afterwards.
proc detach_macro_clocks {pin_pattern} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match mxu_* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  puts "clock: took [llength $detached] macro clock pins off the tree"
  return $detached
}

# Tell whether a net is driven from the root through buffers alone
# A leaf behind a clock gate must never take a macro, so the name of a net is no guide.
proc buffered_from {net root_name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Hang each macro beside the nearest leaf of the tree that drives registers on its own clock
# A macro's clock pins load a leaf several times over, so they get a buffer of their own, driven from the same
# net as that leaf's buffer, which keeps them at the registers' latency without slowing the leaf's edges.
# With levels_up above 0 the macro's buffer is fed that many buffers nearer the root, which clocks the macro earlier.
proc attach_macro_clocks {detached buffer_cell {levels_up 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set macro_nets {}
  foreach entry $detached {
    lassign $entry iterm root
    set macro [$iterm getInst]
    set macro_name [$macro getName]
    if {[dict exists $macro_nets $macro_name]} {
      $iterm connect [dict get $macro_nets $macro_name]
      continue
    }
    set root_name [$root getName]
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 1e30
    foreach net [$block getNets] {
      set driver NULL
      set drives_register 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set driver $load
        } elseif {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          set drives_register 1
        }
      }
      if {$driver eq "NULL" || !$drives_register || ![buffered_from $net $root_name]} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }

    # Drive the macro from the leaf buffer's own input, or from the root if no leaf was found
    set feed $root
    if {$best ne "NULL"} {
      set feed [[[$best getInst] findITerm A] getNet]
      for {set level 0} {$level < $levels_up && [$feed getName] ne $root_name} {incr level} {
        set upper NULL
        foreach feed_pin [$feed getITerms] {
          if {[$feed_pin isOutputSignal] && [string match BUF* [[[$feed_pin getInst] getMaster] getName]]} {
            set upper [[[$feed_pin getInst] findITerm A] getNet]
          }
        }
        if {$upper eq "NULL"} {
          break
        }
        set feed $upper
      }
    }
    set name clock_macro_[regsub -all {[^A-Za-z0-9_]} $macro_name _]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_nets $macro_name $net
  }
  puts "clock: hung [llength $detached] macro clock pins on [dict size $macro_nets] buffers beside the register tree's leaves, $levels_up levels up"
}
