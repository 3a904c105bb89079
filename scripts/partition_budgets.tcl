# Partition pin budgets in the flat design

set flat_timing_setup_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
if {$parasitics ne "routed"} {
  puts "partition_budgets: FAIL, budgets count from the built clock tree, which needs routed parasitics"
  exit 1
}

# Take the port budget of the partition's constraints
# Its port delays leave 60% of the period outside the partition, counted from the mean clock arrival at its
# registers, and charge the uncertainty to the partition's own side of each pin.
set outside_share 0.6
set setup_uncertainty 35.0
set hold_uncertainty 8.0

# Take the longer hold that the partition promises on drain_data, 80 ps after its clock at the slow corner and 40 at
# the fast one
set output_hold_budgets [dict create drain_data [dict get {slow 80.0 typical 60.0 fast 40.0} $corner]]

# Take the hold budgets of the inputs that the spine drives from its registers, at this corner: the earliest arrival
# that the partition's constraints expect after its clock (the other inputs expect 0)
set input_hold_budgets [dict get {
  fast    {operands 35.0 drain_request 40.0 bist_control 60.0 reset 95.0}
  typical {operands 50.0 drain_request 60.0 bist_control 85.0 reset 130.0}
  slow    {operands 80.0 drain_request 90.0 bist_control 130.0 reset 200.0}
} $corner]
set period [get_property [get_clocks clk] period]
set input_budget [expr {$outside_share * $period}]
set output_budget [expr {(1.0 - $outside_share) * $period - $setup_uncertainty}]
puts [format "partition_budgets: period %.1f, input arrival by %.1f, output required no earlier than %.1f" \
  $period $input_budget $output_budget]

# Time the design once
sta::worst_slack_cmd max

# Name the pin groups
set groups {
  operands {op_*}
  drain_request {drain_read drain_tile drain_addr}
  drain_data {drain_data}
  bist_control {bist_enable bist_clear bist_write bist_read bist_data bist_addr}
  bist_status {bist_fail}
  reset {rst_n}
  scan {scan_en test_mode scan_in scan_out}
}
proc pin_group {port} {
  regsub {\[\d+\]$} $port {} base
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $group
      }
    }
  }
  return ""
}

