# Ilorin-MXU partition, 1 GHz speed grade: the partition's limits with the core clock at 1.0 ns
kind = "block"
kit = "asap7"

# Partition estimate 25,000 cells; ceiling at twice that
cells = 50000

# Partition share of the 2.5% IR-drop limit
[limits]
ir_drop_pct = 0.6

# Signals and power on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Accumulator macro power for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0

# Core clock at 1 GHz in functional and at-speed BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: 52% utilization at placement
[[goal]]
figure = "die_area_um2"
max = 6639
