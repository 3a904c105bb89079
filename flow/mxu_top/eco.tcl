# Top ECO

source $flow_dir/lib/eco_round.tcl

# Repair the misses that extraction shows, one round at most
# Hold is padded to 12 ps here, because the port delays count from the register nearest the mean clock arrival,
# which this session picks for the slow and fast corners together and sign-off for each corner alone. At the fast
# corner the two picks differ by up to 25 ps of clock arrival, and a scan input read hold 11 ps worse at sign-off.
set eco_hold_margin 12
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin} {
  repair_routed_timing_round $eco_hold_margin
} else {
  puts "eco: nothing to repair"
}
