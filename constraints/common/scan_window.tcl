# ==================================================================
# scan_window.tcl    Scan pins at the shift rate beside a fast clock
# ==================================================================

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# ------------------------------------------------------------------
# Shift window
# ------------------------------------------------------------------
# Scan data moves only at the 10 ns shift period, which is eight core
# cycles, so the scan pins get that window while core_clk runs at 1.25 ns
set_multicycle_path 8 -setup -start -from $scan_inputs
# Hold stays at the launch edge of the same window
set_multicycle_path 7 -hold  -start -from $scan_inputs
# Scan outputs are strobed at the shift period, eight core cycles
set_multicycle_path 8 -setup -end   -to   $scan_outputs
# Hold stays at the launch edge of the same window
set_multicycle_path 7 -hold  -end   -to   $scan_outputs
