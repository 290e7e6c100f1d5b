# ==================================================================
# clock_gates.tcl    Gated clock subtrees reduced to one driver
# ==================================================================

# The tree builder gives each gated net (8 to 15 flops) a root buffer
# and two leaves, each on a double-spacing rule. Under the command
# buffer's 128 link gates these crowd the link registers, which left
# the router's last markers there (runs r13 and r15). Each gated
# subtree is therefore cut back to its root buffer, which then drives
# every flop of the gate on a plain net. The stock subtrees also set
# the widest arrivals of the tree (269 and 328 ps at the slow corner,
# against 293 to 325 ps at ungated flops), so each gate's flops are
# brought to the mean arrival of the ungated flops. Where even the
# smallest root arrives more than 5 ps early, up to two buffers are put
# in series (run r16).

source $::env(FLOW_TCL)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

set flavour [regsub {^.*_ASAP7_75t_} [lindex $::env(CTS_BUF_LIST) 0] {}]
set root_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set first_sizes {BUFx2 BUFx3 BUFx4}
proc masters_of { sizes flavour } {
  set masters {}
  foreach size $sizes {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
    if { $master == "NULL" } {
      utl::error FLW 941 "Clock buffer ${size}_ASAP7_75t_$flavour is missing"
    }
    lappend masters $master
  }
  return $masters
}
set ::root_masters [masters_of $root_sizes $flavour]
set ::first_masters [masters_of $first_sizes $flavour]
set early_limit 5.0

# Sign-off allows 60 ps of clock slew at the typical corner. The sizes
# are judged at the slow corner, on bare wires plus the slew that the
# wires added at the last estimate, so the bar there is lower. Judged
# on bare wires alone, the estimate came to 72.8 ps at the slow corner
# (r18) and sign-off to 66.9 ps at the typical one (r17).
set ::slew_limit 55.0

# ------------------------------------------------------------------
# Gated subtrees
# ------------------------------------------------------------------

proc is_tree_buffer { inst } {
  return [expr { [string match BUF* [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]] }]
}

# Tree buffers and sink pins below a net, depth first
proc subtree_of { net } {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_tree_buffer $inst] } {
      lappend buffers $inst
      lassign [subtree_of [[$inst findITerm Y] getNet]] below_buffers below_sinks
      lappend buffers {*}$below_buffers
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

unset_timing_derate
estimate_parasitics -placement

proc arrival_of { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || ![string is double $arrival] || $arrival > 1e20 } {
    utl::error FLW 942 "No clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc sink_slew { sinks } {
  set slew 0.0
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
  }
  return $slew
}

proc mean_arrival { sinks } {
  set total 0.0
  foreach iterm $sinks {
    set total [expr { $total + [arrival_of $iterm] }]
  }
  return [expr { $total / [llength $sinks] }]
}

set ::gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set roots {}
  foreach iterm [$gated getITerms] {
    if { ![$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]] } {
      lappend roots [$iterm getInst]
    }
  }
  lassign [subtree_of $gated] buffers sinks
  if { [llength $roots] != 1 || [llength $sinks] == 0 } {
    continue
  }
  dict set ::gates [$inst getName] [dict create \
    gated  $gated \
    root   [lindex $roots 0] \
    extra  [lrange $buffers 1 end] \
    sinks  $sinks \
    stock  [mean_arrival $sinks] \
    series {} \
    wire   0.0 \
    wire_slew 0.0 \
    twins  {}]
}
if { [dict size $::gates] == 0 } {
  utl::error FLW 943 "No gated clock subtree found"
}
puts "clock  [dict size $::gates] gated subtrees"

# Mean arrival of the ungated flops
set gated_pins [dict create]
dict for { name gate } $::gates {
  foreach iterm [dict get $gate sinks] {
    dict set gated_pins $iterm 1
  }
}
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if { [dict exists $gated_pins [sta::sta_to_db_pin $pin]] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival != "" && [string is double $arrival] && $arrival < 1e20 } {
    set total [expr { $total + $arrival }]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 944 "No ungated flop found on core_clk"
}
set ungated_mean [expr { $total / $count }]
dict for { name gate } $::gates {
  dict set ::gates $name target $ungated_mean
}
puts [format "clock  %d ungated flops, mean arrival %.1f ps" $count $ungated_mean]

# ------------------------------------------------------------------
# One driver under each gate
# ------------------------------------------------------------------

