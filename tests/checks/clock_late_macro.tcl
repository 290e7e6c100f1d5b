# ==================================================================
# clock_late_macro.tcl    Bad clock case with one macro pin clocked late
# ==================================================================

# Eight buffers are put in front of the clock pin of vSID bank 2, so
# that its arrival leaves the skew window.

set stages 8
set target u_vsid_bank2.u_macro
set buffer BUFx2_ASAP7_75t_L

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set macro [$block findInst $target]
if { $macro == "NULL" } {
  puts "clock_late_macro: no instance $target"
  exit 1
}
set pin [$macro findITerm clk]
set net [$pin getNet]
set master [$db findMaster $buffer]
lassign [$pin getAvgXY] found x y
if { !$found } {
  set box [$macro getBBox]
  set x [$box xMin]
  set y [$box yMin]
}

# Buffer chain
$pin disconnect
for { set stage 0 } { $stage < $stages } { incr stage } {
  set inst [odb::dbInst_create $block $master "clock_late_$stage"]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_late_net_$stage"]
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
$pin connect $net

write_db $::env(CHECK_BAD_DB)
puts "clock_late_macro: $stages buffers before $target/clk in $::env(CHECK_BAD_DB)"
exit 0
