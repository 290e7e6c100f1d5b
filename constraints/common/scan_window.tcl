# ==================================================================
# scan_window.tcl    Scan pins at the shift rate beside a fast clock
# ==================================================================

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# ------------------------------------------------------------------
# Shift window
# ------------------------------------------------------------------
# Outside the shift mode scan_en is held low, scan_in reaches only SI
# pins of scan flops, which then ignore SI, and scan_out is read only by
# the tester while it shifts at 10 ns, eight core cycles. The check
# scripts/checks/scan_ports.tcl proves the first three on the layout.
set_multicycle_path 8 -setup -start -from $scan_inputs
# Hold stays at the launch edge of the same window
set_multicycle_path 7 -hold  -start -from $scan_inputs
# Scan outputs are strobed at the shift period, eight core cycles
set_multicycle_path 8 -setup -end   -to   $scan_outputs
# Hold stays at the launch edge of the same window
set_multicycle_path 7 -hold  -end   -to   $scan_outputs
