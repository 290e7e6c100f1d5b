# ==================================================================
# check_floorplan.tcl    Floorplan and scan targets on a placed block
# ==================================================================

# Run in the flow's environment (make check-floorplan) on CHECK_DB, a
# database from global placement on. Starting utilization is measured
# on the floorplan database beside it (FLOORPLAN_DB), after the scan
# swap. Every item prints PASS or FAIL, and the script exits non-zero
# on any failure or on anything it cannot read.

# Utilization target is the specification's 52%, within one point.
set utilization_tolerance 1.0
# Outline ratio within 1% of 1.6
set ratio_tolerance 0.01

set failures 0
proc verdict { name ok detail } {
  global failures
  puts [format "%-4s  %-30s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr failures
  }
}

proc abort { message } {
  puts "FAIL  $message"
  exit 1
}

proc overlaps { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                 [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if { ![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)] } {
  abort "cannot read CHECK_DB"
}
if { ![info exists ::env(FLOORPLAN_DB)] } {
  set ::env(FLOORPLAN_DB) [file join [file dirname $::env(CHECK_DB)] 2_floorplan.odb]
}
foreach variable {FLOORPLAN_DB FLOW_TCL CORE_ASPECT_WIDTH CORE_UTIL_TARGET
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO_PIN MACRO_HALO_END} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    abort "setting $variable is missing"
  }
}
if { [catch {
  source $::env(FLOW_TCL)/setup.tcl
  read_db $::env(CHECK_DB)
} message] } {
  abort "cannot load $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# ------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------

# Cells and macros over the core, without taps, as the floorplan left
# them once every flop had become its scan twin.
set floorplan_db [odb::dbDatabase_create]
if { [catch { odb::read_db $floorplan_db $::env(FLOORPLAN_DB) } message] } {
  abort "cannot load $::env(FLOORPLAN_DB): $message"
}
set floorplan [[$floorplan_db getChip] getBlock]
set cell_area 0
set tap_area 0
set macro_area 0
set plain_flops 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE_WELLTAP" || [string match ENDCAP* [$master getType]] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [dict exists $vcq::scan_swap [$master getName]] } {
    incr plain_flops
  }
}
set floorplan_core [$floorplan getCoreArea]
set core_area [expr { double([$floorplan_core dx]) * [$floorplan_core dy] }]
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
set target [expr { 100 * $::env(CORE_UTIL_TARGET) }]
verdict "scan swap complete" [expr { $plain_flops == 0 }] "$plain_flops plain flops left"
verdict "starting utilization" [expr { abs($utilization - $target) <= $utilization_tolerance }] \
  [format "%.2f%% (target %.0f%% +/- %.1f, taps add %.2f)" $utilization $target \
    $utilization_tolerance [expr { 100 * $tap_area / $core_area }]]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set ratio [expr { double([$core dx]) / [$core dy] }]
set wanted $::env(CORE_ASPECT_WIDTH)
verdict "outline ratio" [expr { abs($ratio / $wanted - 1) <= $ratio_tolerance }] \
  [format "core %.3f x %.3f um, %.3f:1 (target %.1f:1)" \
    [vcq::um [$core dx]] [vcq::um [$core dy]] $ratio $wanted]
verdict "rectangular outline" [expr { [llength [$block getDieAreaPolygon]] == 0 ||
  [[$block getDieAreaPolygon] isRect] }] "die [vcq::um [$die dx]] x [vcq::um [$die dy]] um"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Each pair is R0 then MY with backs abutting and both ends on its
