# ==================================================================
# environment.tcl    Clock margins, derates, drivers and loads
# ==================================================================

# ------------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------------
# The flow reads the constraints again after clock tree synthesis with
# ::clock_tree_built set, and sign-off sets it too
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 37 [get_clocks {core_clk mgmt_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk mgmt_clk}]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------
# Local variation on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The map banks have only a typical view, so they take 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# The queue-state and completion-record files have only a typical view too
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# The command-buffer files have only a typical view too
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
