# ==================================================================
# hold_fix.tcl    Delay cells at hold misses of a routed database
# ==================================================================

# Runs in the flow's environment on HOLD_DB, the Vt swap's routed
# database, with its SDC and extracted SPEF at SS, TT and FF. A hold
# path into a register that stays below target after the swap gets one
# or more delay cells in front of its endpoint pin. Only the new cells
# move, and only the nets of the new cells and the nets that
# HOLD_STRIP names lose their wires before an incremental route. The
# result is written to HOLD_OUT for the flow's final report and GDS.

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

source $::env(FLOW_TCL)/route_layers.tcl
global_route -start_incremental
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

set touched [dict create]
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
  puts $channel "hold  delay cells $added ($delay_cell), endpoints not mended [llength $skipped], nets routed again $rerouted"
  puts $channel "hold  markers left $markers"
  puts $channel "hold  run time [expr { [clock seconds] - $started }] s"
}
close $report

write_db $::env(HOLD_OUT)
write_sdc [file rootname $::env(HOLD_OUT)].sdc
