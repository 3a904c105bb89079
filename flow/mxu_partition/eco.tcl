# Partition ECO

# Stop, because no change is pending for the partition and the routed database is not built yet
error "eco: no change is pending for mxu_partition"
