# ==================================================================
# layout_picture.tcl    Shapes of a block database for its pictures
# ==================================================================

# Reads PICTURE_DB and writes PICTURE_DATA, one record a line, boxes
# in database units. PICTURE_VIEW is place, route, congestion or clock.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set view  $::env(PICTURE_VIEW)
set out   [open $::env(PICTURE_DATA) w]

proc corners { rect } {
  return "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

proc centre { rect } {
  return "[expr { ([$rect xMin] + [$rect xMax]) / 2 }] [expr { ([$rect yMin] + [$rect yMax]) / 2 }]"
}

# ------------------------------------------------------------------
# Die and macros
# ------------------------------------------------------------------

puts $out "view   $view"
puts $out "design [$block getName]"
puts $out "source [file tail $::env(PICTURE_DB)]"
puts $out "dbu    [$block getDefUnits]"
puts $out "die    [corners [$block getDieArea]]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts $out "macro [$inst getName] [corners [$inst getBBox]]"
  }
}

# ------------------------------------------------------------------
# Placed cells and pins
# ------------------------------------------------------------------

# A cell is named by the first level of its name, which is its unit.
# Logic that flattening left without a unit name is "top".
if { $view == "place" } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set name [$inst getName]
    set unit [expr { [string first . $name] < 0 ? "top" : [lindex [split $name .] 0] }]
    if { [string match spare_* $name] } {
      set unit spare
    }
    puts $out "cell $unit [corners [$inst getBBox]]"
  }
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
      puts $out "pin [$bterm getName] [corners [$bterm getBBox]]"
    }
  }
}

# ------------------------------------------------------------------
# Signal wires
# ------------------------------------------------------------------

# Supply nets are special wires and are left out. A database from
# global routing has no wires yet, so its route guides are written.
if { $view == "route" } {
  set wires 0
  set path     [odb::dbWirePath]
  set pathitem [odb::dbWirePathShape]
  set walker   [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    incr wires
    $walker begin [$net getWire]
    while { [$walker getNextPath $path] } {
      while { [$walker getNextShape $pathitem] } {
        set shape [$pathitem cget -shape]
        if { ![$shape isVia] } {
          puts $out "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }

  if { $wires == 0 } {
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        puts $out "guide [[$guide getLayer] getName] [corners [$guide getBox]]"
      }
    }
  }
}

# ------------------------------------------------------------------
# Global-route usage per GCell
# ------------------------------------------------------------------

# Usage and capacity are the global router's own figures, summed over
# the routing layers. Overflow is the sum of each layer's excess.
if { $view == "congestion" } {
  set grid [$block getGCellGrid]
  if { $grid == "NULL" } {
    puts stderr "layout_picture: $::env(PICTURE_DB) holds no global route"
    exit 1
  }

  set layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" } {
      lappend layers $layer
    }
  }

  set used_layers {}
  set die   [$block getDieArea]
  set xs    [concat [$grid getGridX] [$die xMax]]
  set ys    [concat [$grid getGridY] [$die yMax]]
  set nx    [expr { [llength $xs] - 1 }]
  set ny    [expr { [llength $ys] - 1 }]
  for { set i 0 } { $i < $nx } { incr i } {
    for { set j 0 } { $j < $ny } { incr j } {
      set usage    0
      set capacity 0
      set overflow 0
      foreach layer $layers {
        set used [$grid getUsage $layer $i $j]
        set free [$grid getCapacity $layer $i $j]
        if { $free > 0 && [$layer getName] ni $used_layers } {
          lappend used_layers [$layer getName]
        }
        set usage    [expr { $usage + $used }]
        set capacity [expr { $capacity + $free }]
        set overflow [expr { $overflow + max(0, $used - $free) }]
      }
      puts $out [format "gcell %d %d %d %d %g %g %g" [lindex $xs $i] [lindex $ys $j] \
                   [lindex $xs [expr { $i + 1 }]] [lindex $ys [expr { $j + 1 }]] $usage $capacity $overflow]
    }
  }
  puts $out "layers [lsort -dictionary $used_layers]"
}

# ------------------------------------------------------------------
# Clock tree of core_clk
# ------------------------------------------------------------------

# Walked from the pin through every cell that drives a clock net.
# Buffers and inverters are "buffer", ICGs are "gate". CTS dummy loads
# drive nothing and are left out. Sinks are flops, latches and macros.
if { $view == "clock" } {
  set root [$block findBTerm core_clk]
  if { $root == "NULL" } {
    puts stderr "layout_picture: $::env(PICTURE_DB) has no core_clk pin"
    exit 1
  }
  puts $out "root [$root getName] [centre [$root getBBox]]"

  set queue [list [list [$root getNet] 0 1]]
  set count 0
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net parent level
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        puts $out "sink macro $parent [centre [$iterm getBBox]] [$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }

      set driven {}
      set clock  0
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend driven [$output getNet]
          if { [[$output getNet] getSigType] == "CLOCK" } {
            set clock 1
          }
        }
      }
      if { $clock } {
        incr count
        set kind [expr { [string match ICG* [$master getName]] ? "gate" : "buffer" }]
        puts $out "node $count $parent $level $kind [centre [$inst getBBox]]"
        foreach other $driven {
          lappend queue [list $other $count [expr { $level + 1 }]]
        }
      } elseif { [llength $driven] > 0 } {
        puts $out "sink flop $parent [centre [$inst getBBox]]"
      }
    }
  }
}

close $out
