# Sampler top, 1.1 GHz grade: own logic, ring node and the five partitions.
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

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

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Ring ports: 40% of the ring period
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# Fill data inputs
[[timing.port]]
name = ["fill_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Sample request inputs
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Fill request and result outputs
[[timing.port]]
name = ["fill_req_*", "res_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Every other port in functional mode, with the boundary driver and load
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift: 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Hit throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_hit_throughput_pct"
min = 100

[[goal]]
figure = "bench_hit_latency_cycles"
max = 13

# Outline of the 2.5:1 top around two bank columns and the filter
[[goal]]
figure = "die_area_um2"
max = 101000
