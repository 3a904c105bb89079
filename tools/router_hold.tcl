# Router settings of hold repair

# Pad only the ends that miss the margin
# By default the router's hold repair also keeps slack in hand at ends that meet the margin narrowly. In release 1.1
# the routed partition's macro and register paths then ended 20 to 50 ps beyond the margin of 6 ps (run R5).
set hold_repair_options {-hold_missed_only}
