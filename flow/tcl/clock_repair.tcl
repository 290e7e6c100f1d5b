# ==================================================================
# clock_repair.tcl    Leaves, gated subtrees, macro leaves and repair after the tree
# ==================================================================

source $::env(FLOW_TCL)/clock_leaves.tcl
source $::env(FLOW_TCL)/clock_gates.tcl
source $::env(FLOW_TCL)/clock_macros.tcl
leaves::split_heavy $::env(REPORTS_DIR)/4_clock_leaves.rpt

# Port budgets count from the mean clock arrival, which the SDC finds
# only with the tree built, so the SDC is read again before repair.
# SDC_FILE is unset in this stage, hence the flow's own variable.
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup and hold at both corners. The macros' own Liberty asks 50 ps
# of hold at every input, so HOLD_SLACK_MARGIN is the margin above it.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

source $::env(FLOW_TCL)/timing.tcl
vcq::timing_summary cts $::env(REPORTS_DIR)/4_cts_timing.rpt
