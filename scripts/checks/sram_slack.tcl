# ==================================================================
# sram_slack.tcl    Setup slack on every path at the SRAM pins
# ==================================================================

set check_word SRAM
set slack_limit 60.0

source [file dirname [info script]]/corner.tcl

set sdc constraints/func.sdc
if { [info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) != "" } {
  set sdc $::env(CHECK_SDC)
}
if { ![file isfile $sdc] } {
  puts "SRAM FAIL constraints $sdc are missing"
  exit 1
}

# Propagated clocks once the tree exists, ideal before
if { $tree_built } {
  set ::clock_tree_built 1
  puts "SRAM clocks    propagated"
} else {
  set ::clock_tree_built 0
  puts "SRAM clocks    ideal, the clock tree is not built"
}
read_sdc $sdc
puts "SRAM sdc       $sdc"

# ------------------------------------------------------------------
# Pin groups
# ------------------------------------------------------------------

# One group for each bus or single pin of a macro, signal pins only
proc pin_groups { inst } {
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if { $name in {clk rclk wclk} } {
      continue
    }
    regsub {\[[0-9]+\]$} $name "" bus
    dict lappend groups $bus $iterm
  }
  return $groups
}

# A pin driven by a tie cell or by nothing has no path to time
proc is_tied { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return 1
  }
  if { [$net getSigType] in {POWER GROUND} } {
    return 1
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Worst path of each group
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeram* $master] || [string match fakeregfile* $master] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 18 } {
  puts "SRAM FAIL found [llength $macros] macros, 18 expected"
  exit 1
}

set errors 0
set worst ""
set report $out/sram_paths_$corner.txt
file delete $report
puts [format "SRAM %-36s %-10s %9s  %-8s %s" macro pins slack_ps verdict "worst path"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  dict for {bus iterms} [pin_groups $inst] {
    set pins {}
    set tied 0
    set input 0
    foreach iterm $iterms {
      if { [is_tied $iterm] } {
        incr tied
        continue
      }
      set input [$iterm isInputSignal]
      lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
    if { [llength $pins] == 0 } {
      puts [format "SRAM %-36s %-10s %9s  %-8s %s" $name $bus - tied "all [llength $iterms] pins tied off"]
      continue
    }

    if { $input } {
      set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1 -sort_by_slack]
    }
    if { [llength $paths] == 0 } {
      puts [format "SRAM %-36s %-10s %9s  %-8s %s" $name $bus - FAIL "no timed path"]
      incr errors
      continue
    }

    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if { ![string is double -strict $slack] } {
      puts [format "SRAM %-36s %-10s %9s  %-8s %s" $name $bus - FAIL "unconstrained, $from to $to"]
      incr errors
      continue
    }
    set result [expr { $slack >= $slack_limit ? "PASS" : "FAIL" }]
    if { $result == "FAIL" } {
      incr errors
    }
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
    set note [expr { $tied > 0 ? ", $tied pins tied" : "" }]
    puts [format "SRAM %-36s %-10s %9.1f  %-8s %s -> %s%s" $name $bus $slack $result $from $to $note]
    report_checks -path_delay max -through $pins -to [get_property $path endpoint] \
      -format full_clock_expanded -digits 1 -no_line_splits >> $report
  }
}
if { $worst == "" } {
  puts "SRAM FAIL no timed path at any macro pin"
  exit 1
}
puts [format "SRAM worst slack %.1f ps, limit %.1f ps" $worst $slack_limit]
if { $errors > 0 } {
  puts "SRAM FAIL $errors pin groups below $slack_limit ps or untimed"
  exit 1
}
puts "SRAM PASS"
exit 0
