# ==================================================================
# bist.sdc    Memory test mode constraints of the VCQ
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# The memory test runs with scan test off
set_case_analysis 0 [get_ports test_mode]
# The memory test runs without shift
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Collar select
# ------------------------------------------------------------------
# Each collar's registered operation-active bit is held at 1, so the
# macros take address, data and enables from their collars and the
# functional paths into them drop out. The flop has only QN, which is
# 0 while the bit is set. Synthesis may merge the collars' equal registers,
# so the pattern takes every copy that remains.
set_case_analysis 0 [get_pins *.u_collar.active*/QN]

# ------------------------------------------------------------------
# Environment, ports and crossings
# ------------------------------------------------------------------
source constraints/common/environment.tcl
source constraints/common/ports_core.tcl
source constraints/common/ports_mgmt.tcl
source constraints/common/ports_scan.tcl
source constraints/common/scan_window.tcl
source constraints/common/crossings.tcl
