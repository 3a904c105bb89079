# Partition output promises for the grade top's routed hold repair
#
# The partition promises its outputs no earlier than 8 ps after its clock, and drain_data no earlier than 40, 60 and
# 80 ps at the fast, typical and slow corner, the clock counted as the early mean arrival at its registers (Partition
# interface, section Port budgets in the flat design). The flow times the spine against the views' own
# clock-to-output arcs, which for bist_fail come 50 to 120 ps after the promise, so a short spine path can lean on
# that difference (Implementation plan, section Partition output promises in the grade top's flow). This gives each
# output's clock-to-output arc, for hold only, the promise itself: the view's mean clock arrival at the partition's
# registers less the 5% early derate, plus the promised time. It is applied in the routed ECO stage alone, where
# hold repair adds the few buffers that the promise asks for without moving the rest of the layout.
proc apply_output_promises {corner} {
  set view_variable PARTITION_[string toupper $corner]_LIB
  if {![info exists ::env($view_variable)]} {
    error "output promises: no partition view for the $corner corner ($view_variable)"
  }
  set latency_file [file rootname $::env($view_variable)].latency
  set latency ""
  if {[file exists $latency_file]} {
    set channel [open $latency_file r]
    foreach line [split [read $channel] \n] {
      if {[regexp {^clk ([0-9.]+)$} [string trim $line] - value]} {
        set latency $value
      }
    }
    close $channel
  }
  if {$latency eq ""} {
    error "output promises: no mean arrival of clk in $latency_file"
  }
  set early_arrival [expr {0.95 * $latency}]
  set drain_promise [dict get {fast 40.0 typical 60.0 slow 80.0} $corner]
  set partitions [get_cells u_partition_*]
  if {[llength $partitions] != 4} {
    error "output promises: [llength $partitions] partitions, 4 expected"
  }
  foreach partition $partitions {
    set name [get_full_name $partition]
    set_assigned_delay -cell -min -from [get_pins $name/clk] \
      -to [get_pins [list $name/bist_fail[*] $name/scan_out[*]]] [expr {$early_arrival + 8.0}]
    set_assigned_delay -cell -min -from [get_pins $name/clk] -to [get_pins $name/drain_data[*]] \
      [expr {$early_arrival + $drain_promise}]
  }
  puts [format "output promises: %s corner, clock-to-output for hold %.1f ps (drain_data %.1f ps)" $corner \
    [expr {$early_arrival + 8.0}] [expr {$early_arrival + $drain_promise}]]
}
