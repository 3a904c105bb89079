# Flat clock report

set flat_timing_setup_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
if {$parasitics ne "routed"} {
  puts "flat_clock: FAIL, clocks are ideal without routed parasitics"
  exit 1
}
set slew_limit $::env(CHECKS_CLOCK_SLEW_LIMIT)
set slew_corner $::env(CHECKS_CLOCK_SLEW_CORNER)
set failures {}

# Time the design once
sta::worst_slack_cmd max

# Gather the sinks of both clocks
# Clock gates belong to the tree and are no sinks. The macros' clock pins are taken by cell, since the timer
# need not count a macro as a register.
set macro_pattern {fakeram7_* fakeregfile_*}
set sinks {}
foreach clock {clk pclk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] [list $clock $pin]
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] [list clk $pin]
  }
}

# Sort them by clock, level and kind, with each sink's insertion delay and transition
# The insertion delay is taken midway between the early and the late arrival, so that the derates cancel, as in
# the timing views' clock tree paths.
set classes {}
set insertions {}
set unclocked {}
dict for {name sink} $sinks {
  lassign $sink clock pin
  set instance [get_cells -of_objects $pin]
  set region spine
  foreach partition $partition_instances {
    if {[string match $partition/* $name]} {
      set region $partition
    }
  }
  set kind registers
  foreach pattern $macro_pattern {
    if {[string match $pattern [get_property $instance ref_name]]} {
      set kind macros
    }
  }
  if {[string match ICG* [get_property $instance ref_name]]} {
    continue
  }
  lassign [flat_edge_times report_arrival $pin $clock] rise_early rise_late fall_early fall_late
  if {$rise_early eq "" || $rise_late eq ""} {
    lappend unclocked $name
    continue
  }
  set insertion [expr {($rise_early + $rise_late) / 2.0}]
  set slew [get_property $pin slew_max]
  dict set insertions $name $insertion
  dict lappend classes [list $clock $region $kind] [list $name $insertion $slew]
}

# Report each class
proc class_figures {members} {
  set insertions [lmap member $members {lindex $member 1}]
  set slews [lmap member $members {lindex $member 2}]
  set mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
  set cells [lsort -unique [lmap member $members {file dirname [lindex $member 0]}]]
  list [llength $members] [llength $cells] [tcl::mathfunc::min {*}$insertions] $mean [tcl::mathfunc::max {*}$insertions] \
    [tcl::mathfunc::max {*}$slews]
}
set class_order {}
foreach clock {clk pclk} {
  foreach region [list spine {*}$partition_instances] {
    foreach kind {registers macros} {
      lappend class_order [list $clock $region $kind]
    }
  }
}
set means {}
set cell_counts {}
foreach class $class_order {
  lassign $class clock region kind
  if {![dict exists $classes $class]} {
    if {$clock eq "clk" || $region eq "spine"} {
      puts "flat_clock: class $clock $region $kind pins 0"
    }
    continue
  }
  lassign [class_figures [dict get $classes $class]] count cells lowest mean highest slew
  dict set means $clock $region $kind $mean
  dict set cell_counts $clock $region $kind $cells
  puts [format "flat_clock: class %s %s %s pins %d cells %d insertion min %.1f mean %.1f max %.1f spread %.1f transition %.1f" \
    $clock $region $kind $count $cells $lowest $mean $highest [expr {$highest - $lowest}] $slew]
}

# Require every class of clk sinks, with six SRAMs in the spine and two accumulator macros in each partition
set expected_macros [dict create spine 6]
foreach partition $partition_instances {
  dict set expected_macros $partition 2
}
foreach region [list spine {*}$partition_instances] {
  set registers [expr {[dict exists $cell_counts clk $region registers] ? [dict get $cell_counts clk $region registers] : 0}]
  set macros [expr {[dict exists $cell_counts clk $region macros] ? [dict get $cell_counts clk $region macros] : 0}]
  if {$registers == 0} {
    lappend failures "no clk registers in $region"
  }
  if {$macros < [dict get $expected_macros $region]} {
    lappend failures "$macros macros clocked by clk in $region, [dict get $expected_macros $region] expected"
  }
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] sinks without a rising clock edge, such as [lrange $unclocked 0 4]"
}

# Report the skew of clk over every sink, and between the spine and each partition
set all_clk {}
dict for {class members} $classes {
  if {[lindex $class 0] eq "clk"} {
    lappend all_clk {*}$members
  }
}
if {[llength $all_clk] > 0} {
  set ordered [lsort -real -index 1 $all_clk]
  set earliest [lindex $ordered 0]
  set latest [lindex $ordered end]
  puts [format "flat_clock: skew clk overall %.1f from %.1f at %s to %.1f at %s" \
    [expr {[lindex $latest 1] - [lindex $earliest 1]}] [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
}
foreach partition $partition_instances {
  if {[dict exists $means clk spine registers] && [dict exists $means clk $partition registers]} {
    puts [format "flat_clock: skew clk spine to %s registers %.1f" $partition \
      [expr {[dict get $means clk $partition registers] - [dict get $means clk spine registers]}]]
  }
}

# Report the clock skew on the worst register paths across each partition's pins
# Skew is the capture register's insertion delay less the launch register's. Setup paths are searched at the slow
# corner and hold paths at the fast one. Paths from or to the top's ports, such as scan, are passed over, and
# naming the registers as ends instead made each search ten times slower.
set path_delays [dict get {slow max fast min typical {}} $corner]
foreach partition $partition_instances {
  foreach direction {input output} {
    set pins [get_pins $partition/* -filter "direction == $direction"]
    foreach delay $path_delays {
      set worst ""
      foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
        if {$worst ne "" && [$end slack] >= [lindex $worst 0]} {
          continue
        }
        set launch ""
        foreach pin [lreverse [[$end path] pins]] {
          if {[get_property $pin is_register_clock]} {
            set launch [get_full_name $pin]
            break
          }
        }
        set capture_path [$end target_clk_path]
        if {$capture_path eq "NULL" || $capture_path eq ""} {
          continue
        }
        set capture [get_full_name [$capture_path pin]]
        if {[dict exists $insertions $launch] && [dict exists $insertions $capture]} {
          set worst [list [$end slack] $launch $capture]
        }
      }
      if {$worst eq ""} {
        puts "flat_clock: path $partition $direction $delay none between registers"
        continue
      }
      lassign $worst slack launch capture
      puts [format "flat_clock: path %s %s %s skew %.1f slack %.1f from %s to %s" $partition $direction $delay \
        [expr {[dict get $insertions $capture] - [dict get $insertions $launch]}] [sta::time_sta_ui $slack] \
        $launch $capture]
    }
  }
}

# Judge the worst transition at a sink at the corner that the limit names
set worst_slew ""
dict for {class members} $classes {
  foreach member $members {
    if {$worst_slew eq "" || [lindex $member 2] > [lindex $worst_slew 2]} {
      set worst_slew $member
    }
  }
}
if {$worst_slew ne ""} {
  puts [format "flat_clock: transition worst %.1f at %s, limit %g at the %s corner" \
    [lindex $worst_slew 2] [lindex $worst_slew 0] $slew_limit $slew_corner]
  if {$corner eq $slew_corner && [lindex $worst_slew 2] > $slew_limit} {
    lappend failures [format "clock transition %.1f ps at %s, over the limit of %g ps" [lindex $worst_slew 2] [lindex $worst_slew 0] $slew_limit]
  }
}

set sink_count [tcl::mathop::+ {*}[lmap members [dict values $classes] {llength $members}]]
puts "flat_clock: result corner $corner sinks $sink_count"
foreach failure $failures {
  puts "flat_clock: FAIL, $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "flat_clock: PASS, corner $corner"
