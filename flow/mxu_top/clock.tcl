# Top clock tree

source $flow_dir/lib/macro_clocks.tcl

# Price clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Build the trees, and hang the banks on them afterwards, each on a buffer of its own
# The partitions stay sinks of the clk tree, balanced by the insertion delay of their timing views.
set detached [detach_macro_clocks {^clk$}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30
attach_macro_clocks $detached BUFx8_ASAP7_75t_L $macro_clock_levels_up

# Clock the load port's data registers one level of the tree early
# Their inputs come from load_data with a minimum delay of 0 from the register nearest the mean arrival, whose clock
# path is timed early while theirs is timed late, so each bit took one or two hold buffers (release 1.1: 812 on
# 256 bits). Their clock gate moves from its leaf onto the net that drives that leaf, which brings every register
# behind it one leaf buffer earlier. The registers have some 600 ps of setup slack from the port.
foreach name $early_clock_gates {
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL"} {
    error "clock: no clock gate $name"
  }
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  set leaf_buffer NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "clock: the clock gate $name hangs on no buffered leaf"
  }
  set leaf_name [$leaf_buffer getName]
  $clock_pin disconnect
  $clock_pin connect [[$leaf_buffer findITerm A] getNet]
  set others [expr {[llength [$leaf getITerms]] - 1}]
  if {$others == 0} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
  }
  puts "clock: $name moved from ${leaf_name}'s net to its input net, $others other loads left on the leaf"
}

# Order each scan chain behind the built tree, before any hold repair
source $flow_dir/lib/scan_reorder.tcl

# Read the constraints again, so that port delays count from the built tree on its estimated wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Give the midpoint of the early and late arrival of clk's rising edge at a pin, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no arrival of clk at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Delay each partition's clock pin until its registers' mean arrival meets the spine's, at the slow corner
# The tree balances a partition by the clock tree path of its timing view, which gives the registers' mean arrival,
# so this only acts where the tree leaves a partition more than half a buffer early. Each buffer adds about 20 ps.
set channel [open $::env(PARTITION_LATENCY) r]
regexp -line {^clk ([-0-9.]+)} [read $channel] -> partition_latency
close $channel
set spine_mean [mean_clock_arrival clk slow]
puts [format "clock: spine registers at %.1f ps, partition registers %.1f ps behind their clock pin" $spine_mean $partition_latency]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_partition"} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set step 20.0
  set delays 0
  set gap [expr {$spine_mean - [clock_arrival $pin slow] - $partition_latency}]
  while {$gap > $step / 2 && $delays < 6} {
    incr delays
    insert_buffer -load_pins $pin -buffer_cell $partition_delay_cell \
      -buffer_name ${name}_clock_delay$delays -net_name ${name}_clock_delay$delays
    estimate_parasitics -placement
    set before $gap
    set gap [expr {$spine_mean - [clock_arrival $pin slow] - $partition_latency}]
    set step [expr {max($before - $gap, 1.0)}]
  }
  puts [format "clock: %s registers %.1f ps from the spine's mean after %d delay buffers" $name [expr {-$gap}] $delays]
}

# Repair setup, then hold to the margin beyond the uncertainty
repair_timing -setup
repair_hold $preroute_hold_margin
detailed_placement
