# Functional ECO stage on a routed database

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_START_DB)
source $flow_dir/lib/routed_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/route.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Take the fill out, so that the new cells find free sites
remove_fillers

# Note every start cell and its place, and lock the cells that a legalizer could move
set start_status {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set start_status [$inst getName] $status
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [dict size $start_status] start cells locked in place"
set channel [open $out/start_cells.txt w]
puts $channel [join [dict keys $start_status] "\n"]
close $channel

global_route -start_incremental

# Edits that the patch script writes
# Every net whose pins change loses its wires, so that the incremental route takes it again.
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc eco_net {name} {
  global block
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "eco: net $name exists"
  }
  touch [$block findNet $name]
}

proc eco_cell {name master} {
  global block db
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[odb::dbInst_create $block $cell $name] eq "NULL"} {
    error "eco: cell $name exists"
  }
}

proc eco_pin {inst pin} {
  global block
  set cell [$block findInst $inst]
  if {$cell eq "NULL"} {
    error "eco: no cell $inst"
  }
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst/$pin"
  }
  return $iterm
}

proc eco_connect {inst pin net} {
  global block
  set iterm [eco_pin $inst $pin]
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    error "eco: no net $net"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
  touch $target
}

proc eco_disconnect {inst pin} {
  set iterm [eco_pin $inst $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_remove {inst} {
  global block
  set cell [$block findInst $inst]
  if {$cell eq "NULL"} {
    error "eco: no cell $inst to remove"
  }
  foreach iterm [$cell getITerms] {
    if {![$iterm isSpecial]} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $cell
}

set eco_first_place {}
proc eco_place {inst x y} {
  global block units eco_first_place
  set cell [$block findInst $inst]
  dict set eco_first_place [$cell getName] [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
  $cell setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $cell setPlacementStatus PLACED
}

source $::env(ECO_EDITS)

# Report how far the new cells stand from their first places
proc report_eco_placement {} {
  global block start_status eco_first_place units
  set distances {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_first_place $name]} {
      lassign [dict get $eco_first_place $name] x y
      lassign [$inst getLocation] nx ny
      lappend distances [expr {(abs($nx - $x) + abs($ny - $y)) / double($units)}]
    }
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  puts [format "eco: new cells moved from their first places by %.1f um at the median, %.1f um at the 90th percentile, %.1f um at most" \
    [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 9 / 10}]] [lindex $distances end]]
}

# Drop the nets that lost every pin
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: [dict size $touched] nets changed, $dropped left without pins and dropped"

# Count the new cells
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr new_cells
  }
}
puts "eco: $new_cells new cells to place"

# Spread the new cells from their first places over the free sites, the start cells standing as obstacles
# Next to their twins there is no room: the drain collector stands at about half density, and legalizing alone
# moved 1,264 new cells by up to 56 um and left the global route 26,765 tracks over (run E1a).
set eco_place_density 0.60
global_placement -incremental -density $eco_place_density

# Build a tree below each new clock gate, on the placed entries
# The placer spreads each new entry over the spine as the old ones are, about 170 by 130 um, so a copy of the old
# entry's buffers left leaves up to 65 um from their flops (87 ps of clock slew at the typical corner, run E1b).
set gated_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $gated_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
source $platform/setRC.tcl

# Put each kept net's buffer back beside the net's driver, so that the old net stays as short as it was
foreach inst [$block getInsts] {
  if {[string match eco1_leaf* [$inst getName]]} {
    $inst setLocation {*}[dict get $eco_first_place [$inst getName]]
  }
}
detailed_placement
check_placement -verbose
global_connect
report_eco_placement

# Keep repair to the new cells and the changed nets
# Every other start cell and net is left alone, so that no start cell is resized or moved for an estimate.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# Repair slew, load, setup and hold on the placement estimate
# The ECO's cones are repaired for setup to a margin, because their gates stand further apart than synthesis
# assumed and their wires couple: the load port's ready path met sign-off with +154.9 ps but read 25.5 ps short
# in the crosstalk bound, with every coupling capacitor counted twice (run E1d).
set eco_setup_margin 150
estimate_parasitics -placement
time_on_wires
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $preroute_hold_margin
detailed_placement
check_placement -verbose
global_connect

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Take the wires off every net on a new or moved cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial]} {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets to route, $rerouted of them lose their old wires"

# Give the start cells their own status back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

global_route -end_incremental
detailed_route -output_drc $out/6_1_patch.drc.rpt -verbose 1
puts "eco: [count_violations $out/6_1_patch.drc.rpt] router violations left"

extract_routed_parasitics 6_1_patch
report_stage 6_1_patch
save_stage 6_1_patch
