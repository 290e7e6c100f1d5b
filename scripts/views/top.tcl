# ==================================================================
# top.tcl    Two block copies placed and timed from the views
# ==================================================================

source $::env(VIEWS_PLATFORM)

set lef       $::env(VIEWS_LEF)
set libraries $::env(VIEWS_LIBERTY)
set out       $::env(VIEWS_CHECK)
set project   [file normalize [file dirname [info script]]/../..]
set netlist   $project/tests/cases/views_top.v
set sdc       $project/tests/cases/views_top.sdc
file mkdir $out

proc fail { message } {
  puts "TOP FAIL $message"
  exit 1
}

foreach file [concat $lef $libraries $netlist $sdc] {
  if { ![file isfile $file] } {
    fail "$file is missing"
  }
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Each timing view gives its library name, the pins that have arcs, and
# for each clock pin the rising-edge insertion delay of its earliest and
# latest register (min_clock_tree_path, max_clock_tree_path).
proc read_view { library } {
  set view [dict create name "" unit "" clocks {} timed {} tree {}]
  set pin ""
  set sense ""
  set type ""
  set table ""
  set handle [open $library]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] } {
      dict set view name $name
    } elseif { [regexp {^\s*time_unit\s*:\s*"?([^";\s]+)} $line -> unit] } {
      dict set view unit $unit
    } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { $pin != "" && [regexp {^\s*clock\s*:\s*true} $line] } {
      dict lappend view clocks $pin
    } elseif { $pin != "" && [regexp {^\s*timing\(\)} $line] } {
      dict set view timed $pin 1
      set sense ""
      set type ""
      set table ""
    } elseif { [regexp {^\s*timing_sense\s*:\s*(\w+)} $line -> sense] } {
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
    } elseif { [regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table] } {
    } elseif { $type in {min_clock_tree_path max_clock_tree_path} && $sense == "positive_unate" &&
               $table == "cell_rise" && [regexp {^\s*values\("([^"]+)"\)} $line -> value] } {
      if { ![string is double -strict $value] } {
        close $handle
        fail "$library: $type of $pin is not one figure ($value)"
      }
      dict set view tree $pin $type $value
    }
  }
  close $handle
  return $view
}

# One scene for each timing view, named by its corner (vcq_ss.lib: ss)
set corners {}
set views [dict create]
foreach library $libraries {
  if { ![regexp {_([a-z]+)\.lib$} [file tail $library] -> corner] } {
    fail "no corner in the name of $library"
  }
  if { $corner in $corners } {
    fail "two views of corner $corner"
  }
  set view [read_view $library]
  if { [dict get $view name] == "" } {
    fail "$library names no library"
  }
  if { [dict get $view unit] != "1ps" } {
    fail "$library counts time in '[dict get $view unit]', 1ps expected"
  }
  if { [llength [dict get $view clocks]] == 0 } {
    fail "$library has no clock pin"
  }
  lappend corners $corner
  dict set views $corner $view
  read_liberty $library
}
foreach corner $corners {
  define_scene $corner -liberty [dict get $views $corner name]
}

# The budgets count from the mean clock arrival at the copies' registers.
# The views give only the earliest and the latest register, so the mean
# is taken midway between them, as the block's constraints take each
# register midway between its early and late arrival.
foreach corner $corners {
  set arrivals [dict create]
  foreach clock [dict get $views $corner clocks] {
    set tree [expr { [dict exists $views $corner tree $clock] ? [dict get $views $corner tree $clock] : {} }]
    if { ![dict exists $tree min_clock_tree_path] || ![dict exists $tree max_clock_tree_path] } {
      fail "the $corner view gives no rising min_clock_tree_path and max_clock_tree_path for $clock"
    }
    set earliest [dict get $tree min_clock_tree_path]
    set latest [dict get $tree max_clock_tree_path]
    set mean [expr { ($earliest + $latest) / 2.0 }]
    dict set arrivals $clock $mean
    puts [format "TOP %s %-8s mean arrival %6.1f ps, registers from %6.1f to %6.1f ps" \
      [string toupper $corner] $clock $mean $earliest $latest]
  }
  dict set views $corner arrivals $arrivals
}

