# ==================================================================
# scan_ports.tcl    Scan pins reach only the scan path
# ==================================================================

# Outside the shift mode the scan pins carry a multicycle window. This
# holds only if scan_in reaches nothing but scan inputs, scan_out is
# driven by nothing but a chain's last element, and a scan flop with
# SE low ignores SI. Each of the three is checked here.

set database $::env(CHECK_DB)
set liberty  $::env(CHECK_LIB)
set failures 0

proc verdict { ok text } {
  global failures
  if { $ok } {
    puts "SCANPORTS PASS $text"
  } else {
    puts "SCANPORTS FAIL $text"
    incr failures
  }
}

if { ![file isfile $database] || ![file isfile $liberty] } {
  puts "SCANPORTS FAIL database $database or library $liberty is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Scan flop with SE low
# ------------------------------------------------------------------

set text [read [open $liberty]]
set start [string first "cell (SDFHx1_ASAP7_75t_L)" $text]
set found [regexp -start $start {next_state\s*:\s*"([^"]+)"} $text -> next_state]
if { !$found } {
  verdict 0 "no next_state of SDFHx1_ASAP7_75t_L in $liberty"
  exit 1
}
set expression [string map {"!" "!$" "*" "&&" "+" "||"} [regsub -all {\m(D|SE|SI)\M} $next_state {\1}]]
set expression [regsub -all {(^|[^$!])\m(D|SE|SI)\M} $expression {\1$\2}]
set ignores 1
foreach D {0 1} {
  set SE 0
  set SI 0
  set low [expr $expression]
  set SI 1
  set high [expr $expression]
  if { $low != $high } { set ignores 0 }
}
verdict $ignores "SDFHx1 with SE low does not depend on SI ($next_state)"

# ------------------------------------------------------------------
# Loads of scan_in and drivers of scan_out
# ------------------------------------------------------------------

proc is_repeater { master } {
  set name [$master getName]
  return [expr { [string match BUF* $name] || [string match HB* $name] || [string match INV* $name] }]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { return [$iterm getNet] }
  }
  return NULL
}

# Every load of the net, through buffers and inverters
proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [is_repeater [$inst getMaster]] } {
      set next [output_net $inst]
      if { $next != "NULL" } { lappend result {*}[loads $next] }
    } else {
      lappend result "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    }
  }
  return $result
}

# The driver of the net, back through buffers and inverters
proc driver { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [is_repeater [$inst getMaster]] } {
      set previous [input_net $inst]
      if { $previous != "NULL" } { return [driver $previous] }
    }
    return "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
  }
  return "none"
}

for { set chain 0 } { $chain < 24 } { incr chain } {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if { $in_bterm == "NULL" || $out_bterm == "NULL" } {
    verdict 0 "chain $chain: scan_in\[$chain\] or scan_out\[$chain\] missing"
    continue
  }
  set sinks [loads [$in_bterm getNet]]
  set stray [lsearch -all -inline -not -regexp $sinks {/SI SDFH}]
  if { [llength $stray] == 0 } {
    verdict [expr { [llength $sinks] > 0 }] "chain $chain: scan_in reaches [llength $sinks] scan input(s)"
  } else {
    verdict 0 "chain $chain: scan_in also reaches [join $stray {, }]"
  }
  set source [driver [$out_bterm getNet]]
  verdict [regexp {/QN SDFH|/Q DLL} $source] "chain $chain: scan_out driven by $source"
}

if { $failures > 0 } {
  puts "SCANPORTS FAIL $failures item(s)"
  exit 1
}
puts "SCANPORTS PASS every scan pin stays on the scan path"
