# Ilorin-MXU partition sign-off, 1 GHz speed grade
include = "signoff/mxu_partition_1ghz.limits.toml"
design = "designs/mxu_partition_1ghz.json"
patience = 2

[vars]
layout = "build/layout/mxu_partition_1ghz"

[files]
synth = "build/synth/mxu_partition_1ghz/mxu_partition.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Accumulator register files
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Spine memories around the partition in the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mxu_partition_1ghz.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mxu_partition_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_partition_1ghz.sdc"]

# Port budgets
# Every input arrives by 60% of the core period and every output leaves by 40%, so the outside
# takes 60% either way. The spine's budgets to the partition pins are the complement.
# The inputs that the spine drives from its registers arrive no earlier than a hold budget after the
# partition's clock, set at each corner in the constraints (Implementation plan, section Timing budgets);
# each entry bounds the constraints' minimum input delay by the largest of its corners, the slow one's.
[[timing.port]]
name = "op_*"
input_ns = [0.080, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "drain_read"
input_ns = [0.090, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "drain_tile"
input_ns = [0.090, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "drain_addr*"
input_ns = [0.090, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "bist_*"
input_ns = [0.130, 0.600]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.200, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan, so the chains exist only in the layout"

# Test mode at the partition's pins
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes synchronously from the spine, whose synchronizers test mode bypasses, so no logic inside reads the pin, which stays in the partition's pin list"
