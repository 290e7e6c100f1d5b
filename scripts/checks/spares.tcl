# ==================================================================
# spares.tcl    Spare clusters and revision ties of a layout
# ==================================================================

set reach_um 25.0

proc fail { message } {
  puts "SPARES FAIL $message"
  exit 1
}

foreach name {CHECK_DB CHECK_REVISION_PKG} {
  if { ![info exists ::env($name)] || ![file isfile $::env($name)] } {
    fail "$name is not set or names no file"
  }
}
set used {}
if { [info exists ::env(CHECK_SPARES_USED)] } {
  set used $::env(CHECK_SPARES_USED)
}

read_db $::env(CHECK_DB)
set ::env(FLOW_TCL) [file normalize [file dirname [info script]]/../../flow/tcl]
source $::env(FLOW_TCL)/setup.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Expected revision
# ------------------------------------------------------------------

set handle [open $::env(CHECK_REVISION_PKG)]
set text [read $handle]
close $handle
foreach name {METAL_REVISION ECO_FIELD} {
  if { ![regexp "$name\\s*=\\s*8'h(\[0-9A-Fa-f\]+)\\s*;" $text -> value] } {
    fail "no value of $name in $::env(CHECK_REVISION_PKG)"
  }
  set expected($name) [expr { "0x$value" }]
}
set expected_revision [expr { $expected(METAL_REVISION) | ($expected(ECO_FIELD) << 8) }]

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------

proc drivers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc is_tie_net { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set found [drivers $net]
  if { [llength $found] != 1 } {
    return 0
  }
  set master [[[[lindex $found 0] getInst] getMaster] getName]
  return [string match TIE* $master]
}

proc loads_of { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return 0
  }
  return [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

set errors {}
set clusters [dict create]
set spare_cells 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(spare_c[0-9]+)_(.+)$} $name -> prefix role] } {
    dict set clusters $prefix $role $inst
  }
}
if { [dict size $clusters] == 0 } {
  fail "no spare cluster (spare_cNN_*) in $::env(CHECK_DB)"
}

set centres {}
dict for {prefix members} $clusters {
  set tie [expr { [dict exists $members tie] ? [dict get $members tie] : "NULL" }]
  if { $tie == "NULL" || [[$tie getMaster] getName] != $vcq::spare_tie } {
    lappend errors "$prefix has no tie cell $vcq::spare_tie"
    continue
  }
  set box [$tie getBBox]
  lappend centres [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  if { ![$tie isDoNotTouch] } {
    lappend errors "${prefix}_tie is not dont_touch"
  }
  foreach {role master} $vcq::spare_mix {
    if { ![dict exists $members $role] } {
      lappend errors "$prefix has no $role"
      continue
    }
    set inst [dict get $members $role]
    set name [$inst getName]
    if { [[$inst getMaster] getName] != $master } {
      lappend errors "$name is [[$inst getMaster] getName], $master planned"
    }
    set flop [string match SDF* $master]
    incr spare_cells
    incr spare_flops $flop
    if { !$flop && ![$inst isDoNotTouch] } {
      lappend errors "$name is not dont_touch"
    }
    if { $name in $used } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isInputSignal] } {
        if { $flop && $pin == "CLK" } {
          set net [$iterm getNet]
          if { $net == "NULL" || [llength [drivers $net]] + [llength [$net getBTerms]] == 0 } {
            lappend errors "$name/CLK is not clocked"
          }
        } elseif { ![is_tie_net [$iterm getNet]] } {
          lappend errors "$name/$pin is not on a tie cell"
        }
      } elseif { [$iterm isOutputSignal] && [loads_of $iterm] > 0 } {
        lappend errors "$name/$pin drives a load but is not listed as used"
      }
    }
  }
}

# Every used spare must drive something
foreach name $used {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    lappend errors "used spare $name is missing"
    continue
  }
  set driving 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [loads_of $iterm] > 0 } {
      set driving 1
    }
  }
  if { !$driving } {
    lappend errors "used spare $name drives nothing"
  }
}

# ------------------------------------------------------------------
# Reach from every register
# ------------------------------------------------------------------

set registers 0
set within 0
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDFH* $master] && ![string match DFF* $master] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  foreach centre $centres {
    set distance [vcq::um [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]]
    if { $nearest == "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  incr registers
  if { $nearest <= $reach_um } {
    incr within
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
puts [format "SPARES clusters %d, spare cells %d (%d flops), registers %d, within %.0f um %d, farthest %.1f um (%s)" \
  [dict size $clusters] $spare_cells $spare_flops $registers $reach_um $within $worst $worst_name]
if { $within < $registers } {
  lappend errors [format "%d registers lie farther than %.0f um from a cluster, for example %s at %.1f um" \
    [expr { $registers - $within }] $reach_um $worst_name $worst]
}

# ------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------

set revision 0
for { set bit 0 } { $bit < $vcq::revision_bits } { incr bit } {
  set ties {}
  foreach inst [$block getInsts] {
    if { [string match $vcq::revision_ties [$inst getName]] &&
         [regexp "g_bit\\\\?\\\[$bit\\\\?\\\]" [$inst getName]] } {
      lappend ties $inst
    }
  }
  set spare [$block findInst spare_revision_tie_$bit]
  if { [llength $ties] != 1 || $spare == "NULL" } {
    lappend errors "revision bit $bit has [llength $ties] tie cells and [expr { $spare == "NULL" ? "no" : "a" }] spare tie"
    continue
  }
  set tie [lindex $ties 0]
  set a [$tie getBBox]
  set b [$spare getBBox]
  if { [$a yMin] != [$b yMin] || ([$a xMax] != [$b xMin] && [$b xMax] != [$a xMin]) } {
    lappend errors "revision bit $bit: [$tie getName] and [$spare getName] do not abut"
  }
  if { [[$tie getMaster] getName] == [[$spare getMaster] getName] } {
    lappend errors "revision bit $bit: both ties are [[$tie getMaster] getName]"
  }
  set driving {}
  foreach inst [list $tie $spare] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [loads_of $iterm] > 0 } {
        lappend driving $inst
      }
    }
  }
  if { [llength $driving] > 1 } {
    lappend errors "revision bit $bit: both ties drive a load"
    continue
  }
  if { [llength $driving] == 0 } {
    # A bit taken over by a used spare reads that spare, not a level
    puts "SPARES revision bit $bit is driven by neither tie"
    if { (($expected_revision >> $bit) & 1) != 0 } {
      lappend errors "revision bit $bit is off its ties, but the package gives it 1"
    }
    continue
  }
  set level [string match TIEHI* [[[lindex $driving 0] getMaster] getName]]
  set revision [expr { $revision | ($level << $bit) }]
}
puts [format "SPARES revision 0x%04x in the layout, 0x%04x in %s" $revision $expected_revision \
  [file tail $::env(CHECK_REVISION_PKG)]]
if { $revision != $expected_revision } {
  lappend errors [format "the layout's revision 0x%04x is not the RTL's 0x%04x" $revision $expected_revision]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if { [llength $errors] > 0 } {
  foreach message [lrange $errors 0 19] {
    puts "SPARES error: $message"
  }
  fail "[llength $errors] errors, the first: [lindex $errors 0]"
}
puts "SPARES PASS [dict size $clusters] clusters of [expr { [llength $vcq::spare_mix] / 2 }] spares, revision 0x[format %04x $revision] on its ties"
exit 0
