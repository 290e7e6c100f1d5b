# ==================================================================
# clock_tree.tcl    core_clk insertion and skew at flops and macros
# ==================================================================

set check_word CLOCK
set insertion_limit 350.0
set skew_limit      80.0
set macro_pin_count 24

source [file dirname [info script]]/corner.tcl

if { !$tree_built } {
  puts "CLOCK core_clk drives $root_loads pins straight from its port: the clock tree is not built and the clocks are ideal"
  puts "CLOCK FAIL no clock tree in $database"
  exit 1
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The figures are the tree's own delays at the corner, without the
# on-chip variation derates of the sign-off constraints.
unset_timing_derate

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeram* $master] || [string match fakeregfile* $master] } {
    foreach name {clk rclk wclk} {
      if { [$inst findITerm $name] != "NULL" } {
        lappend macro_pins [get_pins "[$inst getName]/$name"]
      }
    }
  }
}

# The macros' Liberty models some of their clock pins as registers,
# so macro pins are taken out of the register list.
set macro_names {}
foreach pin $macro_pins {
  lappend macro_names [get_full_name $pin]
}
set flop_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if { [get_full_name $pin] ni $macro_names } {
    lappend flop_pins $pin
  }
}

set errors 0
if { [llength $flop_pins] == 0 } {
  puts "CLOCK FAIL no flop is clocked by core_clk"
  exit 1
}
if { [llength $macro_pins] != $macro_pin_count } {
  puts "CLOCK FAIL found [llength $macro_pins] macro clock pins, $macro_pin_count expected"
  incr errors
}

proc latency_of { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || ![string is double $arrival] || $arrival > 1e20 } {
    return ""
  }
  return $arrival
}

# ------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------

set report [open $out/latency_$corner.txt w]
puts $report [format "%-10s %9s  %s" kind latency_ps pin]

set flop_latency {}
set unread {}
foreach pin $flop_pins {
  set latency [latency_of $pin]
  if { $latency == "" } {
    lappend unread [get_full_name $pin]
    continue
  }
  lappend flop_latency $latency
  puts $report [format "%-10s %9.1f  %s" flop $latency [get_full_name $pin]]
}

set macro_latency {}
foreach pin $macro_pins {
  set latency [latency_of $pin]
  if { $latency == "" } {
    lappend unread [get_full_name $pin]
    continue
  }
  lappend macro_latency [list [get_full_name $pin] $latency]
  puts $report [format "%-10s %9.1f  %s" macro $latency [get_full_name $pin]]
}
close $report

if { [llength $unread] > 0 } {
  puts "CLOCK FAIL no clock arrival at [llength $unread] sinks, for example [lrange $unread 0 4]"
  exit 1
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

proc verdict { value limit } {
  return [expr { $value <= $limit ? "PASS" : "FAIL" }]
}

set flop_min [tcl::mathfunc::min {*}$flop_latency]
set flop_max [tcl::mathfunc::max {*}$flop_latency]
set flop_mean [expr { [tcl::mathop::+ {*}$flop_latency] / [llength $flop_latency] }]
set all_latency $flop_latency
foreach entry $macro_latency {
  lappend all_latency [lindex $entry 1]
}
set all_min [tcl::mathfunc::min {*}$all_latency]
set all_max [tcl::mathfunc::max {*}$all_latency]

set items [list \
  [list "insertion, [llength $flop_latency] flops"       $flop_max                     $insertion_limit] \
  [list "skew, flops"                                     [expr { $flop_max - $flop_min }] $skew_limit] \
  [list "insertion, flops and macros"                     $all_max                      $insertion_limit] \
  [list "skew, flops and macros"                          [expr { $all_max - $all_min }] $skew_limit]]

puts [format "CLOCK %-34s %9s %9s  %s" item ps limit verdict]
foreach item $items {
  lassign $item name value limit
  set result [verdict $value $limit]
  if { $result == "FAIL" } {
    incr errors
  }
  puts [format "CLOCK %-34s %9.1f %9.1f  %s" $name $value $limit $result]
}
puts [format "CLOCK flop latency min %.1f, mean %.1f, max %.1f ps" $flop_min $flop_mean $flop_max]

# Spare flops are sinks of the tree too, and are counted above
set spare_latency {}
foreach pin $flop_pins latency $flop_latency {
  if { [string match spare_* [get_full_name $pin]] } {
    lappend spare_latency $latency
  }
}
if { [llength $spare_latency] > 0 } {
  puts [format "CLOCK spare flops %d, latency min %.1f, max %.1f ps" [llength $spare_latency] \
    [tcl::mathfunc::min {*}$spare_latency] [tcl::mathfunc::max {*}$spare_latency]]
} else {
  puts "CLOCK spare flops 0"
}

# Each macro pin must lie inside the insertion limit and within the skew
# limit of every flop.
set window_low [expr { $flop_max - $skew_limit }]
set window_high [expr { min($flop_min + $skew_limit, $insertion_limit) }]
puts [format "CLOCK macro pins pass between %.1f and %.1f ps" $window_low $window_high]
puts [format "CLOCK %-34s %9s %9s  %s" "macro clock pin" ps "to mean" verdict]
foreach entry $macro_latency {
  lassign $entry name latency
  set result [expr { $latency >= $window_low && $latency <= $window_high ? "PASS" : "FAIL" }]
  if { $result == "FAIL" } {
    incr errors
  }
  puts [format "CLOCK %-34s %9.1f %+9.1f  %s" $name $latency [expr { $latency - $flop_mean }] $result]
}

if { $errors > 0 } {
  puts "CLOCK FAIL $errors items at corner $corner"
  exit 1
}
puts "CLOCK PASS at corner $corner"
exit 0
