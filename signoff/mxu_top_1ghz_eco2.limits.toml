# Ilorin-MXU top level, 1 GHz speed grade after ECO 2: the same limits as the grade's top
kind = "block"
kit = "asap7"

# Spine estimate 14,000 cells; ceiling at twice that
cells = 28000

# IR drop 2.5% per rail, shared with the partition's 0.6%
[limits]
ir_drop_pct = 1.9

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.5

# Core clock at 1 GHz in functional and at-speed BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Micro-op port
[[timing.port]]
name = "uop_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Tile and scale load port
[[timing.port]]
name = "load_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Drain port to the vector register file
[[timing.port]]
name = "drain_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# APB at 45% of its period
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Sustained rate: 64 MACs a cycle, one 32x32x64 pass in 1,024 cycles
[[goal]]
figure = "bench_pass_cycles"
max = 1024

# Full-rate load and drain ports of ECO 1
[[goal]]
figure = "bench_load_element_cycles"
max = 128

[[goal]]
figure = "bench_load_pass_cycles"
max = 160

[[goal]]
figure = "bench_drain_tile_cycles"
max = 128

# Outline at RTL freeze: partitions at 52% utilization, channels of at most 10 um, about 1.4:1
[[goal]]
figure = "die_area_um2"
max = 50845