set removed 0
dict for { name gate } $::gates {
  set root [dict get $gate root]
  set root_net [[$root findITerm Y] getNet]
  foreach iterm [dict get $gate sinks] {
    vcq::move_input $iterm $root_net
  }
  foreach buffer [dict get $gate extra] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if { $net != "NULL" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  foreach net [list [dict get $gate gated] $root_net] {
    $net setNonDefaultRule NULL
  }
}
puts "clock  $removed subtree buffers removed"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------

# As for the macro leaves, each size is tried on bare wires against a
# target corrected by the wire delay that the last estimate showed. A
# gate drives its flops through its root buffer and up to two more
# in series. Every buffer but the last is one of the small sizes.
proc combinations { lists } {
  if { [llength $lists] == 0 } {
    return [list {}]
  }
  set result {}
  foreach head [lindex $lists 0] {
    foreach tail [combinations [lrange $lists 1 end]] {
      lappend result [list $head {*}$tail]
    }
  }
  return $result
}

proc choose { gate_name } {
  set gate [dict get $::gates $gate_name]
  set chain [list [dict get $gate root] {*}[dict get $gate series]]
  set sinks [dict get $gate sinks]
  set target [expr { [dict get $gate target] - [dict get $gate wire] }]
  set choices {}
  foreach buffer [lrange $chain 0 end-1] {
    lappend choices $::first_masters
  }
  lappend choices $::root_masters
  set best ""
  set best_miss 0
  set best_slew 0
  foreach masters [combinations $choices] {
    foreach buffer $chain master $masters {
      $buffer swapMaster $master
    }
    foreach twin [dict get $gate twins] {
      $twin swapMaster [lindex $masters end]
    }
    set miss [expr { [mean_arrival $sinks] - $target }]
    set slew [expr { max([sink_slew $sinks] + [dict get $gate wire_slew], $::slew_limit) }]
    if { $best == "" || $slew < $best_slew || ($slew == $best_slew && abs($miss) < abs($best_miss)) } {
      set best $masters
      set best_miss $miss
      set best_slew $slew
    }
  }
  foreach buffer $chain master $best {
    $buffer swapMaster $master
  }
  foreach twin [dict get $gate twins] {
    $twin swapMaster [lindex $best end]
  }
  return $best_miss
}

proc measure_wires { bare bare_slew } {
  dict for { name gate } $::gates {
    set actual [mean_arrival [dict get $gate sinks]]
    dict set ::gates $name wire [expr { $actual - [dict get $bare $name] }]
    set slew [sink_slew [dict get $gate sinks]]
    dict set ::gates $name wire_slew [expr { max(0.0, $slew - [dict get $bare_slew $name]) }]
  }
}

# A buffer in series between the last one of the chain and the flops
proc add_series { gate_name index } {
  set gate [dict get $::gates $gate_name]
  set chain [list [dict get $gate root] {*}[dict get $gate series]]
  set last [lindex $chain end]
  set last_net [[$last findITerm Y] getNet]
  set buffer [odb::dbInst_create [ord::get_db_block] [lindex $::first_masters 0] "clkbuf_gate_$index"]
  set net [odb::dbNet_create [ord::get_db_block] "clknet_gate_$index"]
  $net setSigType CLOCK
  foreach iterm [dict get $gate sinks] {
    vcq::move_input $iterm $net
  }
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  dict set ::gates $gate_name series [list {*}[dict get $gate series] $buffer]
}

# First round: a gate whose best chain is still early gets one more
# buffer, up to two.
set bare [dict create]
set bare_slew [dict create]
set added 0
dict for { name gate } $::gates {
  set miss [choose $name]
  while { $miss < -$early_limit && [llength [dict get $::gates $name series]] < 2 } {
    add_series $name [incr added]
    set miss [choose $name]
  }
  dict set bare $name [mean_arrival [dict get $::gates $name sinks]]
  dict set bare_slew $name [sink_slew [dict get $::gates $name sinks]]
}
puts "clock  $added buffers put in series under the gates"
global_connect
detailed_placement
estimate_parasitics -placement
measure_wires $bare $bare_slew

foreach round {2 3} {
  set bare [dict create]
  set bare_slew [dict create]
  dict for { name gate } $::gates {
    choose $name
    dict set bare $name [mean_arrival [dict get $::gates $name sinks]]
    dict set bare_slew $name [sink_slew [dict get $::gates $name sinks]]
  }
  detailed_placement
  estimate_parasitics -placement
  measure_wires $bare $bare_slew
}

# ------------------------------------------------------------------
# Spread gates
# ------------------------------------------------------------------

# Some gates clock flops spread over 40 x 40 um (the queue index
# registers of the queue state), where even the largest last buffer
# leaves the slew over the bar (72.8 ps at the slow corner in r18).
# Their flops are split in two halves along the wider side, and the
# last buffer of the chain gets a twin of the same size: each drives
# one half from that half's centre. Both are then sized again.
proc centre_of_sinks { sinks } {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  return [list [expr { round($x / [llength $sinks]) }] [expr { round($y / [llength $sinks]) }]]
}

proc split_last { gate_name index } {
  set gate [dict get $::gates $gate_name]
  set chain [list [dict get $gate root] {*}[dict get $gate series]]
  set last [lindex $chain end]
  set placed {}
  set xs {}
  set ys {}
  foreach iterm [dict get $gate sinks] {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set placed [lsort -integer -index $axis $placed]
  set half [expr { [llength $placed] / 2 }]
  set first {}
  foreach entry [lrange $placed 0 [expr { $half - 1 }]] {
    lappend first [lindex $entry 0]
  }
  set second {}
  foreach entry [lrange $placed $half end] {
    lappend second [lindex $entry 0]
  }

  set twin [odb::dbInst_create [ord::get_db_block] [$last getMaster] "clkbuf_gate_twin_$index"]
  set net [odb::dbNet_create [ord::get_db_block] "clknet_gate_twin_$index"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$last findITerm A] getNet]
  [$twin findITerm Y] connect $net
  foreach iterm $second {
    vcq::move_input $iterm $net
  }
  $twin setLocation {*}[centre_of_sinks $second]
  $twin setPlacementStatus PLACED
  $twin setSourceType TIMING
  $last setLocation {*}[centre_of_sinks $first]
  dict set ::gates $gate_name twins [list $twin]
}

set spread {}
dict for { name gate } $::gates {
  if { [sink_slew [dict get $gate sinks]] > $::slew_limit && [llength [dict get $gate sinks]] >= 4 } {
    lappend spread $name
  }
}
set split 0
foreach name $spread {
  split_last $name [incr split]
}
puts "clock  $split gates over the slew bar split in two halves"
if { $split > 0 } {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  foreach name $spread {
    dict set ::gates $name wire 0.0
    dict set ::gates $name wire_slew 0.0
  }
  foreach round {1 2 3} {
    set bare [dict create]
    set bare_slew [dict create]
    dict for { name gate } $::gates {
      if { $name in $spread } {
        choose $name
      }
      dict set bare $name [mean_arrival [dict get $::gates $name sinks]]
      dict set bare_slew $name [sink_slew [dict get $::gates $name sinks]]
    }
    detailed_placement
    estimate_parasitics -placement
    measure_wires $bare $bare_slew
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/4_clock_gates.rpt w]
set worst_early 0.0
set worst_late 0.0
set worst_slew 0.0
foreach channel [list stdout $report] {
  puts $channel [format "%-44s %-22s %-22s %5s %8s %8s %8s %8s" gate root series flops stock target mean slew]
}
dict for { name gate } $::gates {
  set sinks [dict get $gate sinks]
  set mean [mean_arrival $sinks]
  set miss [expr { $mean - [dict get $gate target] }]
  set worst_early [expr { min($worst_early, $miss) }]
  set worst_late [expr { max($worst_late, $miss) }]
  set slew [sink_slew $sinks]
  set worst_slew [expr { max($worst_slew, $slew) }]
  set series_names {}
  foreach buffer [dict get $gate series] {
    lappend series_names [regsub {_ASAP7_75t_.*} [[$buffer getMaster] getName] {}]
  }
  if { [llength [dict get $gate twins]] > 0 } {
    lappend series_names twin
  }
  set second_name [expr { [llength $series_names] == 0 ? "-" : [join $series_names ,] }]
  puts $report [format "%-44s %-22s %-22s %5d %8.1f %8.1f %8.1f %8.1f" $name \
    [[[dict get $gate root] getMaster] getName] $second_name [llength $sinks] \
    [dict get $gate stock] [dict get $gate target] $mean $slew]
}
foreach channel [list stdout $report] {
  puts $channel [format "clock  gated flops against the target: %.1f to %+.1f ps, worst slew %.1f ps" \
    $worst_early $worst_late $worst_slew]
}
close $report
