# ==================================================================
# route_report.tcl    Slack after global routing and repair
# ==================================================================

# Wires are estimated from the global routes here. Detailed routing
# waits for a global route without overflow and with timing close to
# met at both corners.
source $::env(FLOW_TCL)/timing.tcl
estimate_parasitics -global_routing
vcq::timing_summary grt $::env(REPORTS_DIR)/5_1_grt_timing.rpt
