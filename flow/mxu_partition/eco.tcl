# Partition ECO

source $flow_dir/lib/eco_round.tcl

# Repair hold at the fast corner alone, to the level's margin, one round at most
# The input delays count from the register nearest the mean clock arrival. With the slow and fast corners loaded
# together the flow picks one register for both, where sign-off picks one for each corner alone, and the inputs then
# took hold buffers that sign-off's timing does not ask for. Every hold buffer of release 1.1 guards a path whose
# hold binds at the fast corner; setup binds at the slow one, whose repair ends at global route.
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: routed fast-corner setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$hold_slack < $hold_margin} {
  repair_routed_timing_round $hold_margin
} else {
  puts "eco: nothing to repair"
}
