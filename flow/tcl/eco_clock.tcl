# ==================================================================
# eco_clock.tcl    Clock slew of gated flops repaired on extracted wires
# ==================================================================

# Sourced by eco.tcl before the timing repair, while every net still
# carries its extracted parasitics. The queue-state gates clock 13 to 17
# flops spread over up to 40 x 40 um. On estimated wires their slew
# passed, but extracted it reached 85.9 ps at TT against the limit of
# 60 ps (run r19, 44 flops), as the long leaf nets of the register tree
# did (runs/r18_route.rst). Each clock buffer that drives flops with a
# slew over the bar at the slow corner, whose slew is above the typical
# one, gets a twin of its size on the same input: the flops are halved
# along the wider side, and the twin drives the second half. The twin
# stands beside the buffer, which stays where it is: in r23 the buffer
# moved to the centre of its half, which lengthened the routed net from
# the buffer ahead of it (clknet_gate_525 from 0.1 fF to 10.5 fF), and
# the queue-index flops of g_queue[37] behind it arrived at 362.0 ps
# at SS and missed hold on their scan inputs by up to 19.7 ps at FF
# (runs/r23_eco.rst). Each half's load is halved, which is what the
# slew needs; the wire ahead of the gate keeps its route.

namespace eval eco_clock {
  # Bar in ps at the slow corner, for the limit of 60 ps at TT
  variable bar 55.0
}

proc eco_clock::is_flop_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [[$iterm getMTerm] getName] == "CLK" && ![string match ICG* [$master getName]]
                 && ![$master isBlock] }]
}

proc eco_clock::slew_of { iterms } {
  set slew 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if { $value != "" && [string is double $value] && $value < 1e20 } {
        set slew [expr { max($slew, $value) }]
      }
    }
  }
  return $slew
}

proc eco_clock::centre_of { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  return [list [expr { round($x / [llength $insts]) }] [expr { round($y / [llength $insts]) }]]
}

# The next free index for a new buffer and its net. A second ECO round
# finds the buffers and nets of the first in the database, and
# dbInst_create gives NULL for a name that is taken.
proc eco_clock::free_index { kind } {
  variable used
  if { ![info exists used($kind)] } {
    set used($kind) 0
  }
  set block [ord::get_db_block]
  while 1 {
    incr used($kind)
    if { [$block findInst "clkbuf_eco_${kind}_$used($kind)"] == "NULL" &&
         [$block findNet "clknet_eco_${kind}_$used($kind)"] == "NULL" } {
      return $used($kind)
    }
  }
}

# Clock buffers that drive flops
set eco_clock::drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match BUF* $master] || ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" || [vcq::clock_port $net] != "core_clk" } {
    continue
  }
  set flops {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [eco_clock::is_flop_clock $iterm] } {
      lappend flops $iterm
    }
  }
  if { [llength $flops] >= 4 } {
    lappend eco_clock::drivers [list $inst $flops]
  }
}

set eco_clock::split 0
foreach entry $eco_clock::drivers {
  lassign $entry driver flops
  set slew [eco_clock::slew_of $flops]
  if { $slew <= $eco_clock::bar } {
    continue
  }
  set placed {}
  set xs {}
  set ys {}
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set placed [lsort -integer -index $axis $placed]
  set half [expr { [llength $placed] / 2 }]
  set second {}
  foreach item [lrange $placed $half end] {
    lappend second [lindex $item 0]
  }
  incr eco_clock::split
  set index [eco_clock::free_index twin]
  set block [ord::get_db_block]
  set twin [odb::dbInst_create $block [$driver getMaster] "clkbuf_eco_twin_$index"]
  set net [odb::dbNet_create $block "clknet_eco_twin_$index"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $net
  foreach iterm $second {
    vcq::move_input $iterm $net
  }
  $twin setLocation {*}[$driver getLocation]
  $twin setPlacementStatus PLACED
  $twin setSourceType TIMING
  puts [format "eco  clock: %-40s %2d flops at %.1f ps, split with %s" \
    [$driver getName] [llength $flops] $slew [$twin getName]]
}
puts "eco  clock: $eco_clock::split clock drivers split"

# ------------------------------------------------------------------
# Tree buffers on long routed nets
# ------------------------------------------------------------------

# A tree buffer whose routed net reaches a child buffer more than 20 ps
# away at the slow corner is split in two, as the tree step splits
# leaf drivers on estimated wires: the children are halved along the
# wider side, a twin of the buffer on the same input drives the second
# half from its centre, and the buffer moves to the centre of the first.
# In r20 the net of clkbuf_5_18__f reached its six leaves 7.7 ps away on
# estimated wires and 36.4 ps away on extracted ones, over hops of 18 to
# 39 um, and its 52 flops set insertion at 353.5 ps. Giving that driver
# BUFx24 instead took only 1.6 ps off its leaves (r20's first ECO
# round), since the delay sits in the wire, not in the driver.
namespace eval eco_clock {
  variable long_wire 20.0
}

proc eco_clock::pin_arrival { inst pin } {
  set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if { $value == "" || ![string is double $value] || $value > 1e20 } {
    utl::error FLW 962 "No clock arrival at [$inst getName]/$pin"
  }
  return $value
}

proc eco_clock::tree_children { inst } {
  set net [[$inst findITerm Y] getNet]
  set children {}
  if { $net == "NULL" } {
    return $children
  }
  foreach iterm [$net getITerms] {
    set child [$iterm getInst]
    if { ![$iterm isOutputSignal] && [string match clkbuf* [$child getName]] &&
         [string match BUF* [[$child getMaster] getName]] } {
      lappend children $child
    }
  }
  return $children
}

# The buffers are judged first and split afterwards, so that each is
# judged on the tree as routed.
set eco_clock::long {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set children [eco_clock::tree_children $inst]
  if { [llength $children] < 2 } {
    continue
  }
  set out [eco_clock::pin_arrival $inst Y]
  set wire 0.0
  foreach child $children {
    set wire [expr { max($wire, [eco_clock::pin_arrival $child A] - $out) }]
  }
  if { $wire > $eco_clock::long_wire } {
    lappend eco_clock::long [list $inst $children $wire]
  }
}

set eco_clock::branches 0
foreach entry $eco_clock::long {
  lassign $entry driver children wire
  set placed {}
  set xs {}
  set ys {}
  foreach child $children {
    lassign [$child getLocation] x y
    lappend placed [list $child $x $y]
    lappend xs $x
    lappend ys $y
  }
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set placed [lsort -integer -index $axis $placed]
  set half [expr { [llength $placed] / 2 }]
  set first {}
  set second {}
  foreach item [lrange $placed 0 [expr { $half - 1 }]] {
    lappend first [lindex $item 0]
  }
  foreach item [lrange $placed $half end] {
    lappend second [lindex $item 0]
  }
  incr eco_clock::branches
  set index [eco_clock::free_index branch]
  set block [ord::get_db_block]
  set twin [odb::dbInst_create $block [$driver getMaster] "clkbuf_eco_branch_$index"]
  set net [odb::dbNet_create $block "clknet_eco_branch_$index"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $net
  foreach child $second {
    vcq::move_input [$child findITerm A] $net
  }
  $twin setLocation {*}[eco_clock::centre_of $second]
  $twin setPlacementStatus PLACED
  $twin setSourceType TIMING
  $driver setLocation {*}[eco_clock::centre_of $first]
  puts [format "eco  clock: %-40s %2d children, %.1f ps of wire, split with %s" \
    [$driver getName] [llength $children] $wire [$twin getName]]
}
puts "eco  clock: $eco_clock::branches tree buffers on long nets split"
