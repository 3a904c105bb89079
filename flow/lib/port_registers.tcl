# Port registers next to their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a net forward through buffers, inverters and one gate to the registers that it feeds
proc registers_fed_by {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen [list [$net getName]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] current gates
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master]} {
        if {$pin eq "D"} {
          lappend found $inst
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set passes [regexp {^(BUF|HB|INV)} $master]
      if {!$passes && $gates >= 1} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] ni $seen} {
          lappend seen [[$output getNet] getName]
          lappend frontier [list [$output getNet] [expr {$gates + !$passes}]]
        }
      }
    }
  }
  return $found
}

# Follow a net back through buffers and inverters to the register that drives it
proc register_driving {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Collect the registers of the planned ports, each with the place of its pin along the edge
set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set planned 0
  foreach pattern $port_register_ports {
    if {[string match $pattern $name]} {
      set planned 1
    }
  }
  if {!$planned || [$bterm getNet] eq "NULL" || $name in {clk pclk} || [string match scan_* $name] || $name eq "test_mode"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set found [registers_fed_by [$bterm getNet]]
  } else {
    set found [register_driving [$bterm getNet]]
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set along [expr {$port_register_edge eq "right" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  foreach inst $found {
    if {![dict exists $registers [$inst getName]]} {
      dict set registers [$inst getName] [list $inst $along]
    }
  }
}

# Keep the registers in boxes along their pins, no deeper and no wider than the reach allows
# Each box holds the registers of the pins beside it, and other cells may share it.
set core [$block getCoreArea]
set depth [expr {round($port_register_depth * $dbu)}]
set span [expr {round($port_register_span * $dbu)}]
set groups {}
dict for {name entry} $registers {
  lassign $entry inst along
  set bin [expr {int($along / $span)}]
  if {![dict exists $groups $bin]} {
    set low [expr {$bin * $span}]
    set high [expr {($bin + 1) * $span}]
    switch $port_register_edge {
      right {set box [list [expr {[$core xMax] - $depth}] [expr {max($low, [$core yMin])}] [$core xMax] [expr {min($high, [$core yMax])}]]}
      top {set box [list [expr {max($low, [$core xMin])}] [expr {[$core yMax] - $depth}] [expr {min($high, [$core xMax])}] [$core yMax]]}
    }
    set region [odb::dbRegion_create $block port_registers_$bin]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    dict set groups $bin [odb::dbGroup_create $region port_registers_$bin]
  }
  [dict get $groups $bin] addInst $inst
}
puts [format "port_registers: %d registers in %d boxes of %.1f by %.1f um along the %s edge" \
  [dict size $registers] [dict size $groups] $port_register_depth $port_register_span $port_register_edge]
