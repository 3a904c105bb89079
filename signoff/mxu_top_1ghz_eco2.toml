# Ilorin-MXU top-level sign-off, 1 GHz speed grade after ECO 2, a change in metal and via layers alone
# The crossing of the spare flops that the change takes is written by the patch script
include = ["signoff/mxu_top_1ghz_eco2.limits.toml", "signoff/mxu_top_1ghz_eco2.spares.toml"]
design = "designs/mxu_top_1ghz_eco2.json"
patience = 3

[vars]
layout = "build/layout/mxu_top_1ghz_eco2"
start = "build/layout/mxu_top_1ghz"
partition_views = "build/layout/mxu_partition_1ghz/views"

# The synthesized netlist of the doubly patched RTL, which sign-off proves the ECO'd layout equal to
[files]
synth = "build/synth/mxu_top_1ghz_eco2/mxu_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# A change in metal and via layers alone on the grade's routed top: every cell, fill cell and tap stays as it is and
# where it is, the clock tree keeps its cells, places and sinks, and the pins and outline stay those of the slot
[frozen]
start = "$start/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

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
sdc = ["constraints/mxu_top_1ghz.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mxu_top_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_top_1ghz.sdc"]

# The partitions' views carry the sign-off derates in every arc, so their instances take none of their own
[timing]
depth_derates = "the partition's timing views hold the 5% early and late derates of its cells and nets, and 10% on its accumulator macros, in every arc, so the top sets the partition's derate to 1.0 to avoid counting them twice"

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

# Port bits that the interface guide leaves unread
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]",
  "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
  "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "uop_data[20]", "uop_data[21]", "uop_data[22]",
  "uop_data[23]", "uop_data[24]", "uop_data[25]", "uop_data[26]", "uop_data[27]", "uop_data[28]",
  "uop_data[29]", "uop_data[30]", "uop_data[31]", "uop_data[32]", "uop_data[33]", "uop_data[34]",
  "uop_data[35]", "uop_data[36]", "uop_data[37]", "uop_data[38]", "uop_data[39]", "uop_data[40]",
  "uop_data[41]", "uop_data[42]", "uop_data[43]", "uop_data[44]", "uop_data[45]", "uop_data[46]",
  "uop_data[47]", "uop_data[48]", "uop_data[49]", "uop_data[50]", "uop_data[51]", "uop_data[52]",
  "uop_data[53]", "uop_data[54]", "uop_data[55]", "uop_data[56]", "uop_data[57]", "uop_data[58]",
  "uop_data[59]", "uop_data[60]", "uop_data[61]", "uop_data[62]", "uop_data[63]"
]
reason = "micro-op bits 63:20 are ignored, register addresses are word addresses so apb_paddr[1:0] is ignored, and the writable register fields are CONTROL bits 1:0 and BIST_CONTROL bit 0"

