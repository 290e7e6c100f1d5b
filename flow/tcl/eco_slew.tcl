# ==================================================================
# eco_slew.tcl    Data slew repaired by sizing on extracted wires
# ==================================================================

# Sourced by eco.tcl before the timing repair, while every net still
# carries its extracted parasitics. The repair after global route
# splits nets of more than 32 loads with small buffers (BUFx2, BUFx3),
# and on extracted wires some of them broke the 320 ps slew limit at
# SS (run r19: 127 pins, worst 345 ps, all behind such buffers). The
# routed database takes no new buffers (RSZ-0074), so each driver of a
# pin over the bar is upsized one step at a time, in its own threshold
# voltage, until no pin is over or the driver has no larger size.

namespace eval eco_slew {
  # Bar in ps: the Liberty limit with a tenth in hand for the change
  # from these wires to the final extraction
  variable bar [expr { 320.0 * 0.9 }]
  variable rounds 4
  # Size ladders by cell family; sizes that the flow does not use
  # (the xp and x1p cells) are left out.
  variable ladders {
    BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
    INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
  }
}

proc eco_slew::larger { master } {
  variable ladders
  set name [$master getName]
  if { ![regexp {^([A-Za-z0-9]+?)(x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $name -> family size flavour] } {
    return NULL
  }
  if { [dict exists $ladders $family] } {
    set ladder [dict get $ladders $family]
  } else {
    set ladder {x1 x2 x3}
  }
  set index [lsearch -exact $ladder $size]
  if { $index < 0 } {
    return NULL
  }
  foreach next [lrange $ladder [expr { $index + 1 }] end] {
    set candidate [[ord::get_db] findMaster ${family}${next}${flavour}]
    if { $candidate != "NULL" } {
      return $candidate
    }
  }
  return NULL
}

# Drivers of the data pins whose slew is over the bar, at any corner
proc eco_slew::over_bar { } {
  variable bar
  set drivers [dict create]
  set count 0
  set worst 0.0
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if { $value != "" && [string is double $value] && $value < 1e20 } {
        set slew [expr { max($slew, $value) }]
      }
    }
    if { $slew <= $bar } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] == "CLOCK" } {
      continue
    }
    set driver [vcq::driver_of [$iterm getNet]]
    if { $driver == "NULL" } {
      continue
    }
    incr count
    set worst [expr { max($worst, $slew) }]
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  return [list $count $worst $drivers]
}

set eco_slew::resized 0
for { set round 1 } { $round <= $eco_slew::rounds } { incr round } {
  lassign [eco_slew::over_bar] count worst drivers
  puts [format "eco  slew round %d: %d pins over %.0f ps, worst %.1f ps, %d drivers" \
    $round $count $eco_slew::bar $worst [dict size $drivers]]
  if { $count == 0 } {
    break
  }
  set changed 0
  dict for { name inst } $drivers {
    set master [eco_slew::larger [$inst getMaster]]
    if { $master != "NULL" } {
      $inst swapMaster $master
      incr changed
    }
  }
  incr eco_slew::resized $changed
  if { $changed == 0 } {
    puts "eco  slew: no driver over the bar has a larger size"
    break
  }
}
puts "eco  slew: $eco_slew::resized drivers upsized"
