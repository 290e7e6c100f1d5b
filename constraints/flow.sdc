# ==================================================================
# flow.sdc    Place-and-route constraints of the VCQ
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# ------------------------------------------------------------------
# Environment and ports
# ------------------------------------------------------------------
source constraints/common/environment.tcl
source constraints/common/ports_core.tcl
source constraints/common/ports_mgmt.tcl
source constraints/common/ports_scan.tcl
source constraints/common/scan_window.tcl

# ------------------------------------------------------------------
# South: test pins
# ------------------------------------------------------------------
# test_mode and scan_en have no case analysis here, so the flow times
# and repairs the shift paths through the scan flops and clock gates as
# well as the functional ones. Each sign-off mode holds both pins.
set outside   [at_mean_arrival core_clk]
set test_pins [get_ports {test_mode scan_en}]

set_input_delay {*}$outside -max 5000 $test_pins
set_input_delay {*}$outside -min 0    $test_pins

# test_mode and scan_en change only between test phases, at the 10 ns
# shift period, so they get the same eight-cycle window as scan data
set_multicycle_path 8 -setup -start -from $test_pins
# Hold stays at the launch edge of the same window
set_multicycle_path 7 -hold  -start -from $test_pins

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
source constraints/common/crossings.tcl

# ------------------------------------------------------------------
# SRAM paths
# ------------------------------------------------------------------
# Every functional path into or out of a macro must keep 60 ps of setup
# slack at sign-off, because the macro models are estimates. The flow
# repairs those paths against a period 60 ps shorter. The sign-off
# modes do not carry this, and the SRAM check measures the margin.
# Only register paths are tightened, since a path delay would override
# the test pins' multicycle window.
set sram_macros [get_cells -filter "ref_name =~ fake*" *]
set sram_inputs [get_pins -of_objects $sram_macros -filter "direction == input && name !~ *clk"]

set_max_delay 1190 -from [all_registers -clock_pins] -to $sram_inputs
set_max_delay 1190 -from $sram_macros -to [all_registers -data_pins]
