# ==================================================================
# outline.tcl    Die and core derived from the scan-swapped area
# ==================================================================

source $::env(FLOW_TCL)/setup.tcl

# ------------------------------------------------------------------
# Area of the netlist that enters placement
# ------------------------------------------------------------------

# Each flop is counted as its scan twin, because scan.tcl swaps it
# right after the floorplan and the outline must hold the larger cell.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $vcq::scan_swap $name] } {
    set master [$db findMaster [dict get $vcq::scan_swap $name]]
    incr flops
  }
  set area [expr { [vcq::um [$master getWidth]] * [vcq::um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [vcq::um [$site getHeight]]
set site_width [vcq::um [$site getWidth]]
set ratio $::env(CORE_ASPECT_WIDTH)
set target $::env(CORE_UTIL_TARGET)
set margin $::env(CORE_MARGIN_UM)

# Height in whole rows, width in whole sites, nearest to the ratio.
set core_area [expr { ($cell_area + $macro_area) / $target }]
set height [expr { round(sqrt($core_area / $ratio) / $row_height) * $row_height }]
set width [expr { round($core_area / $height / $site_width) * $site_width }]
set utilization [expr { ($cell_area + $macro_area) / ($width * $height) }]

set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]

# The outline was frozen with the RTL (release 1.1). A later netlist
# keeps it, and the figures above are reported for comparison.
set derived [format "%.3f x %.3f" $die_width $die_height]
if { [llength $vcq::frozen_die] == 2 } {
  lassign $vcq::frozen_die die_width die_height
  set width [expr { $die_width - 2 * $margin }]
  set height [expr { $die_height - 2 * $margin }]
}
set utilization [expr { ($cell_area + $macro_area) / ($width * $height) }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "outline  flops swapped      %8d" $flops]
  puts $channel [format "outline  cell area        %10.1f um2" $cell_area]
  puts $channel [format "outline  macro area       %10.1f um2" $macro_area]
  puts $channel [format "outline  core             %8.3f x %.3f um" $width $height]
  puts $channel [format "outline  core ratio       %10.3f" [expr { $width / $height }]]
  puts $channel [format "outline  die              %8.3f x %.3f um" $die_width $die_height]
  puts $channel [format "outline  utilization      %10.2f %%" [expr { 100 * $utilization }]]
  puts $channel "outline  derived die      $derived um, frozen die [join $vcq::frozen_die { x }] um"
}
close $report

# The REVISION register's tie cells keep their nets (revision.tcl)
source $::env(FLOW_TCL)/revision.tcl
