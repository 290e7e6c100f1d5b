# ==================================================================
# pins.tcl    Pin sides of the vcq block
# ==================================================================

source $::env(FLOW_TCL)/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [vcq::um [$die xMin]]
set die_ux [vcq::um [$die xMax]]
set die_ly [vcq::um [$die yMin]]

# ------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------

# place_pins then spreads each group along its side, near the cells
# that global placement put next to it.
set region_of { west left:* east right:* north top:* south bottom:* }
dict for {side patterns} $vcq::pin_sides {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports $pattern]
  }
  set_io_pin_constraint -pin_names $ports -region [dict get $region_of $side]
}

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------

# The core clock enters at the centre of the south edge, where the
# tree's root sits between the two macro rows' centres.
set pitch 0.048
set offset 0.012
set centre [expr { ($die_lx + $die_ux) / 2 }]
set x [expr { $offset + round(($centre - $offset) / $pitch) * $pitch }]
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $x $die_ly] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# ------------------------------------------------------------------
# Macro spans
# ------------------------------------------------------------------

# No pin goes above or below a macro, so every pin faces a channel
# or the south centre gap.
set exclude {}
foreach wrapper [vcq::all_wrappers] {
  set box [[vcq::macro_of $wrapper] getBBox]
  set side [expr { [$box yMin] > ([$die yMax] + [$die yMin]) / 2 ? "top" : "bottom" }]
  lappend exclude -exclude [format "%s:%.3f-%.3f" $side [vcq::um [$box xMin]] [vcq::um [$box xMax]]]
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclude]
