# ==================================================================
# supply.tcl    Supply pins of cells added by placement
# ==================================================================

# Buffers and lockup latches added after the power grid have no supply
# connection until the global connection rules are applied again.
# global_connect skips cells marked dont_touch (the revision ties and
# the spare gates), so their mark is lifted while it runs.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