read_lef $platform(TECH_LEF)
read_lef $platform(SC_LEF)
read_lef $lef
read_verilog $netlist
link_design views_top

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster vcq]
if { $master == "NULL" } {
  fail "$lef holds no macro vcq"
}
set width [expr { [$master getWidth] / double($units) }]
set height [expr { [$master getHeight] / double($units) }]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The copies face each other across a channel, where their east pins
# meet.
set margin 10.0
set channel 20.0
set die_width [expr { 2 * $width + $channel + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform(PLATFORM_DIR)/openRoad/make_tracks.tcl

# place_macro moves each copy so that its pins lie on the top's tracks,
# and stops where a pin cannot.
set locations [list u_west [list $margin $margin] R0 \
                    u_east [list [expr { $margin + $width + $channel }] $margin] MY]
foreach {name location orientation} $locations {
  if { [catch { place_macro -macro_name $name -location $location -orientation $orientation } message] } {
    fail "$name cannot be placed $orientation with its pins on track ($message)"
  }
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set errors 0
set messages {}
proc error_line { message } {
  global errors messages
  puts "TOP $message"
  lappend messages $message
  incr errors
}

set west [$block findInst u_west]
set east [$block findInst u_east]
foreach {inst orientation} [list $west R0 $east MY] {
  if { [$inst getOrient] != $orientation } {
    error_line "[$inst getName] is placed [$inst getOrient], $orientation expected"
  }
  set box [$inst getBBox]
  puts [format "TOP %-7s %-3s at %9.3f %9.3f um" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($units) }] [expr { [$box yMin] / double($units) }]]
}
if { [[$west getBBox] xMax] >= [[$east getBBox] xMin] } {
  error_line "the copies overlap"
}

# Track positions of each layer across the die, in database units
proc tracks { block layer direction } {
  set grid [$block findTrackGrid $layer]
  if { $grid == "NULL" } {
    return {}
  }
  set positions [dict create]
  foreach position [expr { $direction == "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX] }] {
    dict set positions $position 1
  }
  return $positions
}

set track_sets [dict create]
set on_track 0
set off_track {}
set facing 0
foreach inst [list $west $east] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set name [[$iterm getMTerm] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set direction [$layer getDirection]
        set key [$layer getName]
        if { ![dict exists $track_sets $key] } {
          dict set track_sets $key [tracks $block $layer $direction]
        }
        set pin_box [$iterm getBBox]
        set centre [expr { $direction == "HORIZONTAL" ?
                           ([$pin_box yMin] + [$pin_box yMax]) / 2 :
                           ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
        if { [dict exists [dict get $track_sets $key] $centre] } {
          incr on_track
        } else {
          lappend off_track "[$inst getName]/$name ($key)"
        }
      }
    }

    # The east pins of both copies must face the channel.
    if { [string match iss_* $name] || [string match ack_* $name] } {
      set pin_box [$iterm getBBox]
      set edge [expr { $inst == $west ? [$box xMax] : [$box xMin] }]
      if { [$pin_box xMin] <= $edge && [$pin_box xMax] >= $edge } {
        incr facing
      } else {
        error_line "[$inst getName]/$name does not face the channel"
      }
    }
  }
}
puts "TOP $on_track pin shapes on track, [llength $off_track] off track, $facing east pins facing the channel"
if { [llength $off_track] > 0 } {
  error_line "pins off track, for example [lrange $off_track 0 4]"
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# The constraints are read again before each corner is timed, because
# the budgets move with the insertion delay of that corner and an SDC
# value holds in every scene. A mode for each corner would do the same,
# but the installed OpenSTA applies set_load in the current mode only.
proc read_constraints { corner } {
  global sdc views
  array unset ::views_arrival
  array set ::views_arrival [dict get $views $corner arrivals]
  if { [catch { read_sdc $sdc } message] } {
    fail "[file tail $sdc] at corner $corner: $message"
  }
}

read_constraints [lindex $corners 0]

# Pins that have an arc in any of the views
set timed_pins [dict create]
foreach corner $corners {
  set timed_pins [dict merge $timed_pins [dict get $views $corner timed]]
}

# Every pin of a copy that the views time must lie on a constrained
# path: an input with a check arc as an endpoint, an output with a
# clock arc as a startpoint.
set checked 0
set without_arcs {}
set untimed {}
foreach inst [list $west $east] {
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if { [llength [get_property $pin clocks]] > 0 } {
      continue
    }
    if { ![dict exists $timed_pins [get_property $pin lib_pin_name]] } {
      lappend without_arcs $name
      continue
    }
    incr checked
    if { $direction == "input" } {
      set paths [find_timing_paths -to $pin -path_delay max -unconstrained]
    } else {
      set paths [find_timing_paths -through $pin -path_delay max -unconstrained]
    }
    if { [llength $paths] == 0 || [[lindex $paths 0] is_unconstrained] } {
      lappend untimed $name
    }
  }
}
puts "TOP $checked timed pins constrained but [llength $untimed], [llength $without_arcs] pins without arcs in the views"
if { [llength $without_arcs] > 0 } {
  puts "TOP pins without arcs: [lrange [lsort $without_arcs] 0 9][expr { [llength $without_arcs] > 10 ? { ...} : {} }]"
}
if { [llength $untimed] > 0 } {
  error_line "[llength $untimed] pins with arcs lie on no constrained path, for example [lrange $untimed 0 4]"
}

# ------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------

set report $out/top_timing.txt
set handle [open $report w]
puts $handle "# Paths of the views test top, written by scripts/views/top.tcl"
puts $handle "# LEF     $lef"
puts $handle "# Liberty $libraries"
close $handle

# The worst paths must meet the specification's margins: no negative
# setup slack, and 5 ps of hold slack, which flat timing at the top
# needs.
set margins {max setup 0.0 min hold 5.0}

foreach corner $corners {
  set name [string toupper $corner]
  read_constraints $corner

  # Link through both views
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins u_west/iss_tag*] -to [get_pins u_east/ack_tag*] \
                 -path_delay $delay -scenes $corner]
    if { [llength $paths] == 0 || [[lindex $paths 0] is_unconstrained] } {
      error_line "$name no $delay path from u_west/iss_tag to u_east/ack_tag"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "TOP %s %-5s link u_west/iss_tag to u_east/ack_tag, slack %8.1f ps" \
      $name [expr { $delay == "max" ? "setup" : "hold" }] $slack]
    report_checks -through [get_pins u_west/iss_tag*] -to [get_pins u_east/ack_tag*] \
      -path_delay $delay -scenes $corner -format full_clock_expanded >> $report
  }

  # Worst path of every group
  foreach {delay check margin} $margins {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      if { ![$path is_unconstrained] && ($worst == "" || [get_property $path slack] < [get_property $worst slack]) } {
        set worst $path
      }
    }
    if { $worst == "" } {
      error_line "$name no constrained $check path"
      continue
    }
    set slack [get_property $worst slack]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    puts [format "TOP %s %-5s worst slack %8.1f ps from %s to %s" $name $check $slack $from $to]
    if { $slack < $margin } {
      error_line [format "%s %s slack %.1f ps below %.1f ps from %s to %s" $name $check $slack $margin $from $to]
    }
    report_checks -to [get_property $worst endpoint] -path_delay $delay -scenes $corner \
      -format full_clock_expanded >> $report
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 >> $report
  }
}

if { $errors > 0 } {
  set more [expr { $errors > 1 ? " (and [expr { $errors - 1 }] more)" : "" }]
  fail "[lindex $messages 0]$more, see above and $report"
}
puts "TOP PASS two copies on track, [llength $corners] corners timed from the views at the specification's budgets"
exit 0
