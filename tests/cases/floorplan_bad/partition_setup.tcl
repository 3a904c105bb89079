# Partition settings that break the plan

set core_utilization 0.60
set signal_layers M2-M7
set top_power_layer M6
set scan_chains 8
set scan_chain_limit 350
