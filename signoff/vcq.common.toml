# ------------------------------------------------------------------
# vcq.common.toml    Modes, ports and structure of every VCQ layout
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Ports the specification leaves to the implementation
# ------------------------------------------------------------------

# Clocks, resets and the memory test pin are driven like the other inputs
[[timing.port]]
name   = ["core_clk", "mgmt_clk", "core_rst_n", "mgmt_rst_n", "bist_start"]
driver = "BUFx2_ASAP7_75t_R"

# Static memory test results
[[timing.port]]
name      = ["bist_done", "bist_fail"]
load_ff   = 10

# Functional ports keep their budgets in the shift mode
[[timing.port]]
name      = ["in_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["iss_*", "ack_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["cpl_*", "err_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan pins keep their shift budget outside the shift mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and mgmt_clk flops"

[[allow]]
what   = "unread_input"
names  = ["in_cmd[8]", "in_cmd[9]", "in_cmd[10]", "in_cmd[11]", "reg_addr[0]", "reg_addr[1]"]
reason = "command bits 11:8 are reserved and issued as zero; register addresses are byte addresses of 32-bit registers"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
reason = "static memory test pin, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.req_write", "u_regport.req_addr", "u_regport.req_wdata"]
reason = "held by the management side while its request level is high, and taken by the core only after the synchronized level has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata"]
reason = "held by the core, with no reset, while its acknowledge level can be seen high on the management side, and taken there only after the synchronized level has risen"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["core_rst_n", "mgmt_rst_n"]
reason = "in scan capture test_mode bypasses the reset synchronizers, so the tester drives each reset as an input at the capture clock"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mgmt_rst_n"]
reason = "asserted asynchronously, released through a two-stage synchronizer in its own domain"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"
