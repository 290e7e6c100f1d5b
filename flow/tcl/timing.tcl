# ==================================================================
# timing.tcl    Slack summary of a stage at both corners
# ==================================================================

namespace eval vcq {

  # Worst slack, total negative slack and failing endpoints for setup
  # and hold at each corner, printed and written to the report file.
  # Hold at the macro inputs is listed apart, since their Liberty asks
  # 50 ps there.
  proc timing_summary { stage report_file } {
    set report [open $report_file w]
    set macro_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk rclk wclk} } {
            lappend macro_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
    }

    # The timer frees its path ends at the next query, so each result is
    # read before the next one is asked for.
    foreach scene {slow fast} {
      foreach {delay kind} {max setup min hold} {
        set tns 0.0
        set failing 0
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene \
                            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set tns [expr { $tns + [get_property $path_end slack] }]
          incr failing
        }
        set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
        set wns [expr { $worst == "" ? 0.0 : [get_property $worst slack] }]
        set line [format "%-6s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps  failing %6d" \
          $stage $scene $kind $wns $tns $failing]
        puts $line
        puts $report $line
      }
      set worst [lindex [find_timing_paths -path_delay min -scenes $scene -to $macro_inputs -sort_by_slack] 0]
      if { $worst != "" } {
        set line [format "%-6s %-4s %-5s worst at macro inputs %8.1f ps  %s" $stage $scene hold \
          [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
        puts $line
        puts $report $line
      }
    }
    close $report
  }
}
