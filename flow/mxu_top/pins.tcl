# Top pins

set block [ord::get_db_block]

# Find the spine between the partitions' inner edges
set dbu [$block getDbUnitsPerMicron]
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend west_edges [expr {double([$box xMax]) / $dbu + $partition_gap}]
  } else {
    lappend east_edges [expr {double([$box xMin]) / $dbu - $partition_gap}]
  }
}
set spine_left [tcl::mathfunc::max {*}$west_edges]
set spine_right [tcl::mathfunc::min {*}$east_edges]

# Put the core ports on the north edge and the APB, test and BIST ports on the south edge, within the spine
proc ports_matching {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set north [ports_matching $north_ports]
set south [ports_matching $south_ports]
set placed [concat $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    error "floorplan: port [$bterm getName] has no planned edge"
  }
}
set spine_span [format %.2f-%.2f $spine_left $spine_right]
set_io_pin_constraint -pin_names $north -region top:$spine_span
set_io_pin_constraint -pin_names $south -region bottom:$spine_span
place_pins -hor_layers M4 -ver_layers $pin_layers_vertical

# Fix the pins, so that placement keeps them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
