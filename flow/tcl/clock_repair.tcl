# ==================================================================
# clock_repair.tcl    Timing repair once the clock tree is built
# ==================================================================

source $::env(FLOW_TCL)/setup.tcl

# Port budgets count from the mean clock arrival, which the SDC finds
# only with the tree built, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# Insertion delay at every macro clock pin against the flops' mean, at
# the slow corner.
set report [open $::env(REPORTS_DIR)/4_macro_clock.rpt w]
set flop_total 0.0
set flop_count 0
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival != "" && [string is double $arrival] } {
    set flop_total [expr { $flop_total + $arrival }]
    incr flop_count
  }
}
set mean [expr { $flop_count > 0 ? $flop_total / $flop_count : 0 }]
puts $report [format "flops  %d clock pins, mean arrival %.1f ps" $flop_count $mean]
foreach wrapper [vcq::all_wrappers] {
  set inst [vcq::macro_of $wrapper]
  foreach name {clk rclk wclk} {
    if { [$inst findITerm $name] == "NULL" } {
      continue
    }
    set pin [get_pins "[$inst getName]/$name"]
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-22s %-5s %8.1f ps  %+7.1f ps" $wrapper $name $arrival [expr { $arrival - $mean }]]
  }
}
close $report
