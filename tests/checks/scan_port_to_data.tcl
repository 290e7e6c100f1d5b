# ==================================================================
# scan_port_to_data.tcl    Bad input: scan_in also feeds a data pin
# ==================================================================

# Deliberate test bug: one flop's D is moved onto the scan_in[3] net,
# which the scan port check must refuse.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm D]
    $pin disconnect
    $pin connect $net
    break
  }
}
write_db $::env(CHECK_BAD_DB)
