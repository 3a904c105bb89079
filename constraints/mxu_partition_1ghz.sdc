# Ilorin-MXU partition constraints, 1 GHz speed grade

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift flow}} {
  error "mxu_partition_1ghz.sdc: unknown mode $mode"
}

# Core clock
set clk_period 1000.0
if {$mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold margin of the accumulators' inputs, in the layout flow only
# Their 64-bit write data and address wires run side by side to the macros' pin edge, and the crosstalk bound (flat
# hold with no coupling capacitance) read them up to 15.9 ps faster than with it (run R6f), where a register path
# near the margin read at most 1.1 ps. The flow therefore times the paths into the accumulators with 19 ps of hold
# uncertainty in place of 8, so that with the level's 6 ps margin they end at least 17 ps beyond the 8 ps: 15.9 ps
# for their coupling and about 1 ps between the flow's timing and the flat design's. Sign-off's modes keep 8 ps.
if {$mode eq "flow"} {
  set_clock_uncertainty -hold 19 [get_pins {u_accumulator*.u_sram/wclk u_accumulator*.u_sram/rclk}]
}

# Test controls
if {$mode in {func mbist}} {
  # Hold scan shift off in functional and BIST operation
  set_case_analysis 0 [get_ports scan_en]
  # Hold test mode off in functional and BIST operation
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold scan shift on, so that only the chains are timed
  set_case_analysis 1 [get_ports scan_en]
  # Hold test mode on during shift
  set_case_analysis 1 [get_ports test_mode]
}

# Boundary drive and load
# The timing views are written without the driving cell, because the top counts its own driver.
if {![info exists ::partition_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the accumulator macros twice as much, because their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets
# Inputs arrive by 60% of the period and outputs leave by 40%, so 60% lies outside either way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary_share 0.6
set partition_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {$boundary_share * $clk_period}] $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs

# Hold budgets of the inputs that the spine drives from its registers
# The spine delivers these groups well after the partition's clock (Implementation plan, section Timing budgets,
# which derives the figures): each budget is the earliest arrival over the four instances in the flat layout of
# release 1.1 less a quarter of it, rounded down to 5 ps, at each corner. The scan inputs keep a budget of 0. A session with no
# sign-off corner, as in the layout flow, takes the fast corner's figures, which are the smallest.
set input_hold_groups {
  operands      {op_*}
  drain_request {drain_read drain_tile drain_addr*}
  bist_control  {bist_enable bist_clear bist_write bist_read bist_data bist_addr*}
  reset         {rst_n}
}
set input_hold_budgets {
  fast    {operands 35 drain_request 40 bist_control 60 reset 95}
  typical {operands 50 drain_request 60 bist_control 85 reset 130}
  slow    {operands 80 drain_request 90 bist_control 130 reset 200}
}
set input_hold_corner fast
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) in {slow typical}} {
  set input_hold_corner $::env(SIGNOFF_ROLE)
}
dict for {group budget} [dict get $input_hold_budgets $input_hold_corner] {
  set_input_delay {*}$outside -min $budget [get_ports [dict get $input_hold_groups $group]]
}
set_output_delay {*}$outside -max [expr {$boundary_share * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Hold drain_data for the drain collector
# Its flops need the data held up to 35 ps after the partition's clock at the fast corner and 63 ps at the slow one,
# the hold uncertainty included, so the partition promises 40 and 80 ps. A session with no sign-off corner, as in
# the layout flow, takes the fast corner's figure, which binds.
set drain_data_hold 40.0
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow"} {
  set drain_data_hold 80.0
} elseif {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "typical"} {
  set drain_data_hold 60.0
}
set_output_delay {*}$outside -min [expr {8.0 - $drain_data_hold}] [get_ports drain_data*]
