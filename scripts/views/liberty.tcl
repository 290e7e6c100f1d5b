# ==================================================================
# liberty.tcl    Timing view of the block at one corner
# ==================================================================

source [file dirname [info script]]/load.tcl

set sdc    $::env(VIEWS_SDC)
set output $::env(VIEWS_OUTPUT)
set stem   $::env(VIEWS_WORK)/[file rootname [file tail $output]]

read_sdc $sdc
annotate_wires

# ------------------------------------------------------------------
# Constraints as applied
# ------------------------------------------------------------------

# write_timing_model adds an input's driving cell to every arc of that
# input, the clock port included. The views constraints must not have
# one, and the record written here shows it.
set record ${stem}_constraints.sdc
write_sdc -no_timestamp $record
set handle [open $record]
set applied [read $handle]
close $handle
if { [regexp -line {^set_driving_cell .*$} $applied line] } {
  fail "the views constraints $sdc still set a driving cell: $line"
}

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

set model ${stem}_model.lib
write_timing_model -library_name vcq_$corner -cell_name vcq $model

# ------------------------------------------------------------------
# Output tables
# ------------------------------------------------------------------

# The model builds each clock-to-output table from the output buffer's
# own table, which leaves out the wire from the buffer to the pin. On
# the stand-ins that put the views 10 to 27 ps off the block at 10 fF.
# Every such table is therefore measured on the block, at each load of
# its index, as the latest arrival at the pin.
set handle [open $model]
set lines [split [read $handle] "\n"]
close $handle

set pin ""
set clock ""
set type ""
set table ""
set index {}
set wanted [dict create]
set loads {}
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set type ""
  } elseif { [regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock] } {
  } elseif { [regexp {timing_type\s*:\s*(\w+)} $line -> type] } {
    if { $type == "falling_edge" } {
      fail "$pin has a falling_edge arc, which this script does not measure"
    }
  } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table] } {
  } elseif { $type == "rising_edge" && [regexp {index_1\("([^"]+)"\)} $line -> values] } {
    set index [split [string map {" " ""} $values] ,]
    if { [dict exists $wanted $pin] && [dict get $wanted $pin] != $clock } {
      fail "$pin has arcs from two clocks, which this script does not measure"
    }
    dict set wanted $pin $clock
    lappend loads {*}$index
  }
}
set loads [lsort -real -unique $loads]

# The model leaves out the derates of the constraints, and so do the
# measured tables. Launch edges are at time 0, as the arcs check
# requires.
unset_timing_derate
set measured [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  annotate_wires
  sta::worst_slack_cmd max
  dict for {name clock} $wanted {
    set pin [sta::get_port_pin [get_ports $name]]
    foreach transition {rise fall} {
      set arrival [get_property $pin arrival_max_$transition]
      if { ![string is double -strict $arrival] || $arrival > 1e6 } {
        fail "no arrival at $name $transition at $load fF"
      }
      dict set measured $name $clock cell_$transition $load $arrival
      dict set measured $name $clock ${transition}_transition $load [get_property $pin slew_max_$transition]
    }
  }
}

# ------------------------------------------------------------------
# View
# ------------------------------------------------------------------

set handle [open $output w]
set replaced 0
foreach line $lines {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    set type ""
  } elseif { [regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock] } {
  } elseif { [regexp {timing_type\s*:\s*(\w+)} $line -> type] } {
  } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table] } {
  } elseif { $type == "rising_edge" && [regexp {index_1\("([^"]+)"\)} $line -> values] } {
    set index [split [string map {" " ""} $values] ,]
  } elseif { $type == "rising_edge" && [regexp {^(\s*)values\(} $line -> indent] } {
    set figures {}
    foreach load $index {
      lappend figures [format %.5f [dict get $measured $pin $clock $table $load]]
    }
    set line "${indent}values(\"[join $figures ,]\");"
    incr replaced
  }
  puts $handle $line
}
close $handle
puts "VIEWS measured [dict size $wanted] clock-to-output arcs at [llength $loads] loads, $replaced tables"
puts "VIEWS wrote $output"
