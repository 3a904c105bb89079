# Top settings

# Macros and the hardened partition
set macro_cells {fakeram7_64x256 fakeram7_256x32}
set block_lefs [list $::env(PARTITION_LEF)]
set block_libs [dict create slow [list $::env(PARTITION_SLOW_LIB)] fast [list $::env(PARTITION_FAST_LIB)] \
  typical [list $::env(PARTITION_TYPICAL_LIB)]]

# Outline
# The spine runs between the two partition columns, 5 um clear of their pins, and the channels between partitions stay within 10 um.
set spine_width 108.0
set partition_channel 9.6
set partition_gap 5.0
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25

# Spine macros
# The banks stand below a strip for the north port registers.
set port_strip 10.0
set bank_spacing 1.0
set scale_drop 4.0

# Monitor keep-out: 15 um square with a 3 um halo, a third of the way up
set monitor_size 15.0
set monitor_halo 3.0
set monitor_height_share [expr {1.0 / 3.0}]
set monitor_layers {M1 M2 M3 M4 M5}

# Pins within the spine's width, north and south
set north_ports {clk rst_n uop_* load_* drain_*}
set south_ports {pclk presetn apb_* scan_en test_mode scan_in* scan_out* bist_*}
set pin_layers_vertical {M5}

# Routing and power layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_power_layer M9

# Placement
# The core ports are registered next to their pins, in the strip above the banks.
set place_density 0.55
set port_register_ports $north_ports
set port_register_edge top
set port_register_depth $port_strip
set port_register_span 8.0

# Spine scan chains: 15 on clk from scan_in[32], then one on pclk
set scan_chains 16
set scan_chain_limit 350
set scan_first_chain 32
set scan_edge bottom
set scan_domains [concat [lrepeat 15 clk] pclk]

# Buffer that delays a partition's clock pin
set partition_delay_cell BUFx4_ASAP7_75t_L

# Bank clocks, fed beside the leaves of the register tree, as in release 1.1
set macro_clock_levels_up 0

# Clock gates whose registers are clocked one level of the tree early, for the hold of their port inputs
# None. With the load port's data gate one level early (runs T14a to T14h) its 256 registers needed fewer hold
# buffers from load_data, but the paths after them, into the banks and along the scan chains, lost the same time,
# and the crosstalk bound read them up to 5.2 ps short (runs T14h, T14i).
set early_clock_gates {}

# Hold repair after the tree and in routing
# 7 ps beyond the uncertainty (Implementation plan, section Timing budgets): among the spine's hold paths within 12 ps
# of the margin, the crosstalk bound (flat hold with no coupling capacitance) read at most 4.3 ps less than with it,
# the routed flow reads hold up to 0.9 ps better than sign-off (run T14f), and 1 ps more keeps a rebuild's drift
# (at 6 ps the bound read +0.3 ps on a scan step between two clock gates' branches, run T14j). At 3 ps a scan step
# from u_load_port.offer_data[97] read -0.9 ps in the bound (run T14f). The port wire that release 1.1 raised the
# margin to 8 ps for is now short: each scan chain starts at the flop nearest its scan_in pin.
set hold_margin 7

# Before routing, hold is repaired only where it misses by more than the estimates' error
# At global route the partition's registers were clocked 5.4 to 10.8 ps later than on the routed extraction at the fast
# corner, the accumulators the latest (run R6a), so only misses beyond 10 ps are repaired there and after the tree, and
# the routed repair at the fast corner sets the rest on extracted wires.
set preroute_hold_margin -10

# Fillers after routing, in each threshold flavor, because a row takes the implant of its cells
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
