# Metal-only ECO on spare cells

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_START_DB)
source $flow_dir/lib/routed_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/route.tcl

set block [ord::get_db_block]

# Note every cell's master, place and orientation, which the change must keep
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the start layout"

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

proc eco_release {names} {
  global block
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no spare $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

proc eco_net {name} {
  global block
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "eco: net $name exists"
  }
  touch [$block findNet $name]
}

proc eco_connect {inst pin net} {
  global block
  set cell [$block findInst $inst]
  if {$cell eq "NULL"} {
    error "eco: no cell $inst"
  }
  set iterm [$cell findITerm $pin]
  set target [$block findNet $net]
  if {$iterm eq "NULL" || $target eq "NULL"} {
    error "eco: no pin $inst/$pin or no net $net"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
  touch $target
}

source $::env(ECO_EDITS)

# Hold the spares that stay free, and their ties, as they were
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_low [$net getName]])} {
        set free 0
      }
    }
    if {$free} {
      $inst setDoNotTouch 1
    }
  }
}

# Check that no cell was added, removed, resized or moved
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "eco: cell $name is new"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco: cell $name changed its master, place or orientation"
  }
  incr cells
}
if {$cells != [dict size $start_cells]} {
  error "eco: [expr {[dict size $start_cells] - $cells}] cells removed"
}

# Take the wires off the touched nets and route them again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them lose their old wires"
global_route -end_incremental
detailed_route -output_drc $out/final.drc.rpt -verbose 1
puts "eco: [count_violations $out/final.drc.rpt] router violations left"

global_connect
extract_routed_parasitics final
report_stage final
save_stage final
