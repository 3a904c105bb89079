# Ilorin-MXU synthesis

# Run settings from tools/synthesis.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)
puts "synth: $top into $out"

# Read the standard cells at the slow corner
# The first file sets the units (ps, fF), so the macros' views, in ns and pF, come last.
set vt_flavors $::env(SYNTH_VT)
foreach flavor $vt_flavors {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach file $::env(SYNTH_MACRO_LIBS) {
  read_liberty $file
}

# Bar cells
# The platform's flow bars the fractional drives too. DFFHQx4 has no scan twin, and the layout adds the scan flops.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* SDF*_ASAP7*}
set_dont_use $barred
puts "synth: barred $barred"

# Estimate wires from the kit
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor $vt_flavors {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef {*}$lefs {*}$::env(SYNTH_MACRO_LEFS)
flow_source $platform/setRC.tcl

# Price the leaky flavors up
# A higher price keeps SLVT to the paths that need it, to hold its share of cells down.
set leak_price $::env(SYNTH_LEAK_PRICE)
set_layout_estimate -figures [list leak_price $leak_price]
puts "synth: leak price $leak_price"

# Read the RTL
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}

# Build the named modules on their own
# A reset synchronizer is built apart, so that its test bypass stays a choice of its own. Merged into
# its loads, the bypass gained a redundant term that no case analysis can cut. Built apart, the
# choice still became an OA222 with that term once the spine changed, so the RTL keeps its two terms
# as nets too.
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy -ports $module
}

# Keep registers as written
# Sign-off follows registers by name from the RTL, so none is joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain at the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
write_netlist -flat $::env(SYNTH_NETLIST)
write_register_record $out/registers.tsv

# Report
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# Count cells by threshold flavor
set counts [dict create L 0 R 0 SL 0 other 0]
set buffers 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
  if {[regexp {^(BUF|HB|TIEHI|TIELO)} $master]} {
    incr buffers
  }
}
set total 0
dict for {flavor count} $counts {
  incr total $count
}
set lines [list "top $top" "cells $total" "logic_cells [expr {$total - $buffers}]"]
dict for {flavor count} $counts {
  lappend lines "cells_$flavor $count"
}
lappend lines [format "synth_slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SL] / max(1, $total)}]]

# Slack by ideal clocks and fan-out wires, before buffering; the tool's own estimate comes from its log
lappend lines [format "ideal_worst_setup_slack_ps %.1f" [worst_slack -max]]
lappend lines [format "ideal_total_negative_slack_ps %.1f" [total_negative_slack -max]]
set report [open $out/summary.txt w]
puts $report [join $lines "\n"]
close $report
puts "synth: [join $lines {, }]"
