# ==================================================================
# clock.tcl    Clock tree settings before tree synthesis
# ==================================================================

source $::env(FLOW_TCL)/setup.tcl

# Clock wires are estimated on M5 (19 ohm/um), where the tree's trunks
# run, instead of the platform's mean clock layer (51 ohm/um).
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# The tree builder would put the 24 macro clock pins (25 fF each) on a
# macro tree of their own that arrives early. They are taken off the
# clock net here and hung on the register tree by clock_macros.tcl
# once it is built.
set ::vcq::macro_clock_pins {}
foreach wrapper [vcq::all_wrappers] {
  set inst [vcq::macro_of $wrapper]
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 922 "Macro clock pin [$inst getName]/$pin is not connected"
    }
    lappend ::vcq::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
if { [llength $::vcq::macro_clock_pins] != 24 } {
  utl::error FLW 921 "Found [llength $::vcq::macro_clock_pins] macro clock pins, expected 24"
}
puts "clock  [llength $::vcq::macro_clock_pins] macro clock pins taken off the tree"
