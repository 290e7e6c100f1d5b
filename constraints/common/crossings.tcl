# ==================================================================
# crossings.tcl    Asynchronous crossings and their bounds
# ==================================================================

# Every crossing keeps a bound of one core period from its launching
# register or pin, with clock latency left out, and has no hold check.
# The two clocks are never declared exclusive, so any other path
# between them is timed and shows up.
set crossing_ps 1250

# ------------------------------------------------------------------
# South: register port, management to core
# ------------------------------------------------------------------
set request_level  [get_cells u_regport.req_level*]
set request_sync   [get_cells u_regs.u_req_sync.first*]
set request_fields [get_cells {u_regport.req_write* u_regport.req_addr* u_regport.req_wdata*}]

# The request level enters the core through its own synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -from $request_level -to $request_sync
# No hold relation between the clocks at the request synchronizer
set_false_path -hold -from $request_level -to $request_sync

# Write, address and data are held while the request level is high and
# are sampled only after it has passed the synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
# No hold relation for the held request fields
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# ------------------------------------------------------------------
# South: register port, core to management
# ------------------------------------------------------------------
set acknowledge_level [get_cells u_regs.ack_level*]
set acknowledge_sync  [get_cells u_regport.u_ack_sync.first*]
set read_data         [get_cells u_regs.ack_rdata*]

# The acknowledge level returns through its own synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -from $acknowledge_level -to $acknowledge_sync
# No hold relation between the clocks at the acknowledge synchronizer
set_false_path -hold -from $acknowledge_level -to $acknowledge_sync

# Read data has no reset and is held while the acknowledge level can be
# seen high, through a core reset too, and is captured only after the
# level has passed the synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -from $read_data -to [get_clocks mgmt_clk]
# No hold relation for the held read data
set_false_path -hold -from $read_data -to [get_clocks mgmt_clk]

# ------------------------------------------------------------------
# South: memory test start
# ------------------------------------------------------------------
# The zero input delay only names the clock of the synchronizer
set_input_delay 0 -clock core_clk [get_ports bist_start]

# bist_start is a static level from outside, synchronized on entry
set_max_delay $crossing_ps -ignore_clock_latency -from [get_ports bist_start]
# No hold relation for an asynchronous level
set_false_path -hold -from [get_ports bist_start]

# ------------------------------------------------------------------
# South: memory test status
# ------------------------------------------------------------------
# bist_done and bist_fail settle once at the end of a test and are
# synchronized by whatever reads them, so they get the crossing bound
# from their registers to the pins in place of a port budget
set_max_delay $crossing_ps -ignore_clock_latency -to [get_ports {bist_done bist_fail}]

# ------------------------------------------------------------------
# South: resets
# ------------------------------------------------------------------
# The zero input delays only name the clock of each domain
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]

# Reset assertion is asynchronous at the synchronizer, and in test mode
# the pin feeds the run flops of its domain directly
set_max_delay $crossing_ps -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation for an asynchronous reset
set_false_path -hold -from [get_ports core_rst_n]

# The management reset behaves as the core reset in its own domain
set_max_delay $crossing_ps -ignore_clock_latency -from [get_ports mgmt_rst_n]
# No hold relation for an asynchronous reset
set_false_path -hold -from [get_ports mgmt_rst_n]
