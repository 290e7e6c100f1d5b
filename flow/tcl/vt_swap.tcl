# ==================================================================
# vt_swap.tcl    Vt swaps on the routed database of the ECO round
# ==================================================================

# Runs in the flow's environment on VT_DB, the ECO round's final
# database, with its SDC (VT_SDC) and extracted SPEF (VT_SPEF), at the
# slow, typical and fast corners. Cells on the paths that miss are
# swapped to another Vt of the same cell: faster on setup misses,
# slower on hold misses. An LVT, RVT and SLVT cell of one function and
# size share their outline and pin shapes, so the routed wires stay as
# they are and the extracted parasitics hold after the swap. Each swap
# is checked against that before it is made. The swapped database is
# written to VT_OUT, with the SDC beside it, for the flow's final report
# and GDS.
#
# Every ECO round before this one (r21 to r25) resized cells, which
# moves their pins and sends their nets through a new route; the routed
# wires then took 50 to 65 ps of setup at SS from the round's estimate.
# A Vt swap moves no wire, so the slack that this script reaches is the
# slack of the extracted database.

source $::env(SCRIPTS_DIR)/util.tcl
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}

set corners {slow typ fast}
define_corners {*}$corners
foreach {corner key} {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} {
  foreach library $::env($key) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VT_DB)
read_sdc $::env(VT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_TCL)/layer_rc.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(VT_SPEF)
}
source $::env(FLOW_TCL)/timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Targets, in ps. Setup keeps a few ps above zero at SS. Hold keeps the
# specification's 5 ps margin at every corner. A path into or out of an
# SRAM carries the specification's 60 ps in the flow's constraints, as a
# path delay of 1,190 ps, so its slack there counts from that margin.
set setup_target $::env(VT_SETUP_TARGET)
set hold_target  $::env(VT_HOLD_TARGET)
# SLVT stays well below the specification's 35% of cells.
set slvt_limit   $::env(VT_SLVT_LIMIT)

# ------------------------------------------------------------------
# Cells and flavors
# ------------------------------------------------------------------

# The flavors of a cell, from slow to fast
set flavors {R L SL}

proc vt_of { master } {
  if { [regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master -> base vt] } {
    return [list $base $vt]
  }
  return {}
}

# Outline and pin shapes of a master, to compare two flavors
proc footprint { master } {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [lsort $boxes]]
  }
  return $shape
}

# The master of another flavor, one step faster (+1) or slower (-1),
# or "" when there is none or its footprint differs
set footprints [dict create]
proc flavor_step { master step } {
  global flavors db footprints
  set parts [vt_of [$master getName]]
  if { $parts == {} } {
    return ""
  }
  lassign $parts base vt
  set index [expr { [lsearch $flavors $vt] + $step }]
  if { $index < 0 || $index >= [llength $flavors] } {
    return ""
  }
  set other [$db findMaster "${base}_ASAP7_75t_[lindex $flavors $index]"]
  if { $other == "NULL" || [get_lib_cells -quiet */[$other getName]] == "" } {
    return ""
  }
  foreach m [list $master $other] {
    if { ![dict exists $footprints [$m getName]] } {
      dict set footprints [$m getName] [footprint $m]
    }
  }
  if { [dict get $footprints [$master getName]] != [dict get $footprints [$other getName]] } {
    return ""
  }
  return $other
}

# Logic cells, as the project's SLVT share counts them
proc logic_cells {} {
  global block
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr total
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $total $slvt]
}

# A cell may be swapped if it is a standard cell off the clock network
proc swappable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isDoNotTouch] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
        return 0
      }
    }
  }
  return 1
}

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

