# Top pins, 1 GHz speed grade

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read every signal pin of the ECO'd top of release 1.3
# The grade takes the same slot in the core's floorplan, so each pin keeps its layer, shape and place.
set reference $::env(LAYOUT_PIN_DEF)
set channel [open $reference r]
set text [read $channel]
close $channel
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pin_text]} {
  error "floorplan: no PINS section in $reference"
}
set shapes [dict create]
foreach entry [split [string map {"\n    - " "\x01"} $pin_text] "\x01"] {
  if {[regexp {^(\S+) \+ NET .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;} \
      [string trim $entry] -> name layer x1 y1 x2 y2 - x y]} {
    dict set shapes $name [list $layer $x1 $y1 $x2 $y2 $x $y]
  }
}

# Place each pin where the reference has it
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name]} {
    error "floorplan: port $name has no pin in $reference"
  }
  lassign [dict get $shapes $name] layer x1 y1 x2 y2 x y
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
}

# Check every pin against the reference, and fix it
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [dict get $shapes [$bterm getName]] layer x1 y1 x2 y2 x y
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "floorplan: port [$bterm getName] has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set want [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  set have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$have ne $want} {
    error "floorplan: port [$bterm getName] placed at $have, not $want"
  }
  [lindex $bpins 0] setPlacementStatus FIRM
  incr placed
}
puts "floorplan: $placed pins placed as in $reference"
