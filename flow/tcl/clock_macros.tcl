# ==================================================================
# clock_macros.tcl    Macro clock pins hung on the register tree
# ==================================================================

# Each macro clock pin that clock.tcl took off the net gets a leaf
# buffer of its own, placed beside the pin. It is driven from the
# branch of the register leaf nearest the pin, or from one of the two
# branches above it, and the branch and the buffer size are chosen
# together so that the pin's arrival at the slow corner meets the
# flops' mean. The branch above serves the pins far out on the north
# row, whose nearest leaf branch already arrives late (r09).

source $::env(FLOW_TCL)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

# Leaf buffers come in the tree's own threshold voltage.
set flavour [regsub {^.*_ASAP7_75t_} [lindex $::env(CTS_BUF_LIST) 0] {}]
set leaf_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f}
set leaf_masters {}
foreach size $leaf_sizes {
  set master [$db findMaster ${size}_ASAP7_75t_$flavour]
  if { $master == "NULL" } {
    utl::error FLW 931 "Clock buffer ${size}_ASAP7_75t_$flavour is missing"
  }
  lappend leaf_masters $master
}

# Offset from the pin into the channel, in um
set pin_offset 1.5

proc centre_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------
# Register leaves of the core tree
# ------------------------------------------------------------------

# A leaf is a tree buffer that clocks registers and has no clock gate
# between itself and the core_clk port.
proc is_register_clock { iterm } {
  set name [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  return [expr { $name == "CLK" && ![string match ICG* $master] && ![string match BUF* $master] }]
}

proc ungated_core { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] == "core_clk" }]
    }
    set driver [vcq::driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" } {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if { [is_register_clock $iterm] } {
      incr registers
    }
  }
  if { $registers > 0 && [ungated_core [[$inst findITerm A] getNet]] } {
    lappend leaves [list $inst {*}[centre_of [$inst getBBox]]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 932 "No register leaf buffer found on the core_clk tree"
}
puts "clock  [llength $leaves] register leaf buffers on the core tree"

# ------------------------------------------------------------------
# Leaf buffers for the macro pins
# ------------------------------------------------------------------

set macro_leaves {}
set index 0
foreach entry $::vcq::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  lassign [centre_of [$inst getBBox]] macro_x macro_y

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr { abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y) }]
    if { $nearest == "" || $distance < $best } {
      set nearest $leaf_inst
      set best $distance
    }
  }
  set branches [vcq::branches_above [[$nearest findITerm A] getNet]]

  # The buffer goes in the channel that the pin faces.
  set offset [vcq::dbu $pin_offset]
  set x [expr { $pin_x < $macro_x ? $pin_x - $offset : $pin_x + $offset }]
  set buffer [odb::dbInst_create $block [lindex $leaf_masters 0] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $branches 0]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr { round($x) }] [expr { round($pin_y) }]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  lappend macro_leaves [list $buffer $inst_name/$pin_name [$nearest getName] [vcq::um $best] $branches]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------

# The tree's own delays are matched, without the derates of the SDC.
# A resized buffer loses the wire estimate of its nets until the next
# estimate of the whole block, so each size is tried on bare wires
# against a target corrected by the wire delay that the last estimate
# showed. Three rounds settle it, since a pin may change branch.
unset_timing_derate

proc arrival_of { pin } {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if { $arrival == "" || ![string is double $arrival] || $arrival > 1e20 } {
    utl::error FLW 933 "No clock arrival at $pin"
  }
  return $arrival
}

proc flop_mean { macro_leaves } {
  set macro_names {}
  foreach entry $macro_leaves {
    lappend macro_names [lindex $entry 1]
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if { [get_full_name $pin] in $macro_names } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && [string is double $arrival] && $arrival < 1e20 } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [list [expr { $total / $count }] $count]
}

set wire_delay [dict create]
foreach entry $macro_leaves {
  dict set wire_delay [lindex $entry 1] 0.0
}
foreach round {1 2 3} {
  lassign [flop_mean $macro_leaves] mean count
  foreach entry $macro_leaves {
    lassign $entry buffer pin nearest distance branches
    set bare_target [expr { $mean - [dict get $wire_delay $pin] }]
    set chosen ""
    set error 0
    foreach branch $branches {
      vcq::move_input [$buffer findITerm A] $branch
      foreach master $leaf_masters {
        $buffer swapMaster $master
        set miss [expr { abs([arrival_of $pin] - $bare_target) }]
        if { $chosen == "" || $miss < $error } {
          set chosen [list $branch $master]
          set error $miss
        }
      }
    }
    vcq::move_input [$buffer findITerm A] [lindex $chosen 0]
    $buffer swapMaster [lindex $chosen 1]
    dict set bare $pin [arrival_of $pin]
  }
  detailed_placement
  estimate_parasitics -placement
  foreach entry $macro_leaves {
    set pin [lindex $entry 1]
    dict set wire_delay $pin [expr { [arrival_of $pin] - [dict get $bare $pin] }]
  }
}

lassign [flop_mean $macro_leaves] mean count
set report [open $::env(REPORTS_DIR)/4_macro_leaves.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "clock  flop mean arrival %.1f ps over %d clock pins, slow corner" $mean $count]
  puts $channel [format "%-40s %-20s %-30s %6s %5s %8s" pin buffer "beside leaf" um level "ps"]
}
foreach entry $macro_leaves {
  lassign $entry buffer pin nearest distance branches
  set level [lsearch -exact $branches [[$buffer findITerm A] getNet]]
  foreach channel [list stdout $report] {
    puts $channel [format "%-40s %-20s %-30s %6.1f %5d %8.1f" $pin [[$buffer getMaster] getName] $nearest \
      $distance $level [arrival_of $pin]]
  }
}
close $report