# The cells of one path with the delay of their stage, in path order:
# a list of {instance delay} for each cell whose output lies on it. A
# register path's points begin at the launching register's output, whose
# stage has no arrival before it on the path; it is given the largest
# stage delay of the path, since its clock-to-output is in r24 the
# slowest stage of the worst paths.
proc path_cells { path_end } {
  set cells {}
  set previous ""
  set first ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin direction] == "output" } {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm != "NULL" && $iterm != "" } {
        if { $previous == "" } {
          set first [$iterm getInst]
        } else {
          lappend cells [list [$iterm getInst] [expr { $arrival - $previous }]]
        }
      }
    }
    set previous $arrival
  }
  if { $first != "" } {
    set largest 0.0
    foreach cell $cells {
      set largest [expr { max($largest, [lindex $cell 1]) }]
    }
    set cells [linsert $cells 0 [list $first $largest]]
  }
  return $cells
}

# Paths below their target at one corner, one for each endpoint, read
# at once: the timer frees its path ends at the next query. Each is
# {slack target cells launch capture}, where launch and capture are the
# registers at the two ends, or "" for a port.
proc path_register { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" } {
    return ""
  }
  return [$iterm getInst]
}

proc misses { delay corner target args } {
  set result {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $target {*}$args] {
    lappend result [list [get_property $path_end slack] $target [path_cells $path_end] \
                      [path_register [get_property $path_end startpoint]] \
                      [path_register [get_property $path_end endpoint]]]
  }
  return $result
}

proc setup_misses {} {
  global setup_target
  return [misses max slow $setup_target]
}

proc hold_misses {} {
  global corners hold_target
  set result {}
  foreach corner $corners {
    lappend result {*}[misses min $corner $hold_target]
  }
  return $result
}

# Worst setup slack at SS, against its target, of the paths through a
# cell's outputs: positive when every one of them keeps its target.
proc setup_margin { inst } {
  global setup_target
  set margin 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    # The database's names carry the timer's escapes, so they match as
    # they are. A pin that is not found leaves the cell unswapped.
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] != 1 } {
      return -1
    }
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -through $pin -sort_by_slack] 0]
    if { $path_end != "" } {
      set margin [expr { min($margin, [get_property $path_end slack] - $setup_target) }]
    }
  }
  return $margin
}

# The timer follows a master swap through the database's callbacks.
proc swap { inst master } {
  $inst swapMaster $master
}

proc worst { list } {
  set value 1e9
  foreach item $list {
    set value [expr { min($value, [lindex $item 0] - [lindex $item 1]) }]
  }
  return $value
}

vcq::timing_summary vt-in $::env(REPORTS_DIR)/vt_before.rpt
lassign [logic_cells] total slvt
puts [format "vt   %d logic cells, %d SLVT (%.1f%%)" $total $slvt [expr { 100.0 * $slvt / $total }]]

# ------------------------------------------------------------------
# Setup: faster flavors on the paths that miss
# ------------------------------------------------------------------

# Each pass swaps, on every path below its target, the slowest stages
# that have a faster flavor, as many as the path's miss asks for at an
# estimated tenth of a stage's delay gained by each swap.
set swapped_up [dict create]
set passes $::env(VT_PASSES)
for { set pass 1 } { $pass <= $passes } { incr pass } {
  set paths [setup_misses]
  if { [llength $paths] == 0 } {
    puts "vt   setup pass $pass: no path below its target"
    break
  }
  set chosen [dict create]
  foreach path $paths {
    lassign $path slack target cells
    set need [expr { $target - $slack }]
    set gain 0.0
    foreach cell [lsort -real -decreasing -index 1 $cells] {
      lassign $cell inst delay
      if { $gain >= $need } {
        break
      }
      if { [dict exists $chosen [$inst getName]] } {
        set gain [expr { $gain + 0.1 * $delay }]
        continue
      }
      if { ![swappable $inst] } {
        continue
      }
      set faster [flavor_step [$inst getMaster] 1]
      if { $faster == "" } {
        continue
      }
      dict set chosen [$inst getName] [list $inst $faster]
      set gain [expr { $gain + 0.1 * $delay }]
    }
  }
  if { [dict size $chosen] == 0 } {
    puts "vt   setup pass $pass: [llength $paths] paths miss, none has a cell left to swap"
    break
  }
  lassign [logic_cells] total slvt
  set count 0
  dict for {name choice} $chosen {
    lassign $choice inst faster
    if { [string match *_SL [$faster getName]] } {
      if { $slvt + 1 > $slvt_limit * $total } {
        continue
      }
      incr slvt
    }
    dict set swapped_up $name [[$inst getMaster] getName]
    swap $inst $faster
    incr count
  }
  puts [format "vt   setup pass %d: %d paths miss, worst %.1f ps to target, %d cells swapped faster" \
    $pass [llength $paths] [worst $paths] $count]
  if { $count == 0 } {
    break
  }
}

