# ==================================================================
# capture.sdc    Scan capture mode constraints of the VCQ
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Scan test: the SRAM read data comes from the wrappers' bypass flops
set_case_analysis 1 [get_ports test_mode]
# Capture cycle: flops load their functional inputs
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