# row's core edge, and each macro's pins face a channel of at least
# the minimum width that holds no other macro and is not the outline.
set halo_pin [vcq::dbu $::env(MACRO_HALO_PIN)]
set halo_end [vcq::dbu $::env(MACRO_HALO_END)]
set faults {}
set halo_faults {}
set macros {}
foreach row {north south} {
  set pairs [set vcq::${row}_pairs]
  foreach pair $pairs {
    if { $pair == {} } {
      continue
    }
    set insts {}
    foreach wrapper $pair orient {R0 MY} {
      if { [catch { set inst [vcq::macro_of $wrapper] }] } {
        lappend faults "$wrapper has no macro"
        continue
      }
      lappend insts $inst
      lappend macros $inst
      if { [$inst getOrient] != $orient } {
        lappend faults "$wrapper is [$inst getOrient], not $orient"
      }
      set box [$inst getBBox]
      if { $row == "north" && [$core yMax] - [$box yMax] >= [vcq::dbu 0.048] } {
        lappend faults "$wrapper is off the north edge"
      }
      if { $row == "south" && [$box yMin] - [$core yMin] >= [vcq::dbu 0.048] } {
        lappend faults "$wrapper is off the south edge"
      }
    }
    if { [llength $insts] == 2 } {
      lassign $insts first second
      if { [[$first getBBox] xMax] != [[$second getBBox] xMin] } {
        lappend faults "[lindex $pair 0] and [lindex $pair 1] do not abut"
      }
    }
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] == [$box xMin] } {
      incr west
    } elseif { [$pin xMax] == [$box xMax] } {
      incr east
    }
  }
  if { $west > 0 && $east > 0 || $west + $east == 0 } {
    lappend faults "[$inst getName] has pins on both or neither side"
    continue
  }
  if { $west > 0 } {
    set face [odb::Rect x [expr { [$box xMin] - [vcq::dbu $vcq::min_channel] }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set face [odb::Rect x [$box xMax] [$box yMin] [expr { [$box xMax] + [vcq::dbu $vcq::min_channel] }] [$box yMax]]
  }
  if { [$face xMin] < [$core xMin] || [$face xMax] > [$core xMax] } {
    lappend faults "[$inst getName] has its pins toward the outline"
  }
  foreach other $macros {
    if { $other != $inst && [overlaps $face [$other getBBox]] } {
      lappend faults "[$inst getName] has its pins toward [$other getName]"
    }
  }

  # Keep-out
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    lappend halo_faults "[$inst getName] has no halo"
  } else {
    set pin_side [expr { $west > 0 ? [$halo xMin] : [$halo xMax] }]
    if { $pin_side < $halo_pin || [$halo yMin] < $halo_end || [$halo yMax] < $halo_end } {
      lappend halo_faults "[$inst getName] halo [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax] dbu is short"
    }
  }
}
foreach item $faults {
  puts "      $item"
}
verdict "macro orientation and pins" [expr { [llength $macros] == 18 && [llength $faults] == 0 }] \
  "[llength $macros] macros, [llength $faults] faults"