# ------------------------------------------------------------------
# Hold: slower flavors on the paths that miss
# ------------------------------------------------------------------

# A cell on a hold miss takes a slower flavor only where every setup
# path through it keeps its target afterwards; otherwise it goes back.
set swapped_down [dict create]
for { set pass 1 } { $pass <= $passes } { incr pass } {
  set paths [hold_misses]
  if { [llength $paths] == 0 } {
    puts "vt   hold pass $pass: no path below its target"
    break
  }
  set tried [dict create]
  set count 0
  foreach path $paths {
    lassign $path slack target cells
    foreach cell $cells {
      set inst [lindex $cell 0]
      set name [$inst getName]
      if { [dict exists $tried $name] || ![swappable $inst] } {
        continue
      }
      dict set tried $name 1
      set master [$inst getMaster]
      set slower [flavor_step $master -1]
      if { $slower == "" } {
        continue
      }
      swap $inst $slower
      if { [setup_margin $inst] < 0 } {
        swap $inst $master
        continue
      }
      dict set swapped_down $name [$master getName]
      incr count
    }
  }
  puts [format "vt   hold pass %d: %d paths miss, worst %.1f ps to target, %d cells swapped slower" \
    $pass [llength $paths] [worst $paths] $count]
  if { $count == 0 } {
    break
  }
}

# ------------------------------------------------------------------
# Hold: slower buffers below the launching register's clock gate
# ------------------------------------------------------------------

# In r24 the hold misses that are left run from a queue-index register
# straight into the scan input of another, with no cell between them,
# and the capture register's gate hangs below a tree net that the ECO
# round split, 43.5 ps later at FF than the launching register's gate.
# The launching register there is already RVT. Below each clock gate
# one chain of one to three buffers clocks only that gate's registers,
# so a slower flavor of a buffer in that chain delays those registers
# alone, and only by a few ps. A chain buffer takes it where the hold
# miss improves, no path into those registers falls below its hold
# target (or below its slack before, where that was lower), and every
# path out of them keeps its setup target; otherwise it goes back.

# The buffers between a register's clock pin and its clock gate, nearest
# first, or {} when no clock gate is reached through buffers alone
proc gate_chain { register } {
  set chain {}
  set iterm [$register findITerm CLK]
  if { $iterm == "NULL" } {
    return {}
  }
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "" } {
      return {}
    }
    set name [[$driver getMaster] getName]
    if { [string match ICG* $name] } {
      return $chain
    }
    if { ![string match BUF* $name] } {
      return {}
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# The registers that a chain clocks
proc chain_registers { chain } {
  set registers {}
  foreach buffer $chain {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && ![string match BUF* [[$inst getMaster] getName]] } {
        lappend registers [get_cells -quiet [$inst getName]]
      }
    }
  }
  return [lsort -unique $registers]
}

