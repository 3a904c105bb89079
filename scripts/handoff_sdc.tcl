# Stand-alone constraints of one mode and corner

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set sdc_out $::env(HANDOFF_SDC_OUT)
puts "handoff_sdc: $level in mode $mode at the $role corner"

# Read the corner's views, macros and blocks included, and sign-off's own copy of a kit view where it keeps one
# Sign-off's sequential views drop the condition on the clock gates' output arcs. With the kit's, the clock stops
# at every gate in shift, where 1,500 of the partition's 1,810 registers then have no clock.
set signoff_views $::env(HANDOFF_SIGNOFF_LIBERTY)
foreach flavor {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*] {
      if {[string match *250407* $lib]} {
        continue
      }
      if {[file exists $signoff_views$lib]} {
        set lib $signoff_views$lib
        puts "handoff_sdc: sign-off's view [file tail $lib]"
      }
      read_liberty $lib
    }
  }
}
set macros {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty $lib
}

# Read the routed layout from its DEF, as sign-off does
# The mean clock arrival leaves the macros out only where the timer sees the layout's masters. On the netlist
# alone their clock pins count as registers, and the reference register is another than sign-off's.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(HANDOFF_BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Hold every derate of exactly 1 a millionth above it while reading
# write_sdc leaves out a derate of 1, although on a cell or instance it replaces the global one (the top's
# partitions). The written file gets 1 back below.
set unit_derate 1.000001
rename set_timing_derate set_timing_derate_as_given
proc set_timing_derate {args} {
  set at [lsearch -regexp $args {^[0-9.]+$}]
  if {$at >= 0 && [lindex $args $at] == 1} {
    lset args $at $::unit_derate
  }
  set_timing_derate_as_given {*}$args
}

# Read the project's constraints as sign-off reads them at this corner, behind the built tree
# The input driving cell stays in, because the file times the routed level on its own as sign-off does.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write what the timer holds, with every value resolved
write_sdc -no_timestamp -digits 6 $sdc_out.raw
set channel [open $sdc_out.raw r]
set text [read $channel]
close $channel
set restored [regsub -all -line "^(set_timing_derate .*) [string map {. \\.} $unit_derate] " $text {\1 1.000000 } text]
set channel [open $sdc_out w]
puts -nonewline $channel $text
close $channel
file delete $sdc_out.raw
puts "handoff_sdc: $restored derates of 1 written back"
puts "handoff_sdc: wrote $sdc_out"
