# ------------------------------------------------------------------
# vcq.limits.toml    Sign-off limits of the VCQ block
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# Register-port handshake, BIST start and reset crossings
max_delay_ns = 1.25

# Clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture", "bist"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name           = "mgmt_clk"
modes          = ["func", "capture", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.037]

# Ports: ingress (west)
[[timing.port]]
name      = ["in_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Ports: issue and acknowledge (east)
[[timing.port]]
name      = ["iss_*", "ack_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Ports: completion and error (north)
[[timing.port]]
name      = ["cpl_*", "err_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Ports: register port on the management clock (south)
[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Ports: scan data and scan enable on the shift clock (south)
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Macro power for the static drop, all ports active (estimates)
[power]
macro_mw = { fakeram7_256x32 = 1.2, fakeregfile_64x64 = 1.8, fakeregfile_128x64 = 1.8 }

# Throughput with all queues active, from the workload run
[[goal]]
figure = "bench_cmds_per_cycle"
min    = 1.0

# Ingress to issue without contention: the largest latency of the
# uncontended run (FIGURE uncontended_latency_cycles)
[[goal]]
figure = "bench_uncontended_latency_cycles"
max    = 8

# Outline at RTL freeze: the frozen scan-swapped cell area and the macros
# at 52% starting utilization, 1.6:1, die 203.580 x 129.060 um
[[goal]]
figure = "die_area_um2"
max    = 26275