# Supply feed from the core's bumps
# The bumps are 16 um pads, 50 um apart for each rail, in rows 50 um apart from y = 25 um, VSS from x = 25 um and
# VDD from x = 50 um, between them. Each feeds the M9 straps of its rail that lie wholly beneath it (VDD at 6.28 um
# and VSS at 3.08 um, then every 6.4 um), at the pad's middle and 7.5 um to either side. The arrays are written by
#   scripts/bump_sources.py --die 272.916 186.3 --vdd-first 50 --vss-first 25 --vdd-strap 6.28 --vss-strap 3.08 \
#     --config signoff/mxu_top.toml
# VSS stands on the columns from x = 25 um, because the analysis takes each partition's current at its centre line,
# and with VDD there both partition columns stood nearer a fed VDD strap than a fed VSS one (run T8: VSS 1.85%,
# VDD 1.25%).
[power]
sources.VDD = [
  ["M9", 44.68, 17.5], ["M9", 44.68, 25], ["M9", 44.68, 32.5], ["M9", 51.08, 17.5],
  ["M9", 51.08, 25], ["M9", 51.08, 32.5], ["M9", 44.68, 67.5], ["M9", 44.68, 75],
  ["M9", 44.68, 82.5], ["M9", 51.08, 67.5], ["M9", 51.08, 75], ["M9", 51.08, 82.5],
  ["M9", 44.68, 117.5], ["M9", 44.68, 125], ["M9", 44.68, 132.5], ["M9", 51.08, 117.5],
  ["M9", 51.08, 125], ["M9", 51.08, 132.5], ["M9", 44.68, 167.5], ["M9", 44.68, 175],
  ["M9", 44.68, 182.5], ["M9", 51.08, 167.5], ["M9", 51.08, 175], ["M9", 51.08, 182.5],
  ["M9", 95.88, 17.5], ["M9", 95.88, 25], ["M9", 95.88, 32.5], ["M9", 102.28, 17.5],
  ["M9", 102.28, 25], ["M9", 102.28, 32.5], ["M9", 95.88, 67.5], ["M9", 95.88, 75],
  ["M9", 95.88, 82.5], ["M9", 102.28, 67.5], ["M9", 102.28, 75], ["M9", 102.28, 82.5],
  ["M9", 95.88, 117.5], ["M9", 95.88, 125], ["M9", 95.88, 132.5], ["M9", 102.28, 117.5],
  ["M9", 102.28, 125], ["M9", 102.28, 132.5], ["M9", 95.88, 167.5], ["M9", 95.88, 175],
  ["M9", 95.88, 182.5], ["M9", 102.28, 167.5], ["M9", 102.28, 175], ["M9", 102.28, 182.5],
  ["M9", 147.08, 17.5], ["M9", 147.08, 25], ["M9", 147.08, 32.5], ["M9", 153.48, 17.5],
  ["M9", 153.48, 25], ["M9", 153.48, 32.5], ["M9", 147.08, 67.5], ["M9", 147.08, 75],
  ["M9", 147.08, 82.5], ["M9", 153.48, 67.5], ["M9", 153.48, 75], ["M9", 153.48, 82.5],
  ["M9", 147.08, 117.5], ["M9", 147.08, 125], ["M9", 147.08, 132.5], ["M9", 153.48, 117.5],
  ["M9", 153.48, 125], ["M9", 153.48, 132.5], ["M9", 147.08, 167.5], ["M9", 147.08, 175],
  ["M9", 147.08, 182.5], ["M9", 153.48, 167.5], ["M9", 153.48, 175], ["M9", 153.48, 182.5],
  ["M9", 198.28, 17.5], ["M9", 198.28, 25], ["M9", 198.28, 32.5], ["M9", 204.68, 17.5],
  ["M9", 204.68, 25], ["M9", 204.68, 32.5], ["M9", 198.28, 67.5], ["M9", 198.28, 75],
  ["M9", 198.28, 82.5], ["M9", 204.68, 67.5], ["M9", 204.68, 75], ["M9", 204.68, 82.5],
  ["M9", 198.28, 117.5], ["M9", 198.28, 125], ["M9", 198.28, 132.5], ["M9", 204.68, 117.5],
  ["M9", 204.68, 125], ["M9", 204.68, 132.5], ["M9", 198.28, 167.5], ["M9", 198.28, 175],
  ["M9", 198.28, 182.5], ["M9", 204.68, 167.5], ["M9", 204.68, 175], ["M9", 204.68, 182.5],
  ["M9", 243.08, 17.5], ["M9", 243.08, 25], ["M9", 243.08, 32.5], ["M9", 249.48, 17.5],
  ["M9", 249.48, 25], ["M9", 249.48, 32.5], ["M9", 255.88, 17.5], ["M9", 255.88, 25],
  ["M9", 255.88, 32.5], ["M9", 243.08, 67.5], ["M9", 243.08, 75], ["M9", 243.08, 82.5],
  ["M9", 249.48, 67.5], ["M9", 249.48, 75], ["M9", 249.48, 82.5], ["M9", 255.88, 67.5],
  ["M9", 255.88, 75], ["M9", 255.88, 82.5], ["M9", 243.08, 117.5], ["M9", 243.08, 125],
  ["M9", 243.08, 132.5], ["M9", 249.48, 117.5], ["M9", 249.48, 125], ["M9", 249.48, 132.5],
  ["M9", 255.88, 117.5], ["M9", 255.88, 125], ["M9", 255.88, 132.5], ["M9", 243.08, 167.5],
  ["M9", 243.08, 175], ["M9", 243.08, 182.5], ["M9", 249.48, 167.5], ["M9", 249.48, 175],
  ["M9", 249.48, 182.5], ["M9", 255.88, 167.5], ["M9", 255.88, 175], ["M9", 255.88, 182.5],
]
sources.VSS = [
  ["M9", 22.28, 17.5], ["M9", 22.28, 25], ["M9", 22.28, 32.5], ["M9", 28.68, 17.5],
  ["M9", 28.68, 25], ["M9", 28.68, 32.5], ["M9", 22.28, 67.5], ["M9", 22.28, 75],
  ["M9", 22.28, 82.5], ["M9", 28.68, 67.5], ["M9", 28.68, 75], ["M9", 28.68, 82.5],
  ["M9", 22.28, 117.5], ["M9", 22.28, 125], ["M9", 22.28, 132.5], ["M9", 28.68, 117.5],
  ["M9", 28.68, 125], ["M9", 28.68, 132.5], ["M9", 22.28, 167.5], ["M9", 22.28, 175],
  ["M9", 22.28, 182.5], ["M9", 28.68, 167.5], ["M9", 28.68, 175], ["M9", 28.68, 182.5],
  ["M9", 73.48, 17.5], ["M9", 73.48, 25], ["M9", 73.48, 32.5], ["M9", 79.88, 17.5],
  ["M9", 79.88, 25], ["M9", 79.88, 32.5], ["M9", 73.48, 67.5], ["M9", 73.48, 75],
  ["M9", 73.48, 82.5], ["M9", 79.88, 67.5], ["M9", 79.88, 75], ["M9", 79.88, 82.5],
  ["M9", 73.48, 117.5], ["M9", 73.48, 125], ["M9", 73.48, 132.5], ["M9", 79.88, 117.5],
  ["M9", 79.88, 125], ["M9", 79.88, 132.5], ["M9", 73.48, 167.5], ["M9", 73.48, 175],
  ["M9", 73.48, 182.5], ["M9", 79.88, 167.5], ["M9", 79.88, 175], ["M9", 79.88, 182.5],
  ["M9", 118.28, 17.5], ["M9", 118.28, 25], ["M9", 118.28, 32.5], ["M9", 124.68, 17.5],
  ["M9", 124.68, 25], ["M9", 124.68, 32.5], ["M9", 131.08, 17.5], ["M9", 131.08, 25],
  ["M9", 131.08, 32.5], ["M9", 118.28, 67.5], ["M9", 118.28, 75], ["M9", 118.28, 82.5],
  ["M9", 124.68, 67.5], ["M9", 124.68, 75], ["M9", 124.68, 82.5], ["M9", 131.08, 67.5],
  ["M9", 131.08, 75], ["M9", 131.08, 82.5], ["M9", 118.28, 117.5], ["M9", 118.28, 125],
  ["M9", 118.28, 132.5], ["M9", 124.68, 117.5], ["M9", 124.68, 125], ["M9", 124.68, 132.5],
  ["M9", 131.08, 117.5], ["M9", 131.08, 125], ["M9", 131.08, 132.5], ["M9", 118.28, 167.5],
  ["M9", 118.28, 175], ["M9", 118.28, 182.5], ["M9", 124.68, 167.5], ["M9", 124.68, 175],
  ["M9", 124.68, 182.5], ["M9", 131.08, 167.5], ["M9", 131.08, 175], ["M9", 131.08, 182.5],
  ["M9", 169.48, 17.5], ["M9", 169.48, 25], ["M9", 169.48, 32.5], ["M9", 175.88, 17.5],
  ["M9", 175.88, 25], ["M9", 175.88, 32.5], ["M9", 169.48, 67.5], ["M9", 169.48, 75],
  ["M9", 169.48, 82.5], ["M9", 175.88, 67.5], ["M9", 175.88, 75], ["M9", 175.88, 82.5],
  ["M9", 169.48, 117.5], ["M9", 169.48, 125], ["M9", 169.48, 132.5], ["M9", 175.88, 117.5],
  ["M9", 175.88, 125], ["M9", 175.88, 132.5], ["M9", 169.48, 167.5], ["M9", 169.48, 175],
  ["M9", 169.48, 182.5], ["M9", 175.88, 167.5], ["M9", 175.88, 175], ["M9", 175.88, 182.5],
  ["M9", 220.68, 17.5], ["M9", 220.68, 25], ["M9", 220.68, 32.5], ["M9", 227.08, 17.5],
  ["M9", 227.08, 25], ["M9", 227.08, 32.5], ["M9", 220.68, 67.5], ["M9", 220.68, 75],
  ["M9", 220.68, 82.5], ["M9", 227.08, 67.5], ["M9", 227.08, 75], ["M9", 227.08, 82.5],
  ["M9", 220.68, 117.5], ["M9", 220.68, 125], ["M9", 220.68, 132.5], ["M9", 227.08, 117.5],
  ["M9", 227.08, 125], ["M9", 227.08, 132.5], ["M9", 220.68, 167.5], ["M9", 220.68, 175],
  ["M9", 220.68, 182.5], ["M9", 227.08, 167.5], ["M9", 227.08, 175], ["M9", 227.08, 182.5],
]
