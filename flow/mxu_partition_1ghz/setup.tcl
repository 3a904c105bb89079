# Partition settings, 1 GHz speed grade

source $flow_dir/mxu_partition/setup.tcl

# Outline of the 900 MHz partition
# The top of the grade places the partition in the same slot, so its core stays 74.196 x 84.78 um whatever its cells.
set core_size {74.196 84.78}

