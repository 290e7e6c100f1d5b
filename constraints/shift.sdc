# ==================================================================
# shift.sdc    Scan shift mode constraints of the VCQ
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# Both clocks come from the tester at the shift rate on the same edge,
# so chains that pass from one domain to the other are timed through
# their lockup latches.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 -waveform {0 5000} [get_ports mgmt_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Scan test: resets and SRAM read data under scan control
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Environment, ports and crossings
# ------------------------------------------------------------------
source constraints/common/environment.tcl
source constraints/common/ports_core.tcl
source constraints/common/ports_mgmt.tcl
source constraints/common/ports_scan.tcl
source constraints/common/crossings.tcl

# ------------------------------------------------------------------
# South: scan enable
# ------------------------------------------------------------------
# scan_en is a scan pin here with no case analysis, so its net to every
# scan flop and clock gate is timed, and both of its levels are
# propagated into the paths that it selects.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0    [get_ports scan_en]
