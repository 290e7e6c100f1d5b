# ==================================================================
# floorplan.tcl    Macro rows against the north and south edges
# ==================================================================

source $::env(FLOW_TCL)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [vcq::um [$core xMin]]
set core_ly [vcq::um [$core yMin]]
set core_ux [vcq::um [$core xMax]]
set core_uy [vcq::um [$core yMax]]
set core_width [expr { $core_ux - $core_lx }]

# Macro pins sit on M4, so a macro's origin goes on the M4 track pitch
# to put every pin on a track.
set pin_pitch 0.048
set site_width 0.054

set halo_pin $::env(MACRO_HALO_PIN)
set halo_end $::env(MACRO_HALO_END)

# ------------------------------------------------------------------
# Channel widths
# ------------------------------------------------------------------

# Every pair is two macro widths. The north row has a channel west of
# its first pair, between pairs and east of its last, all equal. The
# south row uses the same channel and leaves the rest as its centre gap.
proc pair_width { pair } {
  set width 0.0
  foreach wrapper $pair {
    set width [expr { $width + [vcq::um [[[vcq::macro_of $wrapper] getMaster] getWidth]] }]
  }
  return $width
}

set north_width 0.0
foreach pair $vcq::north_pairs {
  set north_width [expr { $north_width + [pair_width $pair] }]
}
set north_count [llength $vcq::north_pairs]
set channel [expr { floor(($core_width - $north_width) / ($north_count + 1) / $site_width) * $site_width }]

set south_width 0.0
set south_count 0
foreach pair $vcq::south_pairs {
  if { $pair != {} } {
    set south_width [expr { $south_width + [pair_width $pair] }]
    incr south_count
  }
}
set gap [expr { $core_width - $south_width - $south_count * $channel }]

puts [format "floorplan  channel %.2f um, south centre gap %.2f um" $channel $gap]
if { $channel < $vcq::min_channel } {
  utl::error FLW 902 [format "Channel %.2f um is below %.2f um" $channel $vcq::min_channel]
}
if { $gap < $channel } {
  utl::error FLW 903 [format "South centre gap %.2f um is narrower than a channel" $gap]
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# A pair is R0 then MY, backs abutting, so the first macro's pins face
# west and the second's face east.
proc place_pair { pair x edge core_ly core_uy pin_pitch } {
  foreach wrapper $pair orient {R0 MY} {
    set inst [vcq::macro_of $wrapper]
    set master [$inst getMaster]
    set width [vcq::um [$master getWidth]]
    set height [vcq::um [$master getHeight]]
    if { $edge == "north" } {
      set y [expr { floor(($core_uy - $height) / $pin_pitch) * $pin_pitch }]
    } else {
      set y [expr { ceil($core_ly / $pin_pitch) * $pin_pitch }]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan  %-18s %-18s %s %8.3f %8.3f" $wrapper [$master getName] $orient $x $y]
    set x [expr { $x + $width }]
  }
  return $x
}

set x [expr { $core_lx + $channel }]
foreach pair $vcq::north_pairs {
  set x [place_pair $pair $x north $core_ly $core_uy $pin_pitch]
  set x [expr { $x + $channel }]
}

set x [expr { $core_lx + $channel }]
foreach pair $vcq::south_pairs {
  if { $pair == {} } {
    set x [expr { $x + $gap - $channel }]
    continue
  }
  set x [place_pair $pair $x south $core_ly $core_uy $pin_pitch]
  set x [expr { $x + $channel }]
}

# ------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------

# The halo is the same on both sides, because odb keeps it as a box.
# The pin side keeps room for pin access, the back halo lies over the
# partner macro, and the ends reach the core edge or the row boundary,
# so no sliver of rows is left around a macro.
set pin [vcq::dbu $halo_pin]
set end [vcq::dbu $halo_end]
foreach wrapper [vcq::all_wrappers] {
  odb::dbBox_create [vcq::macro_of $wrapper] $pin $end $pin $end
}
