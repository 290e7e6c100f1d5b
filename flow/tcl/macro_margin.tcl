# ==================================================================
# macro_margin.tcl    Setup margin at the macro clock pins
# ==================================================================

# Every functional path into an SRAM keeps 60 ps of setup slack, since
# the macro models are estimates. A clock uncertainty on the macro
# clock pins replaces the clock's own there, so it is the 37 ps of the
# SDC plus the 60 ps, with the SDC's 8 ps of hold kept.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach name {clk rclk wclk} {
      if { [$inst findITerm $name] != "NULL" } {
        lappend macro_clock_pins [get_pins "[$inst getName]/$name"]
      }
    }
  }
}
set_clock_uncertainty -setup 97 $macro_clock_pins
set_clock_uncertainty -hold 8 $macro_clock_pins
