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

# Join each detached pin to the nearest leaf of the tree that drives registers on its own clock
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry iterm root
    set root_name [$root getName]
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 1e30
    foreach net [$block getNets] {
      if {![string match *$root_name* [$net getName]]} {
        continue
      }
      set driver NULL
      set drives_register 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set driver $load
        } elseif {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          set drives_register 1
        }
      }
      if {$driver eq "NULL" || !$drives_register} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      set best $root
    }
    $iterm connect $best
  }
  puts "clock: hung [llength $detached] macro clock pins on the register tree"
}