proc worst_slack { args } {
  set path_end [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  return [expr { $path_end == "" ? 1e9 : [get_property $path_end slack] }]
}

proc hold_into { registers } {
  global corners
  set slacks {}
  foreach corner $corners {
    lappend slacks [worst_slack -path_delay min -scenes $corner -to $registers]
  }
  return $slacks
}

set swapped_clock [dict create]
for { set pass 1 } { $pass <= $passes } { incr pass } {
  set paths [hold_misses]
  if { [llength $paths] == 0 } {
    puts "vt   clock pass $pass: no path below its target"
    break
  }
  set count 0
  foreach path $paths {
    lassign $path slack target cells launch capture
    if { $launch == "" || $capture == "" } {
      continue
    }
    set chain [gate_chain $launch]
    set registers [chain_registers $chain]
    if { [llength $registers] == 0 } {
      continue
    }
    set capture_pins [get_pins -quiet "[$capture getName]/*" -filter "direction == input"]
    foreach buffer $chain {
      set master [$buffer getMaster]
      set slower [flavor_step $master -1]
      if { $slower == "" } {
        continue
      }
      set before_miss [worst_slack -path_delay min -scenes [lindex $corners 2] -to $capture_pins]
      set before_into [hold_into $registers]
      swap $buffer $slower
      set ok [expr { [worst_slack -path_delay min -scenes [lindex $corners 2] -to $capture_pins] > $before_miss }]
      foreach before $before_into after [hold_into $registers] {
        if { $after < min($hold_target, $before) } {
          set ok 0
        }
      }
      if { $ok && [worst_slack -path_delay max -scenes slow -from $registers] < $setup_target } {
        set ok 0
      }
      if { !$ok } {
        swap $buffer $master
        continue
      }
      dict set swapped_clock [$buffer getName] [$master getName]
      incr count
      break
    }
  }
  puts [format "vt   clock pass %d: %d paths miss, worst %.1f ps to target, %d gate buffers swapped slower" \
    $pass [llength $paths] [worst $paths] $count]
  if { $count == 0 } {
    break
  }
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

# The parasitics are read again, so that the summary is the extracted
# database's with every swap in it.
foreach corner $corners {
  read_spef -corner $corner $::env(VT_SPEF)
}
set left_setup [setup_misses]
set left_hold [hold_misses]
puts [format "vt   %d cells swapped faster, %d slower, %d gate buffers slower; %d setup paths and %d hold paths below target" \
  [dict size $swapped_up] [dict size $swapped_down] [dict size $swapped_clock] [llength $left_setup] \
  [llength $left_hold]]
if { [llength $left_setup] } {
  puts [format "vt   setup: worst %.1f ps to target" [worst $left_setup]]
}
if { [llength $left_hold] } {
  puts [format "vt   hold: worst %.1f ps to target" [worst $left_hold]]
}
lassign [logic_cells] total slvt
puts [format "vt   %d logic cells, %d SLVT (%.1f%%)" $total $slvt [expr { 100.0 * $slvt / $total }]]
vcq::timing_summary vt-out $::env(REPORTS_DIR)/vt_after.rpt
foreach corner {typ} {
  foreach {delay kind} {max setup min hold} {
    set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    if { $path_end != "" } {
      puts [format "vt-out %-4s %-5s WNS %8.1f ps" $corner $kind [get_property $path_end slack]]
    }
  }
}

set handle [open $::env(REPORTS_DIR)/vt_swaps.txt w]
dict for {name from} $swapped_up {
  puts $handle "faster $name $from [[[$block findInst $name] getMaster] getName]"
}
dict for {name from} $swapped_down {
  puts $handle "slower $name $from [[[$block findInst $name] getMaster] getName]"
}
dict for {name from} $swapped_clock {
  puts $handle "clock $name $from [[[$block findInst $name] getMaster] getName]"
}
close $handle

# The worst paths after the swaps, for the run's record
sta::redirect_file_begin $::env(REPORTS_DIR)/vt_paths.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 -format full_clock_expanded
foreach corner {fast typ slow} {
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 -format full_clock_expanded
}
sta::redirect_file_end

write_db $::env(VT_OUT)
write_sdc [file rootname $::env(VT_OUT)].sdc
