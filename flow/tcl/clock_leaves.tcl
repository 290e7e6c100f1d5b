# ==================================================================
# clock_leaves.tcl    Register leaves moved to nearer drivers, long leaf nets split
# ==================================================================

# The tree builder's H-tree hangs some register leaf buffers on a
# branch whose driver stands up to 54 um away, behind a branch that
# already arrives late: in r18 one level-5 buffer at x = 147 um drove
# leaves at x = 98 um, and its leaves came 20 ps after the flops' mean
# on estimated wires. Those long hops grew by a further 35 ps once
# routed (r17), which set the insertion and skew misses at sign-off.
#
# Here each register leaf buffer whose flops arrive late may move to
# another driver of register leaves, on a hop no longer than its old
# one or a short reach, when the estimate says that its flops then
# arrive closer to the flops' mean. The estimate is checked after each
# round on fresh wire estimates, and a round that raises the latest
# arrival or widens the spread of the ungated flops is taken back.
#
# The moves add, remove and move no cell: only the input pins of tree
# buffers change nets. The gated subtrees are sized afterwards by
# clock_gates.tcl, to the mean that results here. Once the gates and
# the macro leaves hang on the tree, split_heavy (below) splits each
# leaf driver whose net still reaches its farthest load more than
# 10 ps away.

source $::env(FLOW_TCL)/setup.tcl

namespace eval leaves {
  # Reach from a buffer to a new driver, in um. A move never lengthens
  # the hop beyond the old one or this reach, whichever is larger.
  variable reach 20.0
  # A move must bring the branch this much closer to the mean, in ps
  variable gain 3.0
  # Branches this close to the mean stay where they are, in ps
  variable tolerance 4.0
  # New loads a driver may take in one round
  variable capacity 2
  variable rounds 3
  # Wire delay from a leaf driver to its farthest leaf, in ps on
  # estimated wires, above which the driver is split in two
  variable heavy 10.0
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_timing_derate

proc leaves::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]]
}

proc leaves::is_register_clock { iterm } {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr { [[$iterm getMTerm] getName] == "CLK" && ![string match ICG* $master]
                 && ![string match BUF* $master] }]
}

proc leaves::is_tree_buffer { inst } {
  return [expr { [string match BUF* [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]] }]
}

# Tree buffer that drives the input of a tree buffer, or NULL
proc leaves::parent { inst } {
  set net [[$inst findITerm A] getNet]
  if { $net == "NULL" } {
    return NULL
  }
  set driver [vcq::driver_of $net]
  if { $driver == "NULL" || ![is_tree_buffer [$driver getInst]] } {
    return NULL
  }
  return [$driver getInst]
}

# Register leaf buffers of the ungated register tree: tree buffers that
# clock registers, and perhaps clock gates, but no further tree buffer,
# with no clock gate above them.
proc leaves::register_leaves { block } {
  set result {}
  foreach inst [$block getInsts] {
    if { ![is_tree_buffer $inst] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" } {
      continue
    }
    set registers 0
    set others 0
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [is_register_clock $iterm] } {
        incr registers
      } elseif { [is_tree_buffer [$iterm getInst]] } {
        incr others
      }
    }
    if { $registers > 0 && $others == 0 } {
      set net [[$inst findITerm A] getNet]
      set ungated 1
      for { set depth 0 } { $depth < 32 } { incr depth } {
        if { [llength [$net getBTerms]] > 0 } {
          break
        }
        set driver [vcq::driver_of $net]
        if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
          set ungated 0
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if { $ungated } {
        lappend result $inst
      }
    }
  }
  return $result
}

proc leaves::arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || ![string is double $arrival] || $arrival > 1e20 } {
    utl::error FLW 951 "No clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc leaves::pin_arrival { inst pin } {
  return [arrival [get_pins [$inst getName]/$pin]]
}

# Arrivals of the flops under each register leaf, keyed by leaf name,
# and the list of all ungated flop arrivals.
proc leaves::flop_arrivals { leaf_names } {
  set by_leaf [dict create]
  set all {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [vcq::driver_of [$iterm getNet]]
    if { $driver == "NULL" } {
      continue
    }
    set name [[$driver getInst] getName]
    if { [dict exists $leaf_names $name] } {
      set value [arrival $pin]
      dict lappend by_leaf $name $value
      lappend all $value
    }
  }
  return [list $by_leaf $all]
}

proc leaves::mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc leaves::spread { values } {
  return [list [tcl::mathfunc::min {*}$values] [leaves::mean $values] [tcl::mathfunc::max {*}$values]]
}

# Loads of a tree buffer that are tree buffers
proc leaves::children { inst } {
  set result {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]] } {
      lappend result [$iterm getInst]
    }
  }
  return $result
}

