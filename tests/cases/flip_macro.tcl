# ==================================================================
# flip_macro.tcl    Placed database with one macro turned round
# ==================================================================

# vSID bank 1 is turned from MY to R0 where it stands, so its pins face
# the back of bank 0 instead of the channel.
read_db $::env(IN_DB)
set inst [[ord::get_db_block] findInst u_vsid_bank1.u_macro]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "flipped [$inst getName] to [$inst getOrient]"
write_db $::env(OUT_DB)