# Find each instance's clock reference
# It is the mean arrival of clk's rising edge at the instance's registers, late for setup and early for hold.
# The accumulator macros are left out, as they are when the partition's own port delays are set.
set references {}
foreach partition $partition_instances {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $partition/* $name] || [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lassign [flat_edge_times report_arrival $pin] rise_early rise_late
    if {$rise_early ne "" && $rise_late ne ""} {
      lappend early $rise_early
      lappend late $rise_late
    }
  }
  if {[llength $late] == 0} {
    puts "partition_budgets: FAIL, no clocked register in $partition"
    exit 1
  }
  set reference_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set reference_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  dict set references $partition [list $reference_early $reference_late]
  puts [format "partition_budgets: %s reference early %.1f late %.1f over %d registers" \
    $partition $reference_early $reference_late [llength $late]]
}

# Measure every pin at the cell pins just inside it
# An input is read at the loads that it reaches inside the instance, and an output at its driver inside, so the
# few um of partition wire between pin and cell count on the top's side.
proc extreme {values pick} {
  set values [lsearch -all -inline -not $values ""]
  if {[llength $values] == 0} {
    return ""
  }
  tcl::mathfunc::$pick {*}$values
}
set rows {}
set unmatched {}
foreach partition $partition_instances {
  lassign [dict get $references $partition] reference_early reference_late
  foreach pin [get_pins $partition/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $partition/] end]
    if {$port eq "clk"} {
      continue
    }
    set group [pin_group $port]
    if {$group eq ""} {
      lappend unmatched $name
      continue
    }
    set direction [get_property $pin direction]
    set inner {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_leaf] || ![string match $partition/* [get_full_name $other]]} {
        continue
      }
      if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
        lappend inner $other
      }
    }
    $pins finish

    # Keep the latest and earliest arrival at an input, and the earliest setup and latest hold requirement at an output
    set setup ""
    set hold ""
    foreach cell_pin $inner {
      if {$direction eq "input"} {
        lassign [flat_edge_times report_arrival $cell_pin] rise_early rise_late fall_early fall_late
        set late [extreme [list $rise_late $fall_late] max]
        set early [extreme [list $rise_early $fall_early] min]
        if {$late ne ""} {
          set setup [extreme [list $setup [expr {$late - $reference_late}]] max]
        }
        if {$early ne ""} {
          set hold [extreme [list $hold [expr {$early - $reference_early}]] min]
        }
      } else {
        lassign [flat_edge_times report_required $cell_pin] rise_hold rise_setup fall_hold fall_setup
        set required [extreme [list $rise_setup $fall_setup] min]
        set earliest [extreme [list $rise_hold $fall_hold] max]
        if {$required ne ""} {
          set setup [extreme [list $setup [expr {$required - $reference_late}]] min]
        }
        if {$earliest ne ""} {
          set hold [extreme [list $hold [expr {$earliest - $reference_early}]] max]
        }
      }
    }
    lappend rows [list $group $partition $direction $port $setup $hold]
  }
}
if {[llength $unmatched] > 0} {
  puts "partition_budgets: FAIL, pins in no group: [lrange $unmatched 0 9]"
  exit 1
}

# Report the worst pin of each group at each instance, with its slack to the budget
# Setup slack is the budget less the arrival at an input, and the required time less the budget at an output.
# Hold slack is the earliest arrival at an input less its hold budget, and the output's hold budget less its hold
# requirement.
set timed 0
set over {}
set over_counts {setup 0 hold 0}
foreach {group patterns} $groups {
  foreach partition $partition_instances {
    foreach direction {input output} {
      set members [lsearch -all -inline -exact -index 2 $rows $direction]
      set members [lsearch -all -inline -exact -index 1 $members $partition]
      set members [lsearch -all -inline -exact -index 0 $members $group]
      if {[llength $members] == 0} {
        continue
      }
      set setup_pin ""
      set setup_slack ""
      set hold_pin ""
      set hold_slack ""
      set hold_budget [expr {$direction eq "input" ? 0.0 : $hold_uncertainty}]
      if {$direction eq "input" && [dict exists $input_hold_budgets $group]} {
        set hold_budget [dict get $input_hold_budgets $group]
      }
      if {$direction eq "output" && [dict exists $output_hold_budgets $group]} {
        set hold_budget [dict get $output_hold_budgets $group]
      }
      foreach member $members {
        lassign $member - - - port setup hold
        if {$setup ne ""} {
          set slack [expr {$direction eq "input" ? $input_budget - $setup : $setup - $output_budget}]
          if {$setup_slack eq "" || $slack < $setup_slack} {
            set setup_slack $slack
            set setup_time $setup
            set setup_pin $port
          }
        }
        if {$hold ne ""} {
          set slack [expr {$direction eq "input" ? $hold - $hold_budget : $hold_budget - $hold}]
          if {$hold_slack eq "" || $slack < $hold_slack} {
            set hold_slack $slack
            set hold_time $hold
            set hold_pin $port
          }
        }
      }
      if {$setup_slack eq ""} {
        puts "partition_budgets: setup $group $partition $direction pins [llength $members] untimed"
      } else {
        incr timed
        puts [format "partition_budgets: setup %s %s %s pins %d time %.1f budget %.1f slack %.1f at %s" $group $partition \
          $direction [llength $members] $setup_time [expr {$direction eq "input" ? $input_budget : $output_budget}] $setup_slack $setup_pin]
        if {$setup_slack < 0} {
          lappend over [format "setup %s %s %s by %.1f at %s" $group $partition $direction [expr {-$setup_slack}] $setup_pin]
          dict incr over_counts setup
        }
      }
      if {$hold_slack eq ""} {
        puts "partition_budgets: hold $group $partition $direction pins [llength $members] untimed"
      } else {
        puts [format "partition_budgets: hold %s %s %s pins %d time %.1f budget %.1f slack %.1f at %s" $group $partition \
          $direction [llength $members] $hold_time $hold_budget $hold_slack $hold_pin]
        if {$hold_slack < 0} {
          lappend over [format "hold %s %s %s by %.1f at %s" $group $partition $direction [expr {-$hold_slack}] $hold_pin]
          dict incr over_counts hold
        }
      }
    }
  }
}
if {$timed == 0} {
  puts "partition_budgets: FAIL, no partition pin is timed in mode $mode at the $corner corner"
  exit 1
}
foreach finding $over {
  puts "partition_budgets: over budget, $finding"
}
puts "partition_budgets: result mode $mode corner $corner, [llength $rows] pins,\
  groups over budget [dict get $over_counts setup] in setup and [dict get $over_counts hold] in hold"
