# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Trace a clock pin back to its port, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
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
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock domain
# Falling-edge flops would need lockup latches, so they get a domain of their own, which no chain takes.
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {[string match SDFL* $master]} {
    append domain _falling
  }
  dict lappend domains $domain $inst
}

# Measure places across the pin edge and away from it
proc pin_edge_distance {x y} {
  global scan_edge die dbu
  switch $scan_edge {
    right {return [list $y [expr {([$die xMax] - $x) / double($dbu)}]]}
    bottom {return [list $x [expr {($y - [$die yMin]) / double($dbu)}]]}
  }
}

# Pair each synchronizer's first stage with its second
# The second stage follows the first on the chain, so no chain ends on a first stage and none adds a load to it beyond its own second stage.
# The synchronizer wrappers name their flops stage1 and stage2, and each pair of spare flops is kept in the same order,
# so that a metal-only change can make a synchronizer of it.
set first_stage {(^|\.)stage1((\\?\[\d+\\?\])*\$)}
set spare_first_stage {^(spare_\d+_p?ff_)0$}
proc second_stage {name} {
  global first_stage spare_first_stage
  if {[regsub $first_stage $name {\1stage2\2} partner] || [regsub $spare_first_stage $name {\11} partner]} {
    return $partner
  }
  return ""
}

proc chain_units {insts} {
  global block
  set names {}
  foreach inst $insts {
    dict set names [$inst getName] $inst
  }
  set units {}
  set followers {}
  foreach inst $insts {
    set partner [second_stage [$inst getName]]
    if {$partner ne "" && [dict exists $names $partner]} {
      dict set followers $partner $inst
    }
  }
  foreach inst $insts {
    set name [$inst getName]
    set partner [second_stage $name]
    if {$partner ne "" && [dict exists $names $partner]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $followers $name]} {
      set members [list [dict get $followers $name] $inst]
    }
    set box [$inst getBBox]
    set place [pin_edge_distance [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend units [list {*}$place $members]
  }
  return $units
}

# Find a scan port
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# Order and connect each domain's chains
set chain_domains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict lappend chain_domains [lindex $scan_domains $chain] [expr {$scan_first_chain + $chain}]
}
foreach domain [dict keys $domains] {
  if {![dict exists $chain_domains $domain]} {
    error "scan_stitch: [llength [dict get $domains $domain]] scan flops on clock '$domain' have no chain"
  }
}
# The clock tree stage orders each chain again behind the tree (flow/lib/scan_reorder.tcl), from this report
set report [open $out/scan_chains_place.txt w]
dict for {domain chains} $chain_domains {
  if {![dict exists $domains $domain]} {
    error "scan_stitch: no scan flops on clock $domain"
  }

  # Match chains to bands across the edge in the order of their scan_in pins
  set chains [lsort -command {apply {{a b} {
    global block
    set pa [[lindex [[$block findBTerm "scan_in\[$a\]"] getBPins] 0] getBBox]
    set pb [[lindex [[$block findBTerm "scan_in\[$b\]"] getBPins] 0] getBBox]
    set ca [lindex [pin_edge_distance [$pa xMin] [$pa yMin]] 0]
    set cb [lindex [pin_edge_distance [$pb xMin] [$pb yMin]] 0]
    expr {$ca < $cb ? -1 : ($ca > $cb ? 1 : 0)}
  }}} $chains]

  # Cut the domain into bands of equal count, in order across the edge
  set units [lsort -real -index 0 [chain_units [dict get $domains $domain]]]
  set flop_count [llength [dict get $domains $domain]]
  set band_count [llength $chains]
  set longest [expr {int(ceil(double($flop_count) / $band_count))}]
  if {$longest > $scan_chain_limit} {
    puts "scan_stitch: ERROR $flop_count flops on $domain need chains of $longest, over $scan_chain_limit"
  }

  # Walk each band away from the edge on one side and back on the other
  set taken 0
  set index 0
  foreach chain $chains {
    incr index
    set target [expr {int(round(double($flop_count) * $index / $band_count))}]
    set band {}
    while {$taken < $target && [llength $units] > 0} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend band $unit
      incr taken [llength [lindex $unit 2]]
    }
    set half [expr {[llength $band] / 2}]
    set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach unit [concat $outward $inward] {
      lappend order {*}[lindex $unit 2]
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out through a buffer
    set previous [[port_net "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_in_$chain]
      [port_net "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan]
      }
      set previous [$output getNet]
    }
    set out_port [port_net "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
    set port_side [odb::dbNet_create $block scan_chain_out_$chain]
    $out_port connect $port_side
    set flavor [lindex [split [[[lindex $order end] getMaster] getName] _] end]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavor] scan_chain_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_side

    puts $report "chain $chain domain $domain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $chain on $domain, [llength $order] flops"
  }
}
close $report
