# ==================================================================
# clock.tcl    Clock tree settings before tree synthesis
# ==================================================================

source $::env(FLOW_TCL)/setup.tcl

# Clock wires are estimated on M5 (19 ohm/um), where the tree's trunks
# run, instead of the platform's mean clock layer (51 ohm/um).
set_wire_rc -clock -layer M5

# Every macro clock pin is a sink of the core tree, one on each 256x32
# macro and rclk and wclk on each register file.
set macro_clock_pins {}
foreach wrapper [vcq::all_wrappers] {
  set inst [vcq::macro_of $wrapper]
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" } {
      lappend macro_clock_pins "[$inst getName]/$pin"
    }
  }
}
if { [llength $macro_clock_pins] != 24 } {
  utl::error FLW 921 "Found [llength $macro_clock_pins] macro clock pins, expected 24"
}
