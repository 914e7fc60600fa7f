# ==============================================================================
# grodno_tc.toml  Grodno-TC sign-off configuration
# ==============================================================================
include = "signoff/grodno_tc.limits.toml"
design  = "design.json"

[files]
synth = "build/front/1_synth.v"
odb   = "build/back/final.odb"
gds   = "build/back/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Drivers and loads of the neighbours: the MAC and the time-of-day unit abut
# the block, the mapper lies beyond the notch and the APB comes from the chip's
# 100 MHz interconnect.
[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name   = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "in_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "tod_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = "out_*"
load_ff = 16

[[timing.port]]
name    = "apb_*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "presetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "scan_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "scan_in*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name    = "scan_out*"
load_ff = 10

# Chain ends in functional mode: half a core period on each side.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.47]

# Scan shift: the functional budgets are kept, and the tester takes half of
# the 10 ns shift period on each side of the chains.
[[timing.port]]
name     = "in_*"
modes    = ["scan_shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name     = "tod_*"
modes    = ["scan_shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name      = "out_*"
modes     = ["scan_shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "apb_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name     = "scan_in*"
modes    = ["scan_shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["scan_shift"]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# clk and pclk meet only in the APB bridge (Grodno-TC implementation plan,
# section on clocks and resets).
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_flag", "u_apb.ack_flag"]
reason = "request and acknowledge toggles of the APB handshake; after a reset of either side the request flag is cleared only once the acknowledge is seen cleared, and apb_ready rises only with both seen at zero"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.apb_ready", "u_apb.core_ready"]
reason = "reset state of each domain, so that a reset of one side ends the transfer with an error"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
to     = ["u_apb.acc_write", "u_apb.acc_addr", "u_apb.acc_wdata"]
reason = "request fields loaded only when a transfer is taken out of the APB reset, at its request toggle, and held until the acknowledge or, after a reset of either side, until both flags are seen at zero; captured through a gate that the synchronized toggle opens only out of the core reset with the bridge open"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.answer_rdata", "u_apb.answer_err"]
to     = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "answer held from the acknowledge toggle to the next request, taken when the synchronized acknowledge matches the request"

# The interface specification calls both reset pins asynchronous. In scan
# shift they are held released, so no crossing remains there.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.sync_stage1"]
modes  = ["func"]
reason = "core reset pin, asynchronous, into its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.sync_stage1"]
modes  = ["func"]
reason = "APB reset pin, asynchronous, into its synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement, and scan_en and scan_mode are low in functional mode"

# Only the low 48 bits of the residence reach the correction, and 10^9 is
# 2^9 times an odd number, so seconds bits 39 to 47 never affect them.
[[allow]]
what   = "unread_input"
names  = [
    "in_ts[71]", "in_ts[72]", "in_ts[73]", "in_ts[74]", "in_ts[75]", "in_ts[76]", "in_ts[77]", "in_ts[78]", "in_ts[79]",
    "tod_sec[39]", "tod_sec[40]", "tod_sec[41]", "tod_sec[42]", "tod_sec[43]", "tod_sec[44]", "tod_sec[45]", "tod_sec[46]", "tod_sec[47]",
]
reason = "seconds bits 39 to 47 fall above the 48-bit correction once multiplied by 10^9"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the chain passes from the pclk flops to the clk flops"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The chip's flip-chip array puts a bump of each rail every 40 um in both axes,
# VDD from (15, 15) and VSS half a pitch away. Each bump's 16 um pad feeds the
# M9 straps of its rail beneath it: the one through its centre at the centre
# and 8 um above and below, and those 8 um to either side, which the 8 um mesh
# pitch gives to the same rail. The mesh starts at the first VDD bump line, so
# points west of it are left out, as are those off the core and the bumps over
# the notch, which belong to the time-of-day unit. The grid script places each
# M9 strap 0.8 um west of its bump line (its east edge on the line), so every
# point sits 0.8 um west of the line, on the strap's centre and under the pad.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 14.2, 7.0], ["M9", 14.2, 15.0], ["M9", 22.2, 15.0], ["M9", 14.2, 23.0],
    ["M9", 54.2, 7.0], ["M9", 46.2, 15.0], ["M9", 54.2, 15.0], ["M9", 62.2, 15.0], ["M9", 54.2, 23.0],
    ["M9", 94.2, 7.0], ["M9", 86.2, 15.0], ["M9", 94.2, 15.0], ["M9", 102.2, 15.0], ["M9", 94.2, 23.0],
    ["M9", 134.2, 7.0], ["M9", 126.2, 15.0], ["M9", 134.2, 15.0], ["M9", 142.2, 15.0], ["M9", 134.2, 23.0],
    ["M9", 174.2, 7.0], ["M9", 166.2, 15.0], ["M9", 174.2, 15.0], ["M9", 182.2, 15.0], ["M9", 174.2, 23.0],
    ["M9", 14.2, 47.0], ["M9", 14.2, 55.0], ["M9", 22.2, 55.0], ["M9", 14.2, 63.0],
    ["M9", 54.2, 47.0], ["M9", 46.2, 55.0], ["M9", 54.2, 55.0], ["M9", 62.2, 55.0], ["M9", 54.2, 63.0],
    ["M9", 94.2, 47.0], ["M9", 86.2, 55.0], ["M9", 94.2, 55.0], ["M9", 102.2, 55.0], ["M9", 94.2, 63.0],
    ["M9", 134.2, 47.0], ["M9", 126.2, 55.0], ["M9", 134.2, 55.0], ["M9", 142.2, 55.0],
    ["M9", 174.2, 47.0], ["M9", 166.2, 55.0], ["M9", 174.2, 55.0], ["M9", 182.2, 55.0],
    ["M9", 14.2, 87.0], ["M9", 14.2, 95.0], ["M9", 22.2, 95.0],
    ["M9", 54.2, 87.0], ["M9", 46.2, 95.0], ["M9", 54.2, 95.0], ["M9", 62.2, 95.0],
    ["M9", 94.2, 87.0], ["M9", 86.2, 95.0], ["M9", 94.2, 95.0], ["M9", 102.2, 95.0],
]
sources.VSS = [
    ["M9", 34.2, 27.0], ["M9", 26.2, 35.0], ["M9", 34.2, 35.0], ["M9", 42.2, 35.0], ["M9", 34.2, 43.0],
    ["M9", 74.2, 27.0], ["M9", 66.2, 35.0], ["M9", 74.2, 35.0], ["M9", 82.2, 35.0], ["M9", 74.2, 43.0],
    ["M9", 114.2, 27.0], ["M9", 106.2, 35.0], ["M9", 114.2, 35.0], ["M9", 122.2, 35.0], ["M9", 114.2, 43.0],
    ["M9", 154.2, 27.0], ["M9", 146.2, 35.0], ["M9", 154.2, 35.0], ["M9", 162.2, 35.0], ["M9", 154.2, 43.0],
    ["M9", 194.2, 27.0], ["M9", 186.2, 35.0], ["M9", 194.2, 35.0], ["M9", 194.2, 43.0],
    ["M9", 34.2, 67.0], ["M9", 26.2, 75.0], ["M9", 34.2, 75.0], ["M9", 42.2, 75.0], ["M9", 34.2, 83.0],
    ["M9", 74.2, 67.0], ["M9", 66.2, 75.0], ["M9", 74.2, 75.0], ["M9", 82.2, 75.0], ["M9", 74.2, 83.0],
    ["M9", 114.2, 67.0], ["M9", 106.2, 75.0], ["M9", 114.2, 75.0], ["M9", 122.2, 75.0], ["M9", 114.2, 83.0],
]
