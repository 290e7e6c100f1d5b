# ==================================================================
# stitch.tcl    Scan chains stitched by location
# ==================================================================

source $::env(FLOW_TCL)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------
# Scan flops and their domains
# ------------------------------------------------------------------

set flops {}
set domain_of [dict create]
set first_stage [dict create]
set domain_count [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set domain [vcq::clock_port [[$inst findITerm CLK] getNet]]
  if { $domain == "" } {
    utl::error FLW 911 "No clock port found for scan flop [$inst getName]"
  }
  lappend flops $inst
  dict set domain_of $inst $domain
  dict incr domain_count $domain
  dict set first_stage $inst [vcq::is_first_stage $inst]
}
puts "stitch  scan flops by clock: $domain_count"

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# Chains are vertical strips from west to east, each running north on
# its west half and back south on its east half, so both ends lie at
# the south edge with the scan pins. The scan ports are timed on the
# core clock, so a chain starts and ends on core flops: flops of other
# domains follow the first flop, between two lockup latches.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set located {}
foreach inst $flops {
  lappend located [list $inst {*}[centre $inst]]
}

# A hop between two registers of different clock nets (a clock gate's
# output, or the root) joins two subtrees whose arrivals the tree does
# not balance against each other, and the fast corner's hold on such a
# hop has no cell to spend (run r26: 5.3 ps). Inside each half strip,
# the next register is therefore taken, among the next ones in order
# that lie within a short distance, from the clock net of the last one
# where one is there; otherwise the order stays that of location.
variable hop_window 32
variable hop_reach  [vcq::dbu 10.0]

proc clock_net_of { inst } {
  return [[$inst findITerm CLK] getNet]
}

proc gate_order { entries } {
  set order {}
  set left $entries
  while { [llength $left] > 0 } {
    set pick 0
    if { [llength $order] > 0 } {
      set last [lindex $order end]
      set net [clock_net_of [lindex $last 0]]
      if { [clock_net_of [lindex $left 0 0]] != $net } {
        set limit [expr { min([llength $left], $::hop_window) }]
        for { set index 1 } { $index < $limit } { incr index } {
          set entry [lindex $left $index]
          if { abs([lindex $entry 2] - [lindex $last 2]) > $::hop_reach } {
            break
          }
          if { [clock_net_of [lindex $entry 0]] == $net } {
            set pick $index
            break
          }
        }
      }
    }
    lappend order [lindex $left $pick]
    set left [lreplace $left $pick $pick]
  }
  return $order
}

proc crossing_hops { entries } {
  set hops 0
  for { set index 1 } { $index < [llength $entries] } { incr index } {
    if { [clock_net_of [lindex $entries $index 0]] != [clock_net_of [lindex $entries [expr { $index - 1 }] 0]] } {
      incr hops
    }
  }
  return $hops
}
set hops_by_location 0
set hops_by_gate 0
set located [lsort -integer -index 1 $located]

set total [llength $located]
set chains $vcq::scan_chains
set base [expr { $total / $chains }]
set extra [expr { $total % $chains }]
set start 0
set chain_members {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set size [expr { $base + ($chain < $extra ? 1 : 0) }]
  set strip [lrange $located $start [expr { $start + $size - 1 }]]
  incr start $size

  set half [expr { $size / 2 }]
  set by_location [concat \
    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr { $half - 1 }]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
  set order [concat \
    [gate_order [lsort -integer -increasing -index 2 [lrange $strip 0 [expr { $half - 1 }]]]] \
    [gate_order [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]]
  incr hops_by_location [crossing_hops $by_location]
  incr hops_by_gate [crossing_hops $order]

  set members {}
  set others {}
  foreach entry $order {
    set inst [lindex $entry 0]
    if { [dict get $domain_of $inst] == $vcq::scan_domain } {
      lappend members $inst
    } else {
      lappend others $inst
    }
  }
  set members [concat [lrange $members 0 0] $others [lrange $members 1 end]]

  # Keep the last flop off a synchronizer's first stage.
  set last [lindex $members end]
  if { [dict get $first_stage $last] } {
    for { set index [expr { [llength $members] - 2 }] } { $index >= 0 } { incr index -1 } {
      set candidate [lindex $members $index]
      if { ![dict get $first_stage $candidate] &&
           [dict get $domain_of $candidate] == [dict get $domain_of $last] } {
        set members [concat [lreplace $members $index $index] [list $candidate]]
        break
      }
    }
  }
  lappend chain_members $members
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc connect_input { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

set lockup_master [$db findMaster $vcq::scan_lockup]
set lockups 0
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set members [lindex $chain_members $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 912 "Scan ports of chain $chain are missing"
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set previous ""
  puts $report "chain $chain length [llength $members]"
  foreach inst $members {
    set domain [dict get $domain_of $inst]
    if { $previous != "" && [dict get $domain_of $previous] != $domain } {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      connect_input [$lockup findITerm D] $net
      connect_input [$lockup findITerm CLK] [[$previous findITerm CLK] getNet]
      $lockup setLocation {*}[lrange [centre $previous] 0 1]
      $lockup setPlacementStatus PLACED
      set net [output_net $block $lockup Q]
      puts $report "  lockup [$lockup getName] [dict get $domain_of $previous] -> $domain"
      incr lockups
    }
    connect_input [$inst findITerm SI] $net
    set net [output_net $block $inst QN]
    puts $report "  $domain [$inst getName]"
    set previous $inst
  }

  $scan_out disconnect
  $scan_out connect $net
}
close $report

# ------------------------------------------------------------------
# Clean-up
# ------------------------------------------------------------------

# The tie that held the scan inputs, and the ties that drove the scan
# outputs in the RTL, now drive nothing.
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    }
  }
  if { $loads == 0 } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

puts [format "stitch  %d flops in %d chains of %d to %d, %d lockup latches" \
  $total $chains $base [expr { $base + ($extra > 0) }] $lockups]
puts [format "stitch  hops between clock nets: %d in location order, %d in gate order" \
  $hops_by_location $hops_by_gate]
