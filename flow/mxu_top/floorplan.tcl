# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Find the partitions and banks by their cells and names
proc find_macro {cell pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $cell match $pattern"
  }
  return [lindex $found 0]
}
proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
set partitions {}
foreach corner {nw ne sw se} {
  dict set partitions $corner [find_macro mxu_partition "^u_partition_$corner\$"]
}
set banks {}
foreach bank {a0 a1 b0 b1} {
  dict set banks $bank [find_macro fakeram7_64x256 "u_bank_$bank\\W"]
}
set scales {}
foreach scale {a b} {
  dict set scales $scale [find_macro fakeram7_256x32 "u_scale_$scale\\W"]
}

# Size the die from the partitions and the spine
# Two partitions stand on each side of the spine, one above the other, with the channel between them.
lassign [size_of [dict get $partitions nw]] partition_width partition_height
set core_width [expr {2 * ($partition_width + $partition_gap) + $spine_width}]
set core_height [expr {2 * $partition_height + $partition_channel + 2 * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um" $die_width $die_height $partition_width $partition_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Place the partitions, the east pair mirrored so that every partition's pins face the spine
# place_macro puts each on the track grid, which can widen the channel by a track, so the setting leaves that room.
set north_y [expr {$core_bottom + $partition_height + $partition_channel}]
set east_x [expr {$core_right - $partition_width}]
set partition_places [dict create \
  nw [list $core_left $north_y R0] sw [list $core_left $core_bottom R0] \
  ne [list $east_x $north_y MY] se [list $east_x $core_bottom MY]]
dict for {corner place} $partition_places {
  set inst [dict get $partitions $corner]
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Find the spine between the partitions' inner edges
set spine_left [expr {$core_left + $partition_width + $partition_gap}]
set spine_right [expr {$core_right - $partition_width - $partition_gap}]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
puts [format "floorplan: spine %.2f to %.2f um" $spine_left $spine_right]

# Stand the A banks on the spine's west side and the B banks on its east side, below the port strip
# The kit's pins are on the west edge, so the A banks are mirrored to face the channel between the columns.
lassign [size_of [dict get $banks a0]] bank_width bank_height
set bank_top [expr {$core_top - $port_strip}]
set bank_places [dict create \
  a0 [list $spine_left [expr {$bank_top - $bank_height}] MY] \
  a1 [list $spine_left [expr {$bank_top - 2 * $bank_height - $bank_spacing}] MY] \
  b0 [list [expr {$spine_right - $bank_width}] [expr {$bank_top - $bank_height}] R0] \
  b1 [list [expr {$spine_right - $bank_width}] [expr {$bank_top - 2 * $bank_height - $bank_spacing}] R0]]

# Stand the scale banks back to back in the middle of the channel, each facing its own element banks
# Their tops stand below the element banks', so that the nets from the port strip can spread across the middle of
# the spine before they go down the two channels. Level with the element banks, global route overflowed on M5 at
# the west channel's mouth.
lassign [size_of [dict get $scales a]] scale_width scale_height
set scale_top [expr {$bank_top - $scale_drop}]
dict set bank_places scale_a [list [expr {$spine_middle - $scale_width - $bank_spacing / 2}] [expr {$scale_top - $scale_height}] R0]
dict set bank_places scale_b [list [expr {$spine_middle + $bank_spacing / 2}] [expr {$scale_top - $scale_height}] MY]
dict set banks scale_a [dict get $scales a]
dict set banks scale_b [dict get $scales b]
dict for {bank place} $bank_places {
  set inst [dict get $banks $bank]
  lassign $place x y orientation
  set y [expr {floor($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

# Keep the monitor free of cells and of M1 to M5
# It is centered in the spine a third of the way up, and its halo is part of the keep-out.
set monitor_half [expr {$monitor_size / 2 + $monitor_halo}]
set monitor_y [expr {$die_height * $monitor_height_share}]
set monitor_box [list [expr {$spine_middle - $monitor_half}] [expr {$monitor_y - $monitor_half}] \
  [expr {$spine_middle + $monitor_half}] [expr {$monitor_y + $monitor_half}]]
create_blockage -region $monitor_box
lassign $monitor_box x1 y1 x2 y2
set tech [ord::get_db_tech]
foreach layer $monitor_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
puts [format "floorplan: monitor keep-out %.2f %.2f %.2f %.2f" {*}$monitor_box]

# Cut the rows at the keep-out, so that no tap or filler lands in it
set keep_left [expr {round($x1 * $dbu)}]
set keep_right [expr {round($x2 * $dbu)}]
set keep_bottom [expr {round($y1 * $dbu)}]
set keep_top [expr {round($y2 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_bottom || [$box yMin] >= $keep_top || [$box xMax] <= $keep_left || [$box xMin] >= $keep_right} {
    continue
  }
  set row_site [$row getSite]
  set step [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set orientation [$row getOrient]
  set name [$row getName]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set left_sites [expr {($keep_left - $origin_x) / $step}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orientation HORIZONTAL $left_sites $step
  }
  set right_first [expr {($keep_right - $origin_x + $step - 1) / $step}]
  if {$right_first < $sites} {
    odb::dbRow_create $block ${name}_east $row_site [expr {$origin_x + $right_first * $step}] $origin_y $orientation HORIZONTAL [expr {$sites - $right_first}] $step
  }
}

# Place taps, and cut rows around the partitions and banks
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/$level/pins.tcl
