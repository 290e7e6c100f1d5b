# ==================================================================
# scan.tcl    Swap of every plain flop for its scan twin
# ==================================================================

source $::env(FLOW_TCL)/setup.tcl

# The flow's scan_replace fails on ASAP7, so each flop is rebuilt here
# under its own name. SE goes to scan_en, and SI is tied low until
# stitch.tcl builds the chains after global placement. The reset
# synchronizers (DFFASRHQN) have no twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $vcq::scan_enable] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block $vcq::scan_enable]
  [$block findBTerm $vcq::scan_enable] connect $scan_enable
}

# Tie for the open scan inputs
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $vcq::scan_swap [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set count 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $vcq::scan_swap [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  $scan setDoNotTouch $dont_touch
  incr count
}

puts "scan  $count flops swapped to their scan twins"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Rebuilding an instance empties every timing exception that names it,
# and the timer would then write those exceptions without objects. The
# stage therefore hands on the synthesis SDC, whose object names are the
# same, instead of the timer's copy.
rename orfs_write_sdc orfs_write_sdc_from_timer
proc orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
}
