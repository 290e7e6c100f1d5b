# ==================================================================
# revision.tcl    Tie cells of the REVISION register kept as they are
# ==================================================================
#
# Sourced at the start of the floorplan, ahead of the tie repair, which
# would otherwise give each load a tie of its own, and of the dead-logic
# and buffer passes. With dont_touch each bit keeps the one tie cell of
# rtl/vcq_revision.sv and the net to its load, so the layout can give
# each tie a spare of the other level beside it (spares.tcl).

source $::env(FLOW_TCL)/setup.tcl

set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match $vcq::revision_ties [$inst getName]] &&
       [string match TIE* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if { $revision_ties != $vcq::revision_bits } {
  utl::error FLW 939 "Found $revision_ties revision tie cells, not $vcq::revision_bits"
}
puts "revision  $revision_ties tie cells kept"
