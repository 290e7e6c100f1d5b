# ==================================================================
# hold_fix.tcl    Delay cells at hold misses of a routed database
# ==================================================================

# Runs in the flow's environment on HOLD_DB, the Vt swap's routed
# database, with its SDC and extracted SPEF at SS, TT and FF. First a
# flop whose clock comes later than the target moves to a nearer leaf
# of the same branch. Then a hold path into a register that stays below
# target gets one or more delay cells in front of its endpoint pin. Only
# the new cells move, and only the nets of moved pins and new cells and
# the nets that HOLD_STRIP names lose their wires before an incremental
# route. The result is written to HOLD_OUT for the flow's final report
# and GDS.

source $::env(SCRIPTS_DIR)/util.tcl
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}

set corners {slow typ fast}
define_corners {*}$corners
foreach {corner key} {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} {
  foreach library $::env($key) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_TCL)/layer_rc.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
source $::env(FLOW_TCL)/timing.tcl

set block   [ord::get_db_block]
set started [clock seconds]

# Targets in ps. An endpoint is mended only where its setup slack at SS
# can pay for the delay cells.
set hold_target   $::env(HOLD_FIX_TARGET)
set setup_reserve $::env(HOLD_FIX_SETUP_RESERVE)
set delay_cell    $::env(HOLD_FIX_CELL)
set cells_most    3

source $::env(FLOW_TCL)/route_layers.tcl
global_route -start_incremental
remove_fillers
set touched [dict create]

# Cells present before the fixes stay where they are
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# ------------------------------------------------------------------
# Late clock sinks
# ------------------------------------------------------------------

# A flop whose clock arrives later than CLOCK_FIX_TARGET moves to the
# sibling leaf of its own leaf (a buffer on the same branch net, so under
# the same clock gate) that lies nearest to it, where that buffer stands
# nearer to the flop than its own, drives only flops, and their clock
# comes at least CLOCK_FIX_GAIN earlier. No
# cell is added, and both leaf nets are routed again below. The arrivals
# are the latest of the three corners, which is SS.
set clock_target $::env(CLOCK_FIX_TARGET)
set clock_gain   $::env(CLOCK_FIX_GAIN)

proc clock_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || ![string is double $arrival] || $arrival > 1e20 } {
    return ""
  }
  return $arrival
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm_of_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock pins of the registers and macros, by their database pin
set clock_pins [dict create]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}

# Latest flop arrival on a leaf net, or "" when it drives anything but flops
proc leaf_latest { net } {
  set latest 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || ![$master isSequential] || ![dict exists $::clock_pins $iterm] } {
      return ""
    }
    set arrival [clock_arrival [dict get $::clock_pins $iterm]]
    if { $arrival == "" } {
      return ""
    }
    set latest [expr { max($latest, $arrival) }]
  }
  return $latest
}

set late {}
dict for {iterm pin} $clock_pins {
  set arrival [clock_arrival $pin]
  set master [[$iterm getInst] getMaster]
  if { $arrival != "" && $arrival > $clock_target && ![$master isBlock] } {
    lappend late [list $iterm $pin $arrival]
  }
}
puts "clock [llength $late] flops clocked later than $clock_target ps"

