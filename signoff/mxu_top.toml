# Ilorin-MXU top-level sign-off
include = "signoff/mxu_top.limits.toml"
design = "designs/mxu_top.json"
patience = 3

[vars]
layout = "build/layout/mxu_top"
partition_views = "build/layout/mxu_partition/views"

[files]
synth = "build/synth/mxu_top/mxu_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Element banks
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Scale banks
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Accumulator register files inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Hardened partition, placed four times
[[macro]]
name = "mxu_partition"
lef = "$partition_views/mxu_partition.lef"
gds = "$partition_views/mxu_partition.gds"
lib = { slow = "$partition_views/mxu_partition_slow.lib", typical = "$partition_views/mxu_partition_typical.lib", fast = "$partition_views/mxu_partition_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mxu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mxu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_top.sdc"]

# BIST status, registered on pclk, at 45% of its period like the APB port
[[timing.port]]
name = "bist_*"
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan and test ports at a fifth of their clock's period
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Clock and reset pins, driven like the other inputs
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# APB in shift, as in the other modes
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Core ports in shift keep their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_registers.uop_enable"]
reason = "CONTROL.UOP_ENABLE is a level that changes only on an APB write, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_registers.bist_request", "u_control.u_bist_controller.acknowledge"]
reason = "BIST start request and its acknowledge are levels of a four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_unit_status_sync.request_toggle", "u_control.u_unit_status_sync.acknowledge_toggle"]
reason = "toggle request and acknowledge that sample the idle and error status into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_unit_status_sync.snapshot"]
reason = "the status snapshot stays still from its request toggle until the acknowledge returns, and pclk takes it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bist_controller.result", "u_control.u_bist_controller.refused"]
reason = "the BIST result and refusal are held while the acknowledge is high, and pclk takes them under the synchronized acknowledge"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each reset pin is asynchronous and reaches only its two-flop reset synchronizers, one in each clock domain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan, so the chains exist only in the layout"
