# ==================================================================
# check_flow.tcl    Constraint, macro and supply checks after placement
# ==================================================================

# Run in the flow's environment (make check-flow) on CHECK_DB. Every
# item prints PASS or FAIL, and the script exits non-zero on any
# failure or on anything it cannot read.

set failures 0
proc verdict { name ok detail } {
  global failures
  puts [format "%-4s  %-34s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr failures
  }
}

proc abort { message } {
  puts "FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

foreach variable {CHECK_DB SDC_FILE SCRIPTS_DIR} {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    abort "cannot read $variable"
  }
}
if { [catch {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(CHECK_DB)
} message] } {
  abort "cannot load $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------

# Each object query of the SDC is watched while it is read, and one
# that returns nothing is a constraint on nothing.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_unwatched
  proc $command { args } [string map [list COMMAND $command] {
    set result [COMMAND_unwatched {*}$args]
    if { [llength $result] == 0 } {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  abort "cannot read $::env(SDC_FILE): $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ${command}_unwatched $command
}
foreach query $empty_queries {
  puts "      matches nothing: $query"
}
verdict "constraints match objects" [expr { [llength $empty_queries] == 0 }] \
  "[llength $empty_queries] empty queries in [file tail $::env(SDC_FILE)]"

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
foreach line [lrange [split [string trim $text] "\n"] 0 20] {
  puts "      $line"
}
verdict "every endpoint constrained" [expr { $unconstrained == 0 }] \
  "$unconstrained unconstrained of [llength [sta::endpoints]] endpoints"

# ------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    lappend illegal "$name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name leaves the core"
  }
  foreach other $macros {
    if { $other == $inst || [$other getName] < $name } {
      continue
    }
    set box2 [$other getBBox]
    if { [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
         [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax] } {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
         [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] } {
      lappend illegal "$name lies over row [$row getName]"
      break
    }
  }
}
foreach item $illegal {
  puts "      $item"
}
verdict "macro placement legal" [expr { [llength $macros] > 0 && [llength $illegal] == 0 }] \
  "[llength $macros] macros, [llength $illegal] faults"

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# Every supply pin of every instance is on a net of its kind, and every
# macro supply pin touches a via of the grid.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

proc grid_vias_over { net box } {
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        continue
      }
      if { [$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax] &&
           [$wire yMin] < [$box yMax] && [$box yMin] < [$wire yMax] } {
        incr count
      }
    }
  }
  return $count
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] != "NULL" &&
         [grid_vias_over [$iterm getNet] [$inst getBBox]] == 0 } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName] has no grid via"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" || [llength [$net getBTerms]] == 0 } {
    lappend open_pins "$net_name has no block pin"
  }
}
foreach item [lrange $open_pins 0 19] {
  puts "      unconnected: $item"
}
verdict "supply pins connected" [expr { [llength $open_pins] == 0 }] \
  "[llength $open_pins] unconnected"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if { $failures > 0 } {
  puts "check_flow: $failures check(s) failed"
  exit 1
}
puts "check_flow: all checks passed"
