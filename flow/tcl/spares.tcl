# ==================================================================
# spares.tcl    Spare cells and the revision's tie pairs
# ==================================================================
#
# Runs at the end of global placement in a layout with spare cells
# (SPARE_CELLS = 1), after the scan chains have been stitched, so that
# no spare joins a chain. It
#   - gives each bit of the REVISION register one tie cell, driving all
#     of the bit's loads, and a spare tie of the other level beside it,
#     so that a new revision moves one net from one tie to the other on
#     the metal layers alone;
#   - places spare clusters on the lattice of setup.tcl: gates with
#     their inputs on the cluster's tie cell and their outputs open, and
#     scan flops on the core clock with D, SI and SE on the tie;
#   - legalizes, and fixes the spares and the revision ties in place so
#     that later placement moves neither, and no repair touches a gate.
# Spare flops stay free of dont_touch, since the tree builder refuses a
# sink that has it; they are sinks of the core clock's tree.

source $::env(FLOW_TCL)/setup.tcl

# Supply pins of the cells that placement added
source $::env(FLOW_TCL)/supply.tcl

if { ![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS) != 1 } {
  puts "spares  none in this layout (SPARE_CELLS is not 1)"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]

proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 931 "Spare cell master $name is missing"
  }
  return $master
}

proc new_inst { name master_name } {
  set block [ord::get_db_block]
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 932 "Instance $name exists already"
  }
  return [odb::dbInst_create $block [master_of $master_name] $name]
}

proc new_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 933 "[$inst getName] has no output"
}

proc place_at { inst x y } {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Revision tie pairs
# ------------------------------------------------------------------

# Synthesis gives each bit one tie cell (rtl/vcq_revision.sv), which the
# floorplan kept with its net (revision.tcl).
set tie_of_bit [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match $vcq::revision_ties $name] ||
       ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![regexp {g_bit\\?\[([0-9]+)\\?\]} $name -> bit] } {
    utl::error FLW 934 "Revision tie $name has no bit index"
  }
  if { [dict exists $tie_of_bit $bit] } {
    utl::error FLW 935 "Revision bit $bit has more than one tie cell"
  }
  dict set tie_of_bit $bit $inst
}
if { [dict size $tie_of_bit] != $vcq::revision_bits } {
  utl::error FLW 935 "Found revision ties for [dict size $tie_of_bit] bits, not $vcq::revision_bits"
}

set revision 0
set revision_pairs {}
set pairs_x 0
set pairs_y 0
for { set bit 0 } { $bit < $vcq::revision_bits } { incr bit } {
  set keep [dict get $tie_of_bit $bit]
  set level [expr { [string match TIEHI* [[$keep getMaster] getName]] ? 1 : 0 }]
  set revision [expr { $revision | ($level << $bit) }]
  set net [[output_iterm $keep] getNet]
  if { $net == "NULL" } {
    utl::error FLW 936 "Revision bit $bit drives nothing"
  }
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] != $keep } {
      lappend loads $iterm
      set box [[$iterm getInst] getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 936 "Revision bit $bit drives nothing"
  }

  # The spare tie of the other level, beside the one in use
  set other [expr { $level ? $vcq::tie_low : $vcq::tie_high }]
  set spare [new_inst "spare_revision_tie_$bit" $other]
  incr pairs_x [expr { $x / [llength $loads] }]
  incr pairs_y [expr { $y / [llength $loads] }]
  $keep setDoNotTouch 1
  $spare setDoNotTouch 1
  lappend revision_pairs [list $bit $keep $spare]
  puts $report [format "revision bit %2d  level %d  loads %d  tie %s  spare %s" \
    $bit $level [llength $loads] [$keep getName] [$spare getName]]
}
puts $report [format "revision value 0x%04x" $revision]

# ------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}

proc near_macro { x y macros } {
  set clearance [vcq::dbu $vcq::spare_clearance]
  foreach box $macros {
    if { $x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
         $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance } {
      return 1
    }
  }
  return 0
}

set clock_net [[$block findBTerm $vcq::scan_domain] getNet]
if { $clock_net == "NULL" } {
  utl::error FLW 937 "The core clock port has no net"
}

