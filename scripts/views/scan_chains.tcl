# ==================================================================
# scan_chains.tcl    Scan description traced from the database
# ==================================================================

set project [file normalize [file dirname [info script]]/../..]
set ::env(FLOW_TCL) $project/flow/tcl
source $::env(FLOW_TCL)/setup.tcl

set database $::env(VIEWS_DB)
set output   $::env(VIEWS_SCAN)

proc fail { message } {
  puts "VIEWS FAIL $message"
  exit 1
}

if { ![file isfile $database] } {
  fail "database $database is missing"
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------

proc role { master } {
  set name [$master getName]
  if { [string match SDF* $name] } { return flop }
  if { [string match DLL* $name] || [string match DHL* $name] } { return lockup }
  if { [string match BUF* $name] || [string match HB* $name] } { return buffer }
  if { [string match INV* $name] || [string match CKINV* $name] } { return inverter }
  return other
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs, lockup latch inputs and scan outputs reached from a net
# through buffers and inverters, each with the inversions on the way
proc next_elements { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    if { $current == "NULL" || $current in $seen } {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [role [$inst getMaster]] {
        flop {
          if { $pin == "SI" } {
            lappend found [list flop $inst $inversions]
          }
        }
        lockup {
          if { $pin == "D" } {
            lappend found [list lockup $inst $inversions]
          }
        }
        buffer {
          lappend queue [list [output_net $inst] $inversions]
        }
        inverter {
          lappend queue [list [output_net $inst] [expr { $inversions + 1 }]]
        }
      }
    }
  }
  return $found
}

# Inversions from the scan enable port to a pin, through buffers and
# inverters, or -1 when another source drives it. The depth bound only
# stops a loop: the routed scan-enable tree is 16 buffers deep at its
# deepest.
proc enable_inversions { iterm } {
  set net [$iterm getNet]
  set inversions 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] == $vcq::scan_enable ? $inversions : -1 }]
    }
    set driver [vcq::driver_of $net]
    if { $driver == "NULL" } {
      return -1
    }
    set inst [$driver getInst]
    switch [role [$inst getMaster]] {
      buffer {}
      inverter { incr inversions }
      default { return -1 }
    }
    set net [[vcq::single_input $inst] getNet]
  }
  return -1
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

set rows {}
set summary {}
set on_chain [dict create]
for { set chain 0 } { $chain < $vcq::scan_chains } { incr chain } {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set in_term [$block findBTerm $scan_in]
  if { $in_term == "NULL" || [$block findBTerm $scan_out] == "NULL" } {
    fail "chain $chain: the database has no port $scan_in or $scan_out"
  }

  set net [$in_term getNet]
  set inversions 0
  set flops 0
  set lockups 0
  set last $scan_in
  while { 1 } {
    set elements [next_elements $net]
    if { [llength $elements] != 1 } {
      fail "chain $chain: [llength $elements] scan elements follow $last, one expected"
    }
    lassign [lindex $elements 0] kind object count
    incr inversions $count
    if { $kind == "port" } {
      if { $object != $scan_out } {
        fail "chain $chain ends on $object instead of $scan_out"
      }
      break
    }

    set name [$object getName]
    if { [dict exists $on_chain $name] } {
      fail "chain $chain: $name is reached twice"
    }
    dict set on_chain $name $chain
    set clock [vcq::clock_port [[$object findITerm CLK] getNet]]
    if { $kind == "flop" } {
      if { [enable_inversions [$object findITerm SE]] != 0 } {
        fail "chain $chain: SE of $name is not driven from $vcq::scan_enable"
      }
      incr flops
      set position $flops
    } else {
      incr lockups
      set position [expr { $flops + 1 }]
    }
    set netlist_name [string map {\\[ [ \\] ]} $name]
    lappend rows [list $chain $position $kind $netlist_name [[$object getMaster] getName] $clock [expr { $inversions % 2 }]]

    # SDFH has QN only, so every flop inverts the chain.
    if { $kind == "flop" } {
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
    set last $name
  }
  if { $flops == 0 } {
    fail "chain $chain: $scan_in reaches no scan flop, the chains are not stitched"
  }
  lappend summary [list $chain $scan_in $scan_out $flops $lockups [expr { $inversions % 2 }]]
}

# ------------------------------------------------------------------
# Description
# ------------------------------------------------------------------

set handle [open $output w]
puts $handle "# vcq scan chains, traced from the database through SI, QN and Q pins, buffers"
puts $handle "# and inverters. Shift with test_mode and scan_en at 1, core_clk and mgmt_clk"
puts $handle "# pulsed on the same edge. A chain's length is its flop count, and a lockup latch"
puts $handle "# passes the bit of the flop before it within the same shift cycle."
puts $handle "#"
puts $handle "# One row per chain element, from scan_in:"
puts $handle "#   chain      chain number, also the index of its scan_in and scan_out pins"
puts $handle "#   position   shift position, 1 at scan_in; a lockup latch shares the position"
puts $handle "#              of the flop after it"
puts $handle "#   kind       flop or lockup"
puts $handle "#   instance   instance name in the final netlist, which escapes most of them"
puts $handle "#   cell       library cell"
puts $handle "#   clock      clock port of the element"
puts $handle "#   inverted   1 where the element takes the inverse of the bit shifted in at scan_in"
puts $handle "#"
puts $handle "# Chains (inverted: scan_out gives the inverse of the bit shifted in):"
puts $handle [format "#   %-5s  %-12s  %-13s  %5s  %7s  %s" chain scan_in scan_out flops lockups inverted]
foreach entry $summary {
  puts $handle [format "#   %-5d  %-12s  %-13s  %5d  %7d  %d" {*}$entry]
}
puts $handle "chain,position,kind,instance,cell,clock,inverted"
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle

set lengths {}
foreach entry $summary {
  lappend lengths [lindex $entry 3]
}
puts "VIEWS wrote $output, [llength $summary] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [dict size $on_chain] elements"
