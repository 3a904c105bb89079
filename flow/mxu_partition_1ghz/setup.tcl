# Partition settings, 1 GHz speed grade

source $flow_dir/mxu_partition/setup.tcl

# Outline of the 900 MHz partition
# The top of the grade places the partition in the same slot, so its core stays 74.196 x 84.78 um whatever its cells.
set core_size {74.196 84.78}

# Repair may choose SLVT
set repair_slvt 1

# Share of the paths with setup slack that give it back for power after repair, by stage
# Repair takes SLVT onto every path that it touches, and this takes it off the paths with slack.
set power_recovery {place 100}
