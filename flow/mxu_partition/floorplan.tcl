# Partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros
# Each plain flop counts at the size of the scan twin that replaces it after the floorplan, so the core is sized for the scan netlist.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core from the utilization and aspect
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]

# Keep the outline that the level's settings give, where they give one
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.0f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $core_utilization}]]

# Make the outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Stand the accumulators against the outer edge, pins facing the lanes
# The kit's pins are on the macro's west edge, so MY turns them east, towards the spine-facing edge.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set stack_height 0.0
foreach inst $macros {
  set stack_height [expr {$stack_height + double([[$inst getMaster] getHeight]) / $dbu}]
}
set stack_height [expr {$stack_height + $macro_halo * ([llength $macros] - 1)}]
set macro_y [expr {$core_margin + ($core_height + $stack_height) / 2}]
foreach inst $macros {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set macro_y [expr {$macro_y - $height}]
  set macro_y [expr {round($macro_y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $core_margin $macro_y] -orientation MY
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f MY" [$inst getName] $core_margin $macro_y]
  set macro_y [expr {$macro_y - $macro_halo}]
}

# Place taps, and cut rows around the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/$level/pins.tcl