set moved 0
foreach entry $late {
  lassign $entry iterm pin arrival
  set inst [$iterm getInst]
  set name [$inst getName]
  set leaf [$iterm getNet]
  set driver [output_iterm_of_net $leaf]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    puts [format "clock %-60s %6.1f ps, not moved: its leaf is not driven by a buffer" $name $arrival]
    continue
  }
  set buffer [$driver getInst]
  set branch [[input_iterm $buffer] getNet]
  lassign [$inst getLocation] x y
  lassign [$buffer getLocation] cx cy
  set current_distance [expr { abs($x - $cx) + abs($y - $cy) }]
  set best NULL
  set best_distance 0
  set best_latest 0
  foreach sibling_input [$branch getITerms] {
    set sibling [$sibling_input getInst]
    if { ![$sibling_input isInputSignal] || $sibling == $buffer
         || ![string match BUF* [[$sibling getMaster] getName]] } {
      continue
    }
    set sibling_net [[output_iterm $sibling] getNet]
    set latest [leaf_latest $sibling_net]
    if { $latest == "" || $latest > $arrival - $clock_gain } {
      continue
    }
    lassign [$sibling getLocation] sx sy
    set distance [expr { abs($x - $sx) + abs($y - $sy) }]
    if { $distance >= $current_distance } {
      continue
    }
    if { $best == "NULL" || $distance < $best_distance } {
      set best $sibling_net
      set best_distance $distance
      set best_latest $latest
    }
  }
  if { $best == "NULL" } {
    puts [format "clock %-60s %6.1f ps, not moved: no nearer sibling leaf clocked %.0f ps earlier" $name $arrival $clock_gain]
    continue
  }
  dict set touched [$leaf getName] 1
  dict set touched [$best getName] 1
  $iterm disconnect
  $iterm connect $best
  incr moved
  puts [format "clock %-60s %6.1f ps, moved from %s to %s (latest there %.1f ps, %.1f um away)" $name $arrival \
          [$leaf getName] [$best getName] $best_latest [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------
# Split leaves
# ------------------------------------------------------------------

# A leaf buffer whose flops lie in two groups more than CLOCK_SPLIT_GAP
# apart along the longer side of their box drives a long wire between
# them, which slows the clock's slew. The group farther from the buffer
# gets a buffer of its own, of the same cell, placed at its centre and
# fed from the same branch net, so that it stays at the same depth of
# the tree.
set split_gap [expr { $::env(CLOCK_SPLIT_GAP) * [$block getDbUnitsPerMicron] }]
set split 0
set leaves [dict create]
dict for {iterm pin} $clock_pins {
  set master [[$iterm getInst] getMaster]
  if { ![$master isBlock] } {
    dict set leaves [$iterm getNet] 1
  }
}
foreach leaf [dict keys $leaves] {
  set driver [output_iterm_of_net $leaf]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [leaf_latest $leaf] == "" } {
    continue
  }
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set widest 0
  set cut 0
  for { set i 1 } { $i < [llength $sorted] } { incr i } {
    set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted [expr { $i - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  if { $widest <= $split_gap } {
    continue
  }
  set buffer [$driver getInst]
  lassign [$buffer getLocation] bx by
  set groups [list [lrange $sorted 0 [expr { $cut - 1 }]] [lrange $sorted $cut end]]
  set far {}
  set far_distance -1
  set far_centre {}
  foreach group $groups {
    set cx [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] }]
    set cy [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group] }]
    set distance [expr { abs($cx - $bx) + abs($cy - $by) }]
    if { $distance > $far_distance } {
      set far $group
      set far_distance $distance
      set far_centre [list $cx $cy]
    }
  }
  set branch [[input_iterm $buffer] getNet]
  set cell "clockfix_${split}"
  set pins [lmap sink $far { dict get $clock_pins [lindex $sink 0] }]
  dict set touched [$leaf getName] 1
  insert_buffer -buffer_cell [[$buffer getMaster] getName] -load_pins $pins \
    -location [list [ord::dbu_to_microns [lindex $far_centre 0]] [ord::dbu_to_microns [lindex $far_centre 1]]] \
    -buffer_name $cell -net_name "${cell}_net"
  set new_driver [output_iterm_of_net [[lindex $far 0 0] getNet]]
  if { $new_driver == "NULL" || [$new_driver getInst] == $buffer } {
    utl::error FLW 983 "insert_buffer put no buffer in front of the far flops of [$leaf getName]"
  }
  set new [$new_driver getInst]
  set cell [$new getName]
  set input [input_iterm $new]
  $input disconnect
  $input connect $branch
  dict set touched [$branch getName] 1
  dict set touched [[[output_iterm $new] getNet] getName] 1
  incr split
  puts [format "clock split %-24s %d of %d flops, groups %.1f um apart, new %s on %s" [$leaf getName] \
          [llength $far] [llength $sinks] [ord::dbu_to_microns $widest] $cell [$branch getName]]
}

# ------------------------------------------------------------------
# Hold misses
# ------------------------------------------------------------------

proc hold_slack { pin } {
  set worst 1e9
  foreach corner $::corners {
    set path [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
    if { $path != "" } {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

proc setup_slack { pin } {
  set path [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1]
  if { $path == "" } {
    return 1e9
  }
  return [get_property $path slack]
}

set misses [dict create]
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set misses [get_full_name $pin] $pin
  }
}
puts "hold  [dict size $misses] endpoints below $hold_target ps at SS, TT or FF"

# ------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------


set added 0
set skipped {}
dict for {name pin} $misses {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" || ![[[$iterm getInst] getMaster] isSequential] } {
    lappend skipped "$name (not a register pin)"
    continue
  }
  set slack_before [hold_slack $pin]
  set setup_before [setup_slack $pin]
  if { $setup_before < $setup_reserve } {
    lappend skipped "$name (setup [format %.1f $setup_before] ps)"
    continue
  }
  set location [$iterm getAvgXY]
  set count 0
  while { [hold_slack $pin] < $hold_target && $count < $cells_most } {
    set net [$iterm getNet]
    dict set touched [$net getName] 1
    set cell "holdfix_${added}"
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
      -buffer_name $cell -net_name "${cell}_net"
    dict set touched [[$iterm getNet] getName] 1
    incr added
    incr count
  }
  puts [format "hold  %-70s %6.1f ps -> %6.1f ps, setup %6.1f ps -> %6.1f ps, %d cells" $name \
          $slack_before [hold_slack $pin] $setup_before [setup_slack $pin] $count]
}
foreach item $skipped {
  puts "hold  not mended: $item"
}

# Only the new cells move, each into the nearest free sites.
set unchanged {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_TCL)/supply.tcl

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# The router stops with DRT-1231 on pins of untouched nets next to the
# new cells. Those nets are listed in HOLD_STRIP and lose their wires too.
foreach name [split [string trim $::env(HOLD_STRIP)]] {
  if { $name != "" } {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 981 "Net $name to be routed again is missing"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/hold_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/hold_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 982 "The hold fix left unrouted nets"
}
set handle [open $::env(REPORTS_DIR)/hold_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set report [open $::env(REPORTS_DIR)/hold_fix.rpt w]
foreach channel [list stdout $report] {
  puts $channel "clock flops moved to a nearer leaf $moved, leaves split $split"
  puts $channel "hold  delay cells $added ($delay_cell), endpoints not mended [llength $skipped], nets routed again $rerouted"
  puts $channel "hold  markers left $markers"
  puts $channel "hold  run time [expr { [clock seconds] - $started }] s"
}
close $report

write_db $::env(HOLD_OUT)
write_sdc [file rootname $::env(HOLD_OUT)].sdc
