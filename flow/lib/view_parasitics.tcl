# Parasitics for the timing views, extracted as sign-off extracts them
#
# The views are timed on OpenROAD's extraction with the kit's rules, from the routed DEF. The router's own
# extraction of the routed partition gives 10% more capacitance than this one (17.10 against 15.56 pF over all
# nets, run R4), and the views written on it differed from the routed level on sign-off's wires by up to 7.2 ps
# on port groups. The technology LEF gives the cuts no resistance, so each cut layer takes the via resistance of
# the platform's own wire settings (setRC.tcl, in kilo-ohms there), and the extraction fails where a cut layer
# that signal wires use has none.

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(VIEW_PARASITICS_DEF)
set spef_file $::env(VIEW_PARASITICS_SPEF)

foreach lef $::env(VIEW_PARASITICS_LEFS) {
  read_lef $lef
}
read_def $def_file

# Take each cut layer's resistance from the platform's via settings
set via_ohms {}
set channel [open $platform/setRC.tcl r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> cut kilo_ohms]} {
    dict set via_ohms $cut [expr {$kilo_ohms * 1000.0}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via} $line]} {
    error "view_parasitics: unparsed via setting in $platform/setRC.tcl: $line"
  }
}
close $channel
if {[dict size $via_ohms] == 0} {
  error "view_parasitics: no via resistance in $platform/setRC.tcl"
}
set tech [ord::get_db_tech]
dict for {cut ohms} $via_ohms {
  set layer [$tech findLayer $cut]
  if {$layer eq "NULL"} {
    error "view_parasitics: no cut layer $cut in the technology"
  }
  $layer setResistance $ohms
  puts "view_parasitics: $cut [format %.1f $ohms] ohm a cut"
}

# Every cut layer that a signal wire crosses must have a resistance
set used {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set boxes [[$decoder getTechVia] getBoxes]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set boxes [[$decoder getVia] getBoxes]
    } else {
      continue
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        dict set used [$layer getName] 1
      }
    }
  }
}
foreach cut [lsort [dict keys $used]] {
  if {![dict exists $via_ohms $cut]} {
    error "view_parasitics: signal wires cross $cut, which has no via resistance"
  }
}
puts "view_parasitics: signal wires cross [lsort [dict keys $used]]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
puts "view_parasitics: wrote $spef_file"
