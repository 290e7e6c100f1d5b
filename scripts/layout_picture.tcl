# ==================================================================
# layout_picture.tcl    Rectangles of a placed block for its picture
# ==================================================================

# Writes one line per macro, cell and signal pin: kind and box in dbu.
# Cells are named by the unit of their name; logic that flattening
# left without a unit name is "top".
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_RECTS) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] != "CORE" } {
    continue
  } elseif { [string first . [$inst getName]] < 0 } {
    set kind top
  } else {
    set kind [lindex [split [$inst getName] .] 0]
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
