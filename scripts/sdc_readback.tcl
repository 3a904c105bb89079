# Read-back of stand-alone constraints

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set sdc $::env(READBACK_SDC)
set out $::env(READBACK_OUT)
puts "sdc_readback: timing $level at $corner with [file tail $sdc]"

# Read the corner's views, macros and blocks included, and sign-off's own copy of a kit view where it keeps one
# Sign-off's sequential views drop the condition on the clock gates' output arcs. With the kit's, the clock stops
# at every gate in shift, where 1,500 of the partition's 1,810 registers then have no clock.
set signoff_views $::env(READBACK_SIGNOFF_LIBERTY)
foreach flavor {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*] {
      if {[string match *250407* $lib]} {
        continue
      }
      if {[file exists $signoff_views$lib]} {
        set lib $signoff_views$lib
        puts "sdc_readback: sign-off's view [file tail $lib]"
      }
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(READBACK_BLOCK_LIBS) {
  read_liberty $lib
}

# Link the hand-off netlist and read the written constraints alone
read_verilog $::env(READBACK_NETLIST)
link_design $level
read_sdc $sdc

# Time with the checks that sign-off counts: on-chip variation, recovery, removal and clock gating
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(READBACK_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm

proc nanoseconds {value} {
  format %.6f [expr {$value * 1e9}]
}

# Report the worst path of each group, in the layout of sign-off's reports
report_checks -path_delay max -group_path_count 1 -digits 6 > $out/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 6 > $out/hold.rpt

set table [open $out/readback.tsv w]
foreach {side check} {max setup min hold} {
  puts $table "worst\t$check\t[nanoseconds [sta::worst_slack_cmd $side]]"
}

# List the worst slack at every endpoint
set ends 0
foreach {side check} {max setup min hold} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $table "endpoint\t$check\t[nanoseconds [$path_end slack]]\t[get_full_name [$path_end pin]]"
    incr ends
  }
}
puts "sdc_readback: $ends endpoints timed"

# Measure the clock arrival at each reference register, the written file's and sign-off's
proc references {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set found {}
  foreach {line clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set found $clock $pin 1
  }
  return $found
}

foreach {source file} [list written $sdc signoff $::env(READBACK_SIGNOFF_SDC)] {
  dict for {clock pins} [references $file] {
    foreach pin [dict keys $pins] {
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        puts $table "reference\t$clock\t$source\t$pin\tmissing\tmissing"
        continue
      }
      set late [get_property $object arrival_max_rise]
      set early [get_property $object arrival_min_rise]
      puts $table "reference\t$clock\t$source\t$pin\t$late\t$early"
      puts "sdc_readback: $source reference of $clock at $pin, arrival $early to $late ns"
    }
  }
}
puts $table "end"
close $table
puts "sdc_readback: wrote $out/readback.tsv"
