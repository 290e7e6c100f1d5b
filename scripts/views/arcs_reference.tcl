# ==================================================================
# arcs_reference.tcl    Boundary timing of the block at one corner
# ==================================================================

source [file dirname [info script]]/load.tcl

set sdc    $::env(VIEWS_SDC)
set output $::env(VIEWS_OUTPUT)

read_sdc $sdc

# A timing view carries no on-chip variation and no external load, so
# the block is timed here without derates. Outputs keep a fixed load,
# at which the check reads the view's tables.
set output_load_ff 10.0
unset_timing_derate
set_load $output_load_ff [all_outputs]
annotate_wires

# Launch edges are taken at time 0, which holds for clocks whose
# waveform starts with a rising edge at 0.
set clock_ports {}
foreach clock [all_clocks] {
  if { [lindex [$clock waveform] 0] != 0.0 } {
    fail "clock [get_name $clock] does not rise at 0"
  }
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

proc is_port { pin } {
  return [expr { [string first / [get_full_name $pin]] < 0 }]
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# For each input, clock edge and transition, the worst of the endpoints
# that the input reaches:
#   setup = data delay - capture clock latency + setup time
#   hold  = capture clock latency - data delay + hold time
# The data delay counts from the input pin, so the input delay of the
# constraints drops out.
set rows {}
set inputs 0
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  incr inputs
  foreach transition {rise fall} {
    foreach delay {max min} {
      set worst [dict create]
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
                          -group_path_count 16 -endpoint_path_count 1] {
        if { [$path_end is_unconstrained] || [$path_end is_output_delay] } {
          continue
        }
        set edge [$path_end target_clk_edge]
        if { $edge == "NULL" } {
          continue
        }
        set start [lindex [get_property $path_end points] 0]
        set data [expr { [$path_end data_arrival_time] - [$start arrival] }]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        if { $delay == "max" } {
          set value [ps [expr { $data - $latency + $margin }]]
          set kind setup
        } else {
          set value [ps [expr { $latency - $data + $margin }]]
          set kind hold
        }
        set key [list $kind [get_name [$path_end target_clk]] [expr { [$edge transition] == "^" ? "rise" : "fall" }]]
        if { ![dict exists $worst $key] || $value > [dict get $worst $key] } {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        lassign $key kind clock edge
        lappend rows [list $kind $name $clock $edge $transition [format %.3f $value] ""]
      }
    }
  }
}

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

# The latest arrival of each output transition after the launching
# clock edge, register clock latency included. It is read at the pin,
# since a path delay exception with -ignore_clock_latency takes the
# latency out of the path's data arrival time.
set outputs 0
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  incr outputs
  foreach transition {rise fall} {
    set worst [dict create]
    foreach path_end [find_timing_paths -${transition}_to $port -path_delay max \
                        -group_path_count 16 -endpoint_path_count 16] {
      if { [$path_end is_unconstrained] } {
        continue
      }
      set startpoint [get_property $path_end startpoint]
      set clock [get_property $path_end startpoint_clock]
      if { [is_port $startpoint] || $clock == "" || $clock == "NULL" } {
        continue
      }
      set value [ps [[lindex [get_property $path_end points] end] arrival]]
      set key [get_name $clock]
      if { ![dict exists $worst $key] || $value > [dict get $worst $key] } {
        dict set worst $key $value
      }
    }
    dict for {clock value} $worst {
      lappend rows [list clock_to_output $name $clock rise $transition [format %.3f $value] $output_load_ff]
    }
  }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set handle [open $output w]
puts $handle "kind,port,clock,clock_edge,transition,value_ps,load_ff"
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle
puts "VIEWS reference of $inputs inputs and $outputs outputs, [llength $rows] figures in $output"