lassign $vcq::spare_origin x0 y0
lassign $vcq::spare_pitch pitch_x pitch_y
set edge [vcq::dbu $vcq::spare_edge]
set cluster 0
set cells 0
set flops 0
for { set row 0 } { 1 } { incr row } {
  set y [vcq::dbu [expr { $y0 + $row * $pitch_y }]]
  if { $y > [$core yMax] - $edge } {
    break
  }
  for { set column 0 } { 1 } { incr column } {
    set x [vcq::dbu [expr { $x0 + $column * $pitch_x }]]
    if { $x > [$core xMax] - $edge } {
      break
    }
    if { $x < [$core xMin] + $edge || $y < [$core yMin] + $edge || [near_macro $x $y $macros] } {
      continue
    }
    set prefix [format "spare_c%02d" $cluster]
    set tie [new_inst ${prefix}_tie $vcq::spare_tie]
    set tie_net [new_net ${prefix}_lo]
    [output_iterm $tie] connect $tie_net
    set members [list $tie]
    foreach {role master} $vcq::spare_mix {
      set inst [new_inst ${prefix}_$role $master]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "CLK" } {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if { [string match SDF* $master] } {
        incr flops
      } else {
        $inst setDoNotTouch 1
      }
      lappend members $inst
      incr cells
    }
    $tie setDoNotTouch 1

    # In one line, centred on the lattice point
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr { $x - $width / 2 }]
    foreach inst $members {
      place_at $inst $left $y
      incr left [[$inst getMaster] getWidth]
    }
    puts $report [format "cluster %s  at %.2f %.2f um  %d cells" $prefix [vcq::um $x] [vcq::um $y] [llength $members]]
    incr cluster
  }
}

# ------------------------------------------------------------------
# Legal and fixed
# ------------------------------------------------------------------

source $::env(FLOW_TCL)/supply.tcl
detailed_placement

# The revision pairs stand in a column of rows, one pair a row, at the
# mean place of their loads in the read multiplexer. Each tie in use
# has its spare of the other level on the site to its right, so no two
# pairs can overlap, and the placer moves whatever stood there.
set centre_x [expr { $pairs_x / $vcq::revision_bits }]
set centre_y [expr { $pairs_y / $vcq::revision_bits }]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] <= $centre_x && $centre_x + [vcq::dbu 2.0] < [$box xMax] } {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
if { [llength $rows] < $vcq::revision_bits } {
  utl::error FLW 940 "Only [llength $rows] rows pass the revision ties' place"
}
set first 0
foreach entry $rows {
  if { [lindex $entry 0] > $centre_y } {
    break
  }
  incr first
}
set first [expr { min(max(0, $first - $vcq::revision_bits / 2), [llength $rows] - $vcq::revision_bits) }]
foreach pair $revision_pairs {
  lassign $pair bit keep spare
  set row [lindex $rows [expr { $first + $bit }] 1]
  set site [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set x [expr { $row_x + (($centre_x - $row_x) / $site) * $site }]
  set y [lindex [$row getOrigin] 1]
  foreach inst [list $keep $spare] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    incr x [[$inst getMaster] getWidth]
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] ||
       [string match $vcq::revision_ties [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement

# Each revision pair must still stand side by side: same row, abutting
set apart 0
foreach pair $revision_pairs {
  lassign $pair bit keep spare
  set a [$keep getBBox]
  set b [$spare getBBox]
  if { [$a yMin] != [$b yMin] || ([$a xMax] != [$b xMin] && [$b xMax] != [$a xMin]) } {
    puts $report "revision bit $bit: tie and spare tie do not abut after legalization"
    incr apart
  }
}
if { $apart > 0 } {
  utl::error FLW 938 "$apart revision tie pairs do not abut"
}

set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$inst isEndCap] && [$master getType] != "CORE_WELLTAP" &&
       ![string match spare_* [$inst getName]] } {
    incr logic
  }
}
set line [format "spares  %d clusters, %d spare cells (%d flops) and %d ties; %.2f%% of %d other cells; revision 0x%04x in %d tie pairs" \
  $cluster $cells $flops $cluster [expr { 100.0 * $cells / $logic }] $logic $revision [llength $revision_pairs]]
puts $report $line
puts $line
close $report
