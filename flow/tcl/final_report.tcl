# ==================================================================
# final_report.tcl    Slack of the final database from its SPEF
# ==================================================================

# The stock report reads the extracted SPEF once, which leaves the fast
# corner on the slow corner's annotation. It is read here for each
# corner before the summary.
source $::env(FLOW_TCL)/timing.tcl
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
vcq::timing_summary final $::env(REPORTS_DIR)/6_final_timing.rpt
