# ==================================================================
# place_report.tcl    Slack after placement by unit
# ==================================================================

# Placement is judged at the slow corner, with the 5% derates and the
# clock uncertainty that the SDC sets.
estimate_parasitics -placement

source $::env(FLOW_TCL)/setup.tcl

# The worst path to each of the worst endpoints at the slow corner
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
  -endpoint_path_count 1 -sort_by_slack]
set wns ""
set tns 0.0
set failing 0
foreach path_end $ends {
  set slack [get_property $path_end slack]
  if { $wns == "" || $slack < $wns } {
    set wns $slack
  }
  if { $slack < 0 } {
    set tns [expr { $tns + $slack }]
    incr failing
  }
}

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "place  slow corner  WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
    $wns $tns $failing]
}

# ------------------------------------------------------------------
# Worst paths by pipeline stage
# ------------------------------------------------------------------

# A path is filed under the unit of its endpoint, which gives its
# pipeline stage; ports file under their prefix.
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return "[regsub {_.*} $name {}]_*"
  }
  set instance [get_full_name [$pin instance]]
  if { [string first . $instance] < 0 } {
    return top
  }
  return [lindex [split $instance .] 0]
}

set worst [dict create]
set count [dict create]
foreach path_end $ends {
  set endpoint [get_property $path_end endpoint]
  set unit [unit_of $endpoint]
  set slack [get_property $path_end slack]
  dict incr count $unit
  if { ![dict exists $worst $unit] } {
    dict set worst $unit [list $slack [get_full_name [get_property $path_end startpoint]] \
      [get_full_name $endpoint]]
  }
}
foreach channel [list stdout $report] {
  puts $channel [format "%-18s %-8s %9s %10s  %s" unit stage endpoints "worst ps" "worst path"]
  dict for {unit entry} $worst {
    lassign $entry slack from to
    set stage port
    if { [dict exists $vcq::unit_stage $unit] } {
      set stage [dict get $vcq::unit_stage $unit]
    } elseif { $unit == "top" } {
      set stage top
    }
    puts $channel [format "%-18s %-8s %9d %10.1f  %s -> %s" $unit $stage \
      [dict get $count $unit] $slack $from $to]
  }
}

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_place_paths.rpt
close $report
