# Top settings that break the plan

set spine_width 108.0
set partition_channel 12.0
set monitor_size 15.0
set monitor_halo 3.0
set signal_layers M2-M8
set top_power_layer M7
set scan_chains 16
set scan_chain_limit 400
