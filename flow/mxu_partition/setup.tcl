# Partition settings

# Macros and views
set macro_cells {fakeregfile_128x64}
set block_lefs {}
set block_libs {slow {} fast {} typical {}}

# Outline
# The core holds cells and macros at 52%, after the scan swap, at a height over width of 100 over 88.
set core_utilization 0.52
set core_aspect [expr {100.0 / 88.0}]
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25

# Pins on the spine-facing edge, which is east in R0
set pin_edge right
set pin_layers_horizontal {M4 M6}

# Routing and power layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_power_layer M6

# Placement
# Every port is registered within 15 um of its pin, so its registers stay in a strip along the pin edge.
set place_density 0.62
set port_register_ports {*}
set port_register_edge right
set port_register_depth 8.0
set port_register_span 8.0

# Scan chains, every one entering and leaving on the pin edge
set scan_chains 8
set scan_chain_limit 350
set scan_first_chain 0
set scan_edge $pin_edge
set scan_domains [lrepeat $scan_chains clk]

# Accumulator clocks, fed one buffer of the tree nearer the root than the leaf beside them
# The accumulators ask 50 ps of hold on their inputs, and their buffer, which drives both clock pins, comes after a
# leaf's level, so their write data and address paths took 103 to 156 hold buffers (runs R6a to R6d). Fed one level
# up they take 90 (run R6e), against at least 86 ps of setup slack on their inputs at the slow corner (run R6d).
set macro_clock_levels_up 1

# Hold repair after the tree and in routing
# Hold is repaired 6 ps beyond the uncertainty, because flat timing reads it a few ps worse inside the partition.
set hold_margin 6

# Before routing, hold is repaired only where it misses by more than the estimates' error
# At global route the partition's registers were clocked 5.4 to 10.8 ps later than on the routed extraction at the fast
# corner, the accumulators the latest (run R6a), so only misses beyond 10 ps are repaired there and after the tree, and
# the routed repair at the fast corner sets the rest on extracted wires.
set preroute_hold_margin -10

# Fillers after routing, in each threshold flavor, because a row takes the implant of its cells
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
