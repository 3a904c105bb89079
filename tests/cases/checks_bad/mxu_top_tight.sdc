# Top constraints with 700 ps of setup uncertainty on the core clock

source constraints/mxu_top.sdc

# Take most of the period away, so that setup must fail
set_clock_uncertainty -setup 700 [get_clocks clk]
