# ==================================================================
# eco.tcl    Incremental timing repair round on a routed database
# ==================================================================

# Run in the flow's environment with ECO_DB (routed database), ECO_SPEF
# (one SPEF per corner, as "corner file" pairs) and ECO_OUT. The frozen
# database is never written over.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move.
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
