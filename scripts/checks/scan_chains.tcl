# ==================================================================
# scan_chains.tcl    Chain table and netlist of a stitched database
# ==================================================================

set chain_count 24
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)

if { ![file isfile $database] } {
  puts "CHAINS FAIL database $database is missing"
  exit 1
}
file mkdir $out
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Cell roles
# ------------------------------------------------------------------

proc role { master } {
  set name [$master getName]
  if { [string match SDF* $name] } { return flop }
  if { [string match DLL* $name] || [string match DHL* $name] } { return latch }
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

# Chain elements reached from a net through buffers and inverters: scan
# inputs, lockup latch inputs and scan outputs, each with the number of
# inverters on the way
proc next_elements { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  for { set step 0 } { $step < 64 && [llength $queue] > 0 } { incr step } {
    set next_queue {}
    foreach entry $queue {
      lassign $entry current inversions
      if { $current == "NULL" || [lsearch -exact $seen $current] >= 0 } {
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
          latch {
            if { $pin == "D" } {
              lappend found [list latch $inst $inversions]
            }
          }
          buffer {
            lappend next_queue [list [output_net $inst] $inversions]
          }
          inverter {
            lappend next_queue [list [output_net $inst] [expr { $inversions + 1 }]]
          }
        }
      }
    }
    set queue $next_queue
  }
  return $found
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

set errors 0
set table [open $out/chains.txt w]
set memory [open $out/chains.hex w]

proc emit { table line } {
  puts $table $line
  puts "CHAINS $line"
}

emit $table [format "%-6s %7s %7s %8s  %s" chain flops latches inverted end]
set on_chain [dict create]
set total 0

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    puts "CHAINS FAIL chain $chain: the database has no port scan_in\[$chain\] or scan_out\[$chain\]"
    incr errors
    continue
  }

  set net [$scan_in getNet]
  set flops 0
  set latches 0
  set inversions 0
  set last "scan_in\[$chain\]"
  set ended ""
  while { $ended == "" } {
    if { $net == "NULL" } {
      set ended "an unconnected pin after $last"
      break
    }
    set elements [next_elements $net]
    if { [llength $elements] == 0 } {
      if { $flops == 0 } {
        set ended "scan_in\[$chain\] reaching no scan input, so the database has no stitched chains"
      } else {
        set ended "nothing after $last"
      }
      break
    }
    if { [llength $elements] > 1 } {
      set names {}
      foreach element $elements {
        lassign $element kind object
        lappend names [expr { $kind == "port" ? $object : [$object getName] }]
      }
      set ended "a branch after $last to [join $names {, }]"
      break
    }
    lassign [lindex $elements 0] kind object count
    incr inversions $count
    switch $kind {
      port {
        if { $object != "scan_out\[$chain\]" } {
          set ended "port $object instead of scan_out\[$chain\]"
        } else {
          set ended done
        }
      }
      flop {
        if { [dict exists $on_chain [$object getName]] } {
          set ended "a loop at [$object getName]"
          break
        }
        dict set on_chain [$object getName] $chain
        incr flops
        incr inversions
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        incr latches
        set last [$object getName]
        set net [[$object findITerm Q] getNet]
      }
    }
  }

  if { $ended != "done" } {
    puts "CHAINS FAIL chain $chain ends in $ended"
    incr errors
    continue
  }
  incr total $flops
  set parity [expr { $inversions % 2 }]
  emit $table [format "%-6d %7d %7d %8d  scan_out\[%d\]" $chain $flops $latches $parity $chain]
  puts $memory [format "%08x" [expr { ($parity << 16) | $flops }]]
}

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

# Only the reset synchronizers (DFFASRHQN) may stay plain flops. Spare
# flops (spare_*) stay off the chains: a metal-only change links one in
# when it puts it to use.
set scan_flops 0
set spare_flops 0
set off_chain {}
set spare_on_chain {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [role $master] == "flop" } {
    if { [string match spare_* [$inst getName]] } {
      incr spare_flops
      if { [dict exists $on_chain [$inst getName]] } {
        lappend spare_on_chain [$inst getName]
      }
      continue
    }
    incr scan_flops
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend off_chain [$inst getName]
    }
  } elseif { [string match DFF* [$master getName]] && ![string match DFFASRHQN* [$master getName]] } {
    lappend plain [$inst getName]
  }
}
emit $table "scan flops $scan_flops, on chains $total, spare flops off the chains $spare_flops"
close $table
close $memory

if { [llength $plain] > 0 } {
  puts "CHAINS FAIL [llength $plain] flops have no scan twin, for example [lrange $plain 0 4]"
  incr errors
}
if { [llength $spare_on_chain] > 0 } {
  puts "CHAINS FAIL [llength $spare_on_chain] spare flops are on a chain, for example [lrange $spare_on_chain 0 4]"
  incr errors
}
if { $errors == 0 && [llength $off_chain] > 0 } {
  puts "CHAINS FAIL [llength $off_chain] scan flops are on no chain, for example [lrange $off_chain 0 4]"
  incr errors
}
if { $errors > 0 } {
  exit 1
}

write_verilog $out/netlist.v
puts "CHAINS PASS $scan_flops scan flops traced on $chain_count chains ($spare_flops spare flops off the chains), table in $out/chains.txt"
exit 0
