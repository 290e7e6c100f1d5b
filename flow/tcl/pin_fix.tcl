# ==================================================================
# pin_fix.tcl    Signal pins put back at a release's positions
# ==================================================================

# Runs in the flow's environment on PIN_DB, the hold fix's routed
# database. Every signal pin is placed at the position and on the layer
# that the LEF abstract PIN_LEF gives it, the LEF of the release whose
# pins the chip already routes to. The nets of the moved pins lose their
# wires and are routed again incrementally; no cell moves. The result is
# written to PIN_OUT for the flow's final report and GDS.

source $::env(SCRIPTS_DIR)/util.tcl
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}

# The slow corner's libraries, so that the constraints read and are
# written again with the database
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PIN_DB)
read_sdc $::env(PIN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_TCL)/layer_rc.tcl

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDbUnitsPerMicron]
set started [clock seconds]

# ------------------------------------------------------------------
# Pins of the release
# ------------------------------------------------------------------

set handle [open $::env(PIN_LEF)]
set lef [read $handle]
close $handle
if { ![regexp -line {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $lef -> lef_width lef_height] } {
  utl::error FLW 990 "$::env(PIN_LEF) has no SIZE"
}
set die [$block getDieArea]
set width  [expr { [ord::dbu_to_microns [$die dx]] }]
set height [expr { [ord::dbu_to_microns [$die dy]] }]
if { abs($width - $lef_width) > 1e-6 || abs($height - $lef_height) > 1e-6 } {
  utl::error FLW 991 "$::env(PIN_LEF) is $lef_width x $lef_height um, the die $width x $height um"
}

# name -> {layer x1 y1 x2 y2} in database units, signal pins only. The
# LEF is read a line at a time: a PIN block ends at its END line, and
# the supply pins (USE POWER or GROUND) are left out.
set wanted [dict create]
set name ""
foreach line [split $lef "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if { $name == "" } {
    if { [lindex $words 0] == "PIN" && [llength $words] == 2 } {
      set name [lindex $words 1]
      set use SIGNAL
      set layer ""
      set rects {}
    }
    continue
  }
  switch -- [lindex $words 0] {
    END {
      if { [lindex $words 1] != $name } {
        continue
      }
      if { $use ni {POWER GROUND} } {
        if { [llength $rects] != 1 } {
          utl::error FLW 993 "pin $name of $::env(PIN_LEF) has [llength $rects] shapes, one expected"
        }
        dict set wanted $name [lindex $rects 0]
      }
      set name ""
    }
    USE {
      set use [string trimright [lindex $words 1] ";"]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if { $layer == "" || [llength $words] < 5 } {
        utl::error FLW 992 "pin $name of $::env(PIN_LEF): unread line '$line'"
      }
      lassign [lmap v [lrange $words 1 4] { expr { round($v * $dbu) } }] x1 y1 x2 y2
      lappend rects [list $layer [expr { $x1 + [$die xMin] }] [expr { $y1 + [$die yMin] }] \
                       [expr { $x2 + [$die xMin] }] [expr { $y2 + [$die yMin] }]]
    }
  }
}
if { $name != "" } {
  utl::error FLW 992 "pin $name of $::env(PIN_LEF) has no END"
}
puts "pins  [dict size $wanted] signal pins in $::env(PIN_LEF)"

# ------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------

global_route -start_incremental

set moved 0
set kept 0
set touched {}
set farthest 0
set farthest_name ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $wanted $name] } {
    utl::error FLW 994 "pin $name of the block is not in $::env(PIN_LEF)"
  }
  lassign [dict get $wanted $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if { $layer == "NULL" } {
    utl::error FLW 995 "layer $layer_name of pin $name is not in the technology"
  }
  set bpins [$bterm getBPins]
  set boxes {}
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [llength $boxes] == 1 && [lindex $boxes 0] == [list $layer_name $x1 $y1 $x2 $y2] } {
    incr kept
    continue
  }
  if { [llength $boxes] != 1 } {
    utl::error FLW 996 "pin $name has [llength $boxes] shapes in the database, one expected"
  }
  lassign [lindex $boxes 0] old_layer ox1 oy1 ox2 oy2
  if { $old_layer != $layer_name } {
    utl::error FLW 997 "pin $name is on $old_layer in the database and on $layer_name in $::env(PIN_LEF)"
  }
  set status [[lindex $bpins 0] getPlacementStatus]
  foreach bpin $bpins {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
  set distance [expr { abs(($x1 + $x2 - $ox1 - $ox2) / 2.0) + abs(($y1 + $y2 - $oy1 - $oy2) / 2.0) }]
  if { $distance > $farthest } {
    set farthest $distance
    set farthest_name $name
  }
  set net [$bterm getNet]
  if { $net != "NULL" } {
    lappend touched $net
  }
  incr moved
}
if { $moved + $kept != [dict size $wanted] } {
  utl::error FLW 998 "[expr { $moved + $kept }] signal pins in the block, [dict size $wanted] in $::env(PIN_LEF)"
}
puts [format "pins  %d moved, %d kept; farthest %s by %.3f um" $moved $kept $farthest_name \
        [ord::dbu_to_microns [expr { round($farthest) }]]]

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

source $::env(FLOW_TCL)/route_layers.tcl
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/pin_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/pin_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 999 "The pin fix left unrouted nets"
}
set handle [open $::env(REPORTS_DIR)/pin_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set report [open $::env(REPORTS_DIR)/pin_fix.rpt w]
foreach channel [list stdout $report] {
  puts $channel "pins  moved $moved, kept $kept, nets routed again [llength $touched]"
  puts $channel "pins  markers left $markers"
  puts $channel "pins  run time [expr { [clock seconds] - $started }] s"
}
close $report

write_db $::env(PIN_OUT)
write_sdc [file rootname $::env(PIN_OUT)].sdc
