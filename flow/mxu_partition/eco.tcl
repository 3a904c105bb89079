# Partition ECO

source $flow_dir/lib/eco_round.tcl

# Repair the misses that extraction shows, one round at most
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  repair_routed_timing_round $hold_margin
} else {
  puts "eco: nothing to repair"
}
