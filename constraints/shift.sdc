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
# Shift: every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Environment, ports and crossings
# ------------------------------------------------------------------
source constraints/common/environment.tcl
source constraints/common/ports_core.tcl
source constraints/common/ports_mgmt.tcl
source constraints/common/ports_scan.tcl
source constraints/common/crossings.tcl
