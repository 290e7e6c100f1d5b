# ==================================================================
# metal_eco.tcl    Metal-only change on a routed database
# ==================================================================
#
# Runs in the flow's environment on METAL_DB, a routed and signed-off
# database, with the change that METAL_EDITS describes. No cell is
# added, removed, moved or resized: the change only reconnects pins of
# spare cells and tie cells, so every base layer stays as it is. The
# wires of the touched nets are removed and routed again, from an
# incremental global route, and the result is written to METAL_OUT for
# the flow's final report and GDS.
#
# METAL_EDITS is a Tcl file of "metal::connect INSTANCE PIN NET" and
# "metal::disconnect INSTANCE PIN" lines, where "metal::net_of INSTANCE
# PIN" names the net on a pin. A NET that does not exist is created.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_DB)
read_sdc $::env(METAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_TCL)/layer_rc.tcl
set block [ord::get_db_block]
set started [clock seconds]

# ------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------

# Every cell with its master, place and orientation, to prove after the
# change that no base layer moved
proc cell_list { block } {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $cells]
}
set cells_before [cell_list $block]

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

source $::env(FLOW_TCL)/route_layers.tcl
global_route -start_incremental

namespace eval metal {
  variable touched [dict create]
  variable edits 0

  proc iterm_of { name pin } {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 971 "Instance $name of the change is missing"
    }
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 972 "Instance $name has no pin $pin"
    }
    return $iterm
  }

  proc net_of { name pin } {
    set net [[iterm_of $name $pin] getNet]
    if { $net == "NULL" } {
      utl::error FLW 975 "Pin $name/$pin of the change has no net"
    }
    return [$net getName]
  }

  proc note { net } {
    variable touched
    if { $net != "NULL" } {
      dict set touched [$net getName] $net
    }
  }

  # Spare gates and ties are dont_touch, which also bars their pins
  # from a new net, so the mark is lifted for each edit
  proc held { iterm script } {
    set inst [$iterm getInst]
    set mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    uplevel 1 $script
    $inst setDoNotTouch $mark
  }

  proc disconnect { name pin } {
    variable edits
    set iterm [iterm_of $name $pin]
    note [$iterm getNet]
    held $iterm { $iterm disconnect }
    puts "metal  disconnect $name/$pin"
    incr edits
  }

  proc connect { name pin net_name } {
    variable edits
    set block [ord::get_db_block]
    set iterm [iterm_of $name $pin]
    note [$iterm getNet]
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $net_name]
    }
    held $iterm {
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
    }
    note $net
    puts "metal  connect $name/$pin to $net_name"
    incr edits
  }
}

source $::env(METAL_EDITS)

# The wires of every touched net go, and an emptied net goes with them
set rerouted {}
dict for {name net} $metal::touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    puts "metal  net $name removed, it connects nothing"
    continue
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/metal_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 973 "The metal-only change left unrouted nets"
}
set handle [open $::env(REPORTS_DIR)/metal_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# The router may add no cell; fill and taps stand where they stood
if { [cell_list $block] != $cells_before } {
  utl::error FLW 974 "The cells changed in a metal-only change"
}

set report [open $::env(REPORTS_DIR)/metal_eco.rpt w]
foreach channel [list stdout $report] {
  puts $channel "metal  edits $metal::edits, nets rerouted [llength $rerouted]: [lsort $rerouted]"
  puts $channel "metal  markers left $markers"
  puts $channel "metal  run time [expr { [clock seconds] - $started }] s"
}
close $report

write_db $::env(METAL_OUT)
write_sdc [file rootname $::env(METAL_OUT)].sdc
