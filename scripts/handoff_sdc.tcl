# Stand-alone constraints of one mode

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set sdc_out $::env(HANDOFF_SDC_OUT)
puts "handoff_sdc: $level in mode $mode at the slow corner"

# Read the slow corner's views, macros and blocks included
foreach flavor {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*] {
      if {![string match *250407* $lib]} {
        read_liberty $lib
      }
    }
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty $lib
}

# Link the routed netlist and read the extracted wires
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# Read the project's constraints as sign-off reads them, behind the built tree
# Port budgets then refer to the register whose clock arrival is nearest the mean, as in sign-off.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write what the timer holds, with every value resolved
write_sdc -no_timestamp -digits 6 $sdc_out
puts "handoff_sdc: wrote $sdc_out"