# No row runs under a macro or its halo, and no row is left as a
# sliver narrower than the minimum channel.
set slivers 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [vcq::um [$row_box dx]] < $vcq::min_channel - 2 * $::env(MACRO_HALO_PIN) } {
    incr slivers
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if { $halo == "NULL" } {
      continue
    }
    set keep_out [odb::Rect x [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
      [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    if { [overlaps $row_box $keep_out] } {
      lappend halo_faults "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
}
foreach item [lrange $halo_faults 0 19] {
  puts "      $item"
}
verdict "keep-outs" [expr { [llength $halo_faults] == 0 }] "[llength $halo_faults] faults"
verdict "no row slivers" [expr { $slivers == 0 }] "$slivers rows narrower than the channel"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set side ""
  dict for {wanted patterns} $vcq::pin_sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $wanted
      }
    }
  }
  set box [$bterm getBBox]
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend misplaced "$name is not placed"
    continue
  }
  incr placed
  if { [$box xMin] <= [$die xMin] } {
    set actual west
  } elseif { [$box xMax] >= [$die xMax] } {
    set actual east
  } elseif { [$box yMax] >= [$die yMax] } {
    set actual north
  } elseif { [$box yMin] <= [$die yMin] } {
    set actual south
  } else {
    set actual inside
  }
  if { $side == "" || $actual != $side } {
    lappend misplaced "$name on $actual, wanted [expr { $side == {} ? {no rule} : $side }]"
  }
}
foreach item [lrange $misplaced 0 19] {
  puts "      $item"
}
verdict "pin sides" [expr { $placed > 0 && [llength $misplaced] == 0 }] \
  "$placed pins, [llength $misplaced] misplaced"

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Signals from M2 to M7 by the flow's settings and by every signal pin,
# supply straps up to M9 with the block's supply pins there. Routed
# wires are left to the sign-off routing check, which holds the top
# layer.
set tech [[ord::get_db] getTech]
set max_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layer_faults {}
if { $::env(MIN_ROUTING_LAYER) != "M2" || $::env(MAX_ROUTING_LAYER) != "M7" } {
  lappend layer_faults "routing layers set to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $max_signal } {
          lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
set supply_layers {}
set supply_pin_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    lappend layer_faults "no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pin_layers [lsort -unique $supply_pin_layers]
foreach layer {M8 M9} {
  if { $layer ni $supply_layers } {
    lappend layer_faults "no supply straps on $layer"
  }
}
if { $supply_pin_layers != {M9} } {
  lappend layer_faults "supply pins on {$supply_pin_layers}, wanted M9"
}
foreach item [lrange $layer_faults 0 19] {
  puts "      $item"
}
verdict "routing layers" [expr { [llength $layer_faults] == 0 }] \
  "signals $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), supply on {$supply_layers}, supply pins on {$supply_pin_layers}"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Each chain is traced from its scan input through SI and QN, across
# buffers and lockup latches, to its scan output. The SI load of a net
# is taken before any buffer, which may be a functional one. Hold
# repair strings up to a dozen buffers behind a lockup latch, so the
# trace follows up to 24.
proc next_stage { net port depth } {
  if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0 } {
    return end
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" } {
      return [list flop $inst [[$inst findITerm QN] getNet]]
    }
    if { $pin == "D" && [string match scan_lockup* [$inst getName]] } {
      return [list lockup $inst [[$inst findITerm Q] getNet]]
    }
  }
  if { $depth > 24 } {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match {BUF*} [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set found [next_stage [$output getNet] $port [expr { $depth + 1 }]]
        if { $found != {} } {
          return $found
        }
      }
    }
  }
  return {}
}

set lengths {}
set chain_faults {}
for { set chain 0 } { $chain < $vcq::scan_chains } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port "scan_out\[$chain\]"
  if { $scan_in == "NULL" || [$block findBTerm $port] == "NULL" || [$scan_in getNet] == "NULL" } {
    lappend chain_faults "chain $chain has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set stage {}
  while { $length <= [llength [$block getInsts]] } {
    set stage [next_stage $net $port 0]
    if { $stage == {} || $stage == "end" } {
      break
    }
    lassign $stage kind inst net
    if { $kind == "flop" } {
      incr length
      set last $inst
    }
    if { $net == "NULL" } {
      set stage {}
      break
    }
  }
  if { $stage != "end" } {
    lappend chain_faults "chain $chain breaks after $length flops"
    continue
  }
  if { $last != "" && [vcq::is_first_stage $last] } {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flops
  }
}
foreach item [lrange $chain_faults 0 19] {
  puts "      $item"
}
set stitched [expr { [tcl::mathop::+ 0 {*}$lengths] }]
verdict "scan chains" [expr { [llength $lengths] == $vcq::scan_chains && $stitched == $flops &&
                              [llength $chain_faults] == 0 }] \
  "[llength $lengths] of $vcq::scan_chains chains hold $stitched of $flops scan flops"
if { [llength $lengths] > 0 } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr { $longest > 0 ? double($longest - $shortest) / $longest : 1.0 }]
  verdict "scan chain balance" [expr { $spread <= $vcq::scan_balance }] \
    [format "%d to %d flops, %.2f%% (limit %.0f%%)" $shortest $longest [expr { 100 * $spread }] \
      [expr { 100 * $vcq::scan_balance }]]
} else {
  verdict "scan chain balance" 0 "no chain traced"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if { $failures > 0 } {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
