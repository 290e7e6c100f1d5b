# ==================================================================
# eco.tcl    Timing repair round on the final database
# ==================================================================

# Runs in the flow's environment on ECO_DB, the final database, with
# its SDC (ECO_SDC) and extracted SPEF (ECO_SPEF). The repaired and
# routed database is written to ECO_OUT, with the SDC beside it. The
# frozen database is never written over.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_TCL)/layer_rc.tcl
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
source $::env(FLOW_TCL)/setup.tcl
source $::env(FLOW_TCL)/timing.tcl
vcq::timing_summary eco-in $::env(REPORTS_DIR)/eco_before.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Every cell is noted with its master and place, so that the nets of
# new, resized and moved cells can be found after the repair.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The incremental router needs the global routes of every net, which
# the routed database does not keep. The repair estimates the nets that
# it changes from placement, and every other net keeps its extracted
# parasitics. Moves that rebuild a net, rebuffering and buffer removal,
# build its tree from the global routes and stopped there on a net of
# the routed database (RSZ-0074), so setup is repaired by sizing, pin
# swaps and Vt swaps only.
source $::env(FLOW_TCL)/eco_slew.tcl
source $::env(FLOW_TCL)/eco_clock.tcl
remove_fillers
source $::env(FLOW_TCL)/route_layers.tcl
global_route
global_route -start_incremental
est::set_parasitics_src placement
repair_timing -setup -sequence "sizeup,swap,vt_swap" -skip_last_gasp \
  -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -verbose

# Only new, resized and moved cells move.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name] &&
       [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
# A changed cell that abuts a neighbour can leave the neighbour's pin
# without an access point (DRT-1231: r20's ECO round stopped twice on
# the scan enable of a flop beside a resized cell), so every cell that
# moves keeps a free site on each side.
set moving {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![[$inst getMaster] isBlock] } {
    set cell [get_cells -quiet [$inst getName]]
    if { $cell == "" } {
      utl::error FLW 963 "Cell [$inst getName] is not found by its name"
    }
    lappend moving $cell
  }
}
set_placement_padding -instances $moving -left 1 -right 1
detailed_placement
set_placement_padding -instances $moving -left 0 -right 0
puts "eco  [llength $moving] cells placed with a free site on each side"
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# The router keeps old wires, so the nets of every changed cell are
# stripped and routed again.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}

# Old wires of untouched cells beside a changed one can leave a pin
# without an access point (DRT-1231: r20's first round stopped on the
# scan enable of a flop beside a resized cell). The nets of every cell
# within a halo of a changed cell are therefore routed again as well.
set halo [expr { round(1.0 * [$block getDbUnitsPerMicron]) }]
set bucket [expr { 10 * $halo }]
set cells_by_bucket [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend cells_by_bucket "[expr { [$box xMin] / $bucket }],[expr { [$box yMin] / $bucket }]" $inst
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo }]
  for { set bx [expr { $x0 / $bucket - 1 }] } { $bx <= $x1 / $bucket } { incr bx } {
    for { set by [expr { $y0 / $bucket - 1 }] } { $by <= $y1 / $bucket } { incr by } {
      if { ![dict exists $cells_by_bucket "$bx,$by"] } {
        continue
      }
      foreach other [dict get $cells_by_bucket "$bx,$by"] {
        set obox [$other getBBox]
        if { [$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1 } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]] } {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "eco  $neighbours nets of cells beside changed cells routed again"
# The nets that the router of the routed database left a marker on are
# routed again as well (r20: one M2 spacing marker beside a macro, on
# the same net through the router's last 50 iterations).
set drc_report [string map {/results/ /reports/} [file dirname $::env(ECO_DB)]]/5_route_drc.rpt
if { ![file isfile $drc_report] } {
  utl::error FLW 961 "The router's marker report $drc_report is missing"
}
set marked 0
set handle [open $drc_report]
foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
  if { [string match net:* $name] } {
    continue
  }
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name] } {
    dict set touched $name $net
    incr marked
  }
}
close $handle
puts "eco  $marked nets with router markers routed again"
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco  [dict size $touched] nets routed again"
global_route -end_incremental

# ------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------

# Should a pin still find no access point (DRT-1231: r20's ECO round
# stopped three times on the scan enable of one flop in the link region,
# with the halo, with every net routed again, and with padded moves),
# the router's log names the pin. Its cell is moved to the nearest
# other legal site, its nets and its neighbours' are stripped, and the
# router runs again, up to three times.
proc eco_unreachable { log } {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set cells {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend cells [string range $pin 0 [expr { [string last / $pin] - 1 }]]
  }
  return [lsort -unique $cells]
}

set route_log $::env(LOG_DIR)/eco.log
set tried {}
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 } message] } {
    break
  }
  set cells {}
  foreach name [eco_unreachable $route_log] {
    if { $name ni $tried } {
      lappend cells $name
    }
  }
  if { $attempt > 3 || [llength $cells] == 0 } {
    utl::error FLW 964 "Detailed routing stopped ($message) and no new unreachable pin is named"
  }
  global_route -start_incremental
  set site [[lindex [$block getRows] 0] getSite]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  # The stopped router leaves partial wires on the nets it was routing,
  # which the next run cannot rip up (r20: 22,076 markers that stayed
  # through 60 iterations), so those nets are stripped again as well.
  set stripped $touched
  foreach name $cells {
    lappend tried $name
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 965 "Cell $name named by the router is not found"
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + 2 * [$site getWidth] }] $y
    puts "eco  $name has a pin without access; moved"
  }
  detailed_placement
  foreach name $cells {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if { [$obox xMax] < [$box xMin] - 2000 || [$obox xMin] > [$box xMax] + 2000 ||
           [$obox yMax] < [$box yMin] - 600 || [$obox yMin] > [$box yMax] + 600 } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set stripped [$net getName] $net
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  dict for {name net} $stripped {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco  routing attempt [expr { $attempt + 1 }]: [dict size $stripped] nets routed again"
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
write_sdc [file rootname $::env(ECO_OUT)].sdc
