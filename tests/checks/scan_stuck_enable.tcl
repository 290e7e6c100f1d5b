# ==================================================================
# scan_stuck_enable.tcl    Bad scan case with one flop out of shift
# ==================================================================

# The last flop of chain 9 gets its SE pin tied low, so the chain
# still traces but no longer shifts.

set chain 9

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Last flop of the chain, back from its scan output through buffers
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set flop NULL
for { set step 0 } { $step < 16 && $net != "NULL" } { incr step } {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    break
  }
  set inst [$driver getInst]
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set flop $inst
    break
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
    }
  }
}
if { $flop == "NULL" } {
  puts "scan_stuck_enable: no scan flop drives scan_out\[$chain\]"
  exit 1
}

# Tie the enable low
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_stuck_tie]
set tie_net [odb::dbNet_create $block scan_stuck_low]
[$tie findITerm L] connect $tie_net
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $tie_net
set box [$flop getBBox]
$tie setLocation [$box xMin] [$box yMin]
$tie setPlacementStatus PLACED

write_db $::env(CHECK_BAD_DB)
puts "scan_stuck_enable: SE of [$flop getName] on chain $chain tied low in $::env(CHECK_BAD_DB)"
exit 0
