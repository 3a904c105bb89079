# Top ECO

source $flow_dir/lib/eco_round.tcl

# Repair hold at the fast corner alone, to the level's margin
# The port delays count from the register nearest the mean clock arrival. With the slow and fast corners loaded
# together, the flow picked one register for both, where sign-off picks one for each corner alone, and at the fast
# corner the two differed by up to 25 ps of clock arrival. This session loads the fast corner only, so that its pick
# is sign-off's, and the hold uncertainty in the constraints covers the rest.
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: routed fast-corner setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$hold_slack < $hold_margin} {
  repair_routed_timing_round $hold_margin
} else {
  puts "eco: nothing to repair"
}
