# ==================================================================
# sram_tight.sdc    Bad SRAM case in functional mode at 900 ps
# ==================================================================

# The functional constraints with a 900 ps core clock, which leaves
# several SRAM paths below the 60 ps margin.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name core_clk -period 900   [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Functional operation: scan test off
set_case_analysis 0 [get_ports test_mode]
# Functional operation: no shift
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Environment, ports and crossings
# ------------------------------------------------------------------
source constraints/common/environment.tcl
source constraints/common/ports_core.tcl
source constraints/common/ports_mgmt.tcl
source constraints/common/ports_scan.tcl
source constraints/common/scan_window.tcl
source constraints/common/crossings.tcl
