# 3.5 ns ahead of the ring clock's tree, over its 3 ns of insertion
set_clock_latency -source 3500 [get_clocks ring_clk]
