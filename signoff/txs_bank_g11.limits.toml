# Cache bank partition, placed four times at the top: the 1.1 GHz grade.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# Specified macro power, on top of each macro's Liberty, scaled to 1.1 GHz
[power.macro_mw]
fakeram_256x128 = 6.6
fakeram7_64x256 = 6.6
fakeram7_128x64 = 2.2
fakeram_32x46 = 2.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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
