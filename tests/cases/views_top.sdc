# ==================================================================
# views_top.sdc    Functional constraints of the view check top
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# The views carry each copy's own tree, which counts with propagated clocks
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 37 [get_clocks {core_clk mgmt_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk mgmt_clk}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Port budgets of the specification
# ------------------------------------------------------------------
# The specification counts every external delay from the mean clock
# arrival at the block's registers, while the views count their arcs
# from the copies' clock pins, which the top's clocks reach at 0 ps.
# Each delay is therefore moved by the mean arrival of its clock at the
# corner being read, in ps, which the check script takes from that
# corner's timing view and sets in views_arrival before it reads this
# file.
proc budget { clock external patterns } {
  set arrival $::views_arrival($clock)
  set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if { [llength $inputs] > 0 } {
    set_input_delay  -clock $clock -max [expr { $arrival + $external }] $inputs
    set_input_delay  -clock $clock -min $arrival                        $inputs
  }
  if { [llength $outputs] > 0 } {
    set_output_delay -clock $clock -max [expr { $external - $arrival }] $outputs
    set_output_delay -clock $clock -min [expr { -$arrival }]            $outputs
  }
}

budget core_clk 500  {west_in_* east_in_*}
budget core_clk 625  {west_iss_* east_iss_*}
budget core_clk 560  {west_cpl_* east_cpl_* west_err_* east_err_*}
budget mgmt_clk 4000 {west_reg_* east_reg_*}
budget core_clk 5000 {west_scan_* east_scan_*}

# ------------------------------------------------------------------
# Scan pins
# ------------------------------------------------------------------
# Outside shift the scan pins keep the eight-cycle window of the
# block's constraints.
set scan_inputs  [get_ports {west_scan_in* east_scan_in*}]
set scan_outputs [get_ports {west_scan_out* east_scan_out*}]
set_multicycle_path 8 -setup -start -from $scan_inputs
set_multicycle_path 7 -hold  -start -from $scan_inputs
set_multicycle_path 8 -setup -end   -to   $scan_outputs
set_multicycle_path 7 -hold  -end   -to   $scan_outputs

# ------------------------------------------------------------------
# Asynchronous pins
# ------------------------------------------------------------------
# The block bounds these pins with clock latency ignored, but the
# views' arcs already hold the copies' internal clock latency. The zero
# delays of the block therefore count from the mean arrival here too.
set asynchronous [get_ports {bist_start core_rst_n mgmt_rst_n}]
set_input_delay $::views_arrival(core_clk) -clock core_clk [get_ports {bist_start core_rst_n}]
set_input_delay $::views_arrival(mgmt_clk) -clock mgmt_clk [get_ports mgmt_rst_n]
set_max_delay 1250 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

set memory_test_status [get_ports {west_bist_done west_bist_fail east_bist_done east_bist_fail}]
set_output_delay [expr { -$::views_arrival(core_clk) }] -clock core_clk $memory_test_status
set_max_delay 1250 -ignore_clock_latency -to $memory_test_status

# ------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------
# Only the views are read, so the inputs have no driving cell.
set_load 10 [all_outputs]
