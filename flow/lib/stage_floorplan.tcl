# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]

# Read the technology, the three threshold flavors and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform/lef/$cell.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# Read the synthesized netlist
read_verilog $::env(LAYOUT_NETLIST)
link_design $module
read_sdc $sdc_file

source $flow_dir/$level/floorplan.tcl

# Stop on a macro outside the core, off the manufacturing grid or over another
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
puts "floorplan: [llength $placed_macros] macros inside the core, on the grid and apart"

source $flow_dir/lib/scan_swap.tcl
save_stage 2_1_floorplan
