# ==================================================================
# abstract.tcl    LEF abstract and pin order of the block
# ==================================================================

source $::env(VIEWS_PLATFORM)

set database $::env(VIEWS_DB)
set lef      $::env(VIEWS_LEF)
set pin_list $::env(VIEWS_PINS)
set work     $::env(VIEWS_WORK)

proc fail { message } {
  puts "VIEWS FAIL $message"
  exit 1
}

if { ![file isfile $database] } {
  fail "database $database is missing"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

set raw $work/vcq_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# The abstract obstructs every layer that the block uses, implant
# layers and the supply pin layer included. Only routing layers stay
# obstructed, and the layer of the supply pins is left free so that the
# chip's mesh can land on them.
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if { $supply_layers == {} } {
  fail "$database has no supply pins"
}

proc keeps_obstruction { tech layer_name supply_layers } {
  set layer [$tech findLayer $layer_name]
  return [expr { $layer != "NULL" && [$layer getType] == "ROUTING" && $layer_name ni $supply_layers }]
}

set input [open $raw]
set lines [split [read $input] "\n"]
close $input

set output [open $lef w]
set in_obstruction 0
set keep 1
set kept {}
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
    set keep 1
  } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name] } {
    set keep [keeps_obstruction $tech $layer_name $supply_layers]
    if { $keep } {
      lappend kept $layer_name
    }
  }
  if { $keep } {
    puts $output $line
  }
}
close $output
puts "VIEWS wrote $lef, obstructions on [join $kept { }], supply pins on [join $supply_layers { }]"

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

proc edge_of { box die } {
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  return inside
}

set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    fail "pin [$bterm getName] has [llength $bpins] shapes, one expected"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [edge_of $box $die]
  if { $edge == "inside" } {
    fail "pin [$bterm getName] does not touch the outline"
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
  set along [expr { $edge in {west east} ? $y : $x }]
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $edge $along [$bterm getName] $direction [[$box getTechLayer] getName] $x $y]
}

# Edges in turn, each from its west or south end
set rows [lsort -command {apply {{a b} {
  set edges {west north east south}
  set by_edge [expr { [lsearch $edges [lindex $a 0]] - [lsearch $edges [lindex $b 0]] }]
  if { $by_edge != 0 } {
    return $by_edge
  }
  return [expr { [lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0) }]
}}} $rows]

set output [open $pin_list w]
puts $output "# vcq pin order, one row per pin, each edge from its west or south end"
puts $output "# edge: side of the outline; position: 1 at that end; x_um, y_um: pin centre"
puts $output "# from the lower-left corner of the outline, [format %.3f [expr { [$die dx] / double($units) }]] x [format %.3f [expr { [$die dy] / double($units) }]] um"
puts $output "edge,position,pin,direction,layer,x_um,y_um"
set position 0
set previous ""
foreach row $rows {
  lassign $row edge along name direction layer x y
  if { $edge != $previous } {
    set position 0
    set previous $edge
  }
  incr position
  puts $output [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $position $name $direction $layer $x $y]
}
close $output
puts "VIEWS wrote $pin_list, [llength $rows] pins"
