# Top ECO

# Stop, because no change is pending for the top and the routed database is not built yet
error "eco: no change is pending for mxu_top"
