# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put every pin on the spine-facing edge, spread along it
# The clock enters at the middle of the edge, and each chain's scan_in and scan_out stand together.
# The least pin distance spreads the pins over four fifths of the edge, counting both pin layers.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pins [$bterm getName]
  }
}
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names clk -region $pin_edge:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $pins clk] -region $pin_edge:*
set group_options {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend group_options -group_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set pin_distance [expr {0.8 * $die_height * [llength $pin_layers_horizontal] / [llength $pins]}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers M5 -corner_avoidance 2 -min_distance $pin_distance {*}$group_options

# Fix the pins, so that placement keeps them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
