# Ilorin-MXU top-level constraints, 1 GHz speed grade

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift flow}} {
  error "mxu_top_1ghz.sdc: unknown mode $mode"
}

# Core clock
set clk_period 1000.0
if {$mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set pclk_period 10000.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold margins of the core port registers and the banks, in the layout flow only
# The crosstalk bound (flat hold with no coupling capacitance) read paths into both short with the level's 6 ps
# margin. The load and micro-op ports feed their registers straight from the pins, and load_data missed by up to
# 2.8 ps at the fast corner and 3.4 ps at the slow one (run T14g): the flat design counts the input delays from a
# register whose clock takes another branch of the tree, and with no coupling the branches speed up unequally. The
# banks' wide write data and addresses run side by side to their pin edges, and the bound read their inputs up to
# 11.0 ps faster without coupling (run T14f) and write data from the load port 5.2 ps short (run T14h). The flow
# therefore times the port registers with 14 ps of hold uncertainty in place of 8, which adds 6 ps to their margin,
# and the banks with 16 ps, which adds 8 ps. Sign-off's modes keep 8 ps.
if {$mode eq "flow"} {
  set_clock_uncertainty -hold 14 [get_pins {u_load_port.offer_*/CLK u_uop_port.offer_*/CLK}]
  set_clock_uncertainty -hold 16 [get_pins {u_bank_*.u_sram/clk u_scale_*.u_sram/clk}]
}

# Hold margin of the registers behind the load port's early-clocked data registers, in the layout flow only
# The data registers' clock gate stands one level up the tree, about 14 ps early at the fast corner, so every path out
# of them starts early. The crosstalk bound read offer_data[127] into buffer_beat[1] at +1.1 ps on the grade's first
# sign-off layout. The flow therefore times the registers that the data registers feed, on their data and scan
# inputs, with the port registers' 14 ps, which adds 6 ps to those paths alone. Sign-off's modes keep 8 ps.
if {$mode eq "flow"} {
  set early_fanout {}
  foreach endpoint [get_fanout -from [get_pins u_load_port.offer_data*/QN] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
    if {$clock_pin ne ""} {
      lappend early_fanout $clock_pin
    }
  }
  set_clock_uncertainty -hold 14 $early_fanout
}

# Setup margin of the broadcast's first stage, in the layout flow only
# The select paths into u_broadcast.stage1_* run from the broadcast's control registers up the bank channel to the
# multiplexers beside the banks' outputs and back down, through a chain of repair buffers. With the spares in the
# grade's base the crosstalk bound (flat setup with coupling at twice its value) read second_valid into
# stage1_a[84] 49.5 ps short, where sign-off read it with slack. The flow therefore times these registers with 60 ps
# more setup uncertainty, which keeps the bound 10 ps in hand. Sign-off's modes keep 35 ps.
if {$mode eq "flow"} {
  set_clock_uncertainty -setup 95 [get_pins u_broadcast.stage1_*/CLK]
}

# Hold margin of the scan steps out of the spare flops, in the layout flow only
# Each spare group stands where the lattice or the cover put it, so the flop that follows a spare pair on its chain
# can hang on another leaf of the tree: spare_12_ff_1 into u_drain_collector.north_align[39] met a clock 39 ps
# later, and the crosstalk bound read that step 1.6 ps short at the fast corner. The flow therefore times the
# registers that the spare flops feed with the port registers' 14 ps, 6 ps beyond the level's margin.
if {$mode eq "flow"} {
  set spare_fanout {}
  foreach endpoint [get_fanout -from [get_pins -quiet spare_*_ff_*/QN] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
    if {$clock_pin ne ""} {
      lappend spare_fanout $clock_pin
    }
  }
  if {[llength $spare_fanout] > 0} {
    set_clock_uncertainty -hold 14 $spare_fanout
  }
}

# Test controls
if {$mode in {func mbist}} {
  # Hold scan shift off in functional and BIST operation
  set_case_analysis 0 [get_ports scan_en]
  # Hold test mode off, so that the reset synchronizers are in the path
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold scan shift on, so that only the chains are timed
  set_case_analysis 1 [get_ports scan_en]
  # Hold test mode on, so that the reset pins bypass their synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

# Boundary drive and load
# Timing views leave out the driving cell, because the core counts its own driver into every arc.
if {![info exists ::top_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the element banks twice as much, because their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Derate the scale banks twice as much, because their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Take the partitions' arcs as their views give them
# The views already hold the sign-off derates in every arc, so a derate on the partition would count twice.
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */mxu_partition]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */mxu_partition]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Micro-op, load and drain ports
# The budgets stay at their functional values in shift, where they are loose.
set core_inputs [get_ports {uop_valid uop_data* load_valid load_addr* load_data* drain_ready}]
set core_outputs [get_ports {uop_ready load_ready drain_valid drain_data* drain_last}]
set_input_delay {*}$core_outside -max 450 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB port and BIST status
set apb_share 0.45
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr bist_done bist_fail}]
set_input_delay {*}$apb_outside -max [expr {$apb_share * $pclk_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {$apb_share * $pclk_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan and test ports
# Chains 0 to 46 run on clk and chain 47 on pclk. Their ports get a fifth of the period.
set test_share 0.2
set core_test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set core_test_inputs [delete_from_list $core_test_inputs [get_ports {scan_in[47]}]]
set core_test_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[47]}]]
set_input_delay {*}$core_outside -max [expr {$test_share * $clk_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {$test_share * $clk_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$apb_outside -max [expr {$test_share * $pclk_period}] [get_ports {scan_in[47]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$apb_outside -max [expr {$test_share * $pclk_period}] [get_ports {scan_out[47]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[47]}]

# Hold margin of the spine's scan inputs, in the layout flow only
# Chains 32 to 46 enter on the south edge, and each runs up to 120 um to its first flop. On such a wire the crosstalk
# bound (flat hold with no coupling capacitance) read 14.9 ps less than with it (scan_in[39] on E1, +0.6 ps). The
# flow therefore takes these inputs as arriving 10 ps before the clock, so that with the level's 7 ps margin they
# end 17 ps beyond the uncertainty. Sign-off's modes keep 0.
if {$mode eq "flow"} {
  set spine_scan_inputs {}
  for {set chain 32} {$chain < 47} {incr chain} {
    lappend spine_scan_inputs "scan_in\[$chain\]"
  }
  set_input_delay {*}$core_outside -min -10 [get_ports $spine_scan_inputs]
}

# Asynchronous reset pins
set reset_bound [expr {min($clk_period, $pclk_period)}]

# Bound the core reset pin to one core period, because it is asynchronous and only the reset synchronizers sample it
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# Drop its hold check, because it has no clock at the pin
set_false_path -hold -from [get_ports rst_n]

# Bound the APB reset pin to one core period, because it is also synchronized into the core domain
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports presetn]
# Drop its hold check, because it has no clock at the pin
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
set crossing_bound [expr {min($clk_period, $pclk_period)}]

# Bound every crossing from clk to pclk to one core period, because the clocks are asynchronous and only the delay ahead of the synchronizer needs a limit
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from clk to pclk, because the clocks are asynchronous and the synchronizer takes either value
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound every crossing from pclk to clk to one core period, because the clocks are asynchronous and only the delay ahead of the synchronizer needs a limit
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from pclk to clk, because the clocks are asynchronous and the synchronizer takes either value
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
