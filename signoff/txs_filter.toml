include = "signoff/txs_filter.limits.toml"
design = "designs/txs_filter.json"

[files]
synth = "build/txs_filter/synth/txs_filter.v"
def = "build/txs_filter/pnr/results/asap7/txs_filter/base/6_final.def"
gds = "build/txs_filter/pnr/results/asap7/txs_filter/base/6_final.gds"

# SRAM macros of the banks, which the testbench simulates around the filter
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/txs_filter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_filter_shift.sdc", "constraints/txs_filter.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after placement, so the synthesized netlist leaves scan_in unread and scan_out tied low"

# Port budgets, as derived in constraints/txs_filter.sdc
[[timing.port]]
name = ["hold_miss", "hold_stall"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.11, 0.3]

[[timing.port]]
name = ["smp_*"]
input_ns = [0.12, 0.4]

[[timing.port]]
name = ["mat_*"]
input_ns = [0.085, 0.4]

[[timing.port]]
name = ["tex_*"]
input_ns = [0.08, 0.6]

[[timing.port]]
name = ["res_ready"]
input_ns = [-0.058, 0.55]

[[timing.port]]
name = ["scan_en", "scan_in"]
input_ns = [-0.049, 0.65]

[[timing.port]]
name = ["stall_full"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["res_valid", "res_data"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power over the workload's sustained hits, whose bounds the bench prints
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
