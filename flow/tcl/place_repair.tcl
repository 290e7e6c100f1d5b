# ==================================================================
# place_repair.tcl    Setup repair after detailed placement
# ==================================================================

# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

source $::env(FLOW_TCL)/place_report.tcl