# ------------------------------------------------------------------
# One round: leaves may move between the drivers of leaves
# ------------------------------------------------------------------

proc leaves::distance { a b } {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc leaves::round { nodes leaf_names report } {
  variable reach
  variable gain
  variable tolerance
  variable capacity

  lassign [flop_arrivals $leaf_names] by_leaf all
  set target [mean $all]

  # Leaf means and drivers
  set parents {}
  set node_mean [dict create]
  foreach node $nodes {
    if { ![dict exists $by_leaf [$node getName]] } {
      continue
    }
    set values [dict get $by_leaf [$node getName]]
    dict set node_mean [$node getName] [mean $values]
    set parent [parent $node]
    if { $parent != "NULL" && [lsearch -exact $parents $parent] < 0 } {
      lappend parents $parent
    }
  }

  # Wire delay per um from a driver's output to the inputs it drives,
  # fitted over the leaves.
  set delay_sum 0.0
  set length_sum 0.0
  set out_arrival [dict create]
  foreach parent $parents {
    dict set out_arrival [$parent getName] [pin_arrival $parent Y]
  }
  foreach node $nodes {
    set parent [parent $node]
    if { $parent == "NULL" || ![dict exists $node_mean [$node getName]] } {
      continue
    }
    set length [distance $node $parent]
    if { $length > 2.0 } {
      set delay_sum [expr { $delay_sum + [pin_arrival $node A] - [dict get $out_arrival [$parent getName]] }]
      set length_sum [expr { $length_sum + $length }]
    }
  }
  set per_um [expr { $length_sum > 0 ? max(0.0, $delay_sum / $length_sum) : 0.0 }]

  # Proposals, the furthest from the mean first
  set order {}
  foreach node $nodes {
    if { [dict exists $node_mean [$node getName]] } {
      lappend order [list $node [expr { abs([dict get $node_mean [$node getName]] - $target) }]]
    }
  }
  set order [lsort -real -decreasing -index 1 $order]
  set taken [dict create]
  set kept [dict create]
  foreach parent $parents {
    dict set kept [$parent getName] [llength [children $parent]]
  }
  set moves {}
  foreach entry $order {
    lassign $entry node miss
    if { $miss <= $tolerance } {
      break
    }
    # Early branches stay: moving them loads late drivers further.
    if { [dict get $node_mean [$node getName]] < $target } {
      continue
    }
    set old [parent $node]
    if { $old == "NULL" || [dict get $kept [$old getName]] <= 1 } {
      continue
    }
    set shift_base [expr { [dict get $node_mean [$node getName]] - [pin_arrival $node A] }]
    set best ""
    set best_miss $miss
    foreach parent $parents {
      if { $parent == $old } {
        continue
      }
      if { [dict exists $taken [$parent getName]] && [dict get $taken [$parent getName]] >= $capacity } {
        continue
      }
      set length [distance $node $parent]
      if { $length > max($reach, [distance $node $old]) } {
        continue
      }
      set predicted [expr { $shift_base + [dict get $out_arrival [$parent getName]] + $per_um * $length }]
      set new_miss [expr { abs($predicted - $target) }]
      if { $new_miss < $best_miss - $gain } {
        set best $parent
        set best_miss $new_miss
        set best_offset [expr { $predicted - $target }]
      }
    }
    if { $best == "" } {
      continue
    }
    dict incr taken [$best getName]
    dict incr kept [$old getName] -1
    lappend moves [list $node $old $best $miss $best_offset]
  }

  foreach move $moves {
    lassign $move node old new miss offset
    set hop [distance $node $old]
    vcq::move_input [$node findITerm A] [[$new findITerm Y] getNet]
    puts $report [format "%-34s %-30s %5.1f um -> %-30s %5.1f um  %+6.1f -> %+6.1f ps (predicted)" \
      [$node getName] [$old getName] $hop [$new getName] [distance $node $new] $miss $offset]
  }
  return $moves
}

# ------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------

set leaf_insts [leaves::register_leaves $block]
if { [llength $leaf_insts] == 0 } {
  utl::error FLW 952 "No register leaf buffer found on the core_clk tree"
}
set leaf_names [dict create]
foreach leaf $leaf_insts {
  dict set leaf_names [$leaf getName] 1
}

set report [open $::env(REPORTS_DIR)/4_clock_leaves.rpt w]
estimate_parasitics -placement
lassign [leaves::spread [lindex [leaves::flop_arrivals $leaf_names] 1]] low average high
set line [format "clock  ungated flops before: min %.1f, mean %.1f, max %.1f ps, spread %.1f ps (%d leaves)" \
  $low $average $high [expr { $high - $low }] [llength $leaf_insts]]
puts $line
puts $report $line

for { set round 1 } { $round <= $leaves::rounds } { incr round } {
  set moves [leaves::round $leaf_insts $leaf_names $report]
  if { [llength $moves] == 0 } {
    break
  }
  estimate_parasitics -placement
  lassign [leaves::spread [lindex [leaves::flop_arrivals $leaf_names] 1]] new_low new_average new_high
  if { $new_high > $high || $new_high - $new_low > $high - $low } {
    foreach move $moves {
      lassign $move node old new
      vcq::move_input [$node findITerm A] [[$old findITerm Y] getNet]
    }
    estimate_parasitics -placement
    set line [format "clock  round %d: %d moves taken back (max %.1f, spread %.1f ps)" \
      $round [llength $moves] $new_high [expr { $new_high - $new_low }]]
    puts $line
    puts $report $line
    break
  }
  lassign [list $new_low $new_average $new_high] low average high
  set line [format "clock  round %d: %d moves, min %.1f, mean %.1f, max %.1f ps, spread %.1f ps" \
    $round [llength $moves] $low $average $high [expr { $high - $low }]]
  puts $line
  puts $report $line
}
close $report
set ::leaves::leaf_insts $leaf_insts
set ::leaves::leaf_names $leaf_names

# ------------------------------------------------------------------
# Long leaf-driver nets
# ------------------------------------------------------------------

# From estimated to routed wires, the nets from a leaf driver to its
# leaves kept their delay up to about 10 ps (r18: 9.6 ps became 13.0),
# but the two longest grew far beyond it: 15.4 ps became 38.1 ps and
# 22.5 ps became 79.8 ps, on nets of 14 leaves spread over 50 um. A
# driver whose farthest leaf lies more than 10 ps away is therefore
# split: its leaves are halved along the wider side, and a twin of
# the driver, on the same input, drives the second half from its
# centre while the driver moves to the centre of the first.
proc leaves::centre_of_insts { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  return [list [expr { round($x / [llength $insts]) }] [expr { round($y / [llength $insts]) }]]
}

proc leaves::wire_of { parent } {
  set out [pin_arrival $parent Y]
  set worst 0.0
  foreach child [children $parent] {
    set worst [expr { max($worst, [pin_arrival $child A] - $out) }]
  }
  return $worst
}

# Called by clock_repair.tcl once the gates and the macro leaves hang
# on the tree, since the macro leaf buffers lengthen the nets of the
# leaf drivers that they join (run r19: two of them, 39 and 53 um out,
# made one branch 22 ps later).
proc leaves::split_heavy { report_path } {
  set block [ord::get_db_block]
  set leaf_insts $::leaves::leaf_insts
  set leaf_names $::leaves::leaf_names
  set report [open $report_path a]
  estimate_parasitics -placement
  set parents {}
  foreach leaf $leaf_insts {
    set parent [leaves::parent $leaf]
    if { $parent != "NULL" && [lsearch -exact $parents $parent] < 0 } {
      lappend parents $parent
    }
  }
  set heavy {}
  foreach parent $parents {
    set wire [leaves::wire_of $parent]
    if { $wire > $::leaves::heavy && [llength [leaves::children $parent]] >= 2 } {
      lappend heavy [list $parent $wire]
    }
  }
  set index 0
  set split {}
  foreach entry $heavy {
    lassign $entry parent wire
    set placed {}
    set xs {}
    set ys {}
    foreach child [leaves::children $parent] {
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
    incr index
    set twin [odb::dbInst_create $block [$parent getMaster] "clkbuf_leaf_twin_$index"]
    set net [odb::dbNet_create $block "clknet_leaf_twin_$index"]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$parent findITerm A] getNet]
    [$twin findITerm Y] connect $net
    foreach child $second {
      vcq::move_input [$child findITerm A] $net
    }
    $twin setLocation {*}[leaves::centre_of_insts $second]
    $twin setPlacementStatus PLACED
    $twin setSourceType TIMING
    $parent setLocation {*}[leaves::centre_of_insts $first]
    lappend split [list $parent $twin $wire]
  }
  if { $index > 0 } {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    foreach entry $split {
      lassign $entry parent twin wire
      set line [format "clock  %-34s %5.1f ps to its farthest leaf, split: %5.1f ps and %5.1f ps (%s)" \
        [$parent getName] $wire [leaves::wire_of $parent] [leaves::wire_of $twin] [$twin getName]]
      puts $line
      puts $report $line
    }
    lassign [leaves::spread [lindex [leaves::flop_arrivals $leaf_names] 1]] low average high
    set line [format "clock  after %d splits: min %.1f, mean %.1f, max %.1f ps, spread %.1f ps" \
      $index $low $average $high [expr { $high - $low }]]
    puts $line
    puts $report $line
  }
  close $report
}
