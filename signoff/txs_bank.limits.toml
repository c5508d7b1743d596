# Cache bank partition, placed four times at the top.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# Specified macro power, on top of each macro's Liberty
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_64x256 = 6.0
fakeram7_128x64 = 2.0
fakeram_32x46 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline that 50% utilization gives on the frozen RTL's final layout
[[goal]]
figure = "die_area_um2"
max = 10800
