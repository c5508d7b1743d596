include = "signoff/txs_bank.limits.toml"
design = "designs/txs_bank.json"

[files]
synth = "build/txs_bank/synth/txs_bank.v"
def = "build/txs_bank/pnr/results/asap7/txs_bank/base/6_final.def"
gds = "build/txs_bank/pnr/results/asap7/txs_bank/base/6_final.gds"

# SRAM macros, with the project's models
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

# The constraints take the lane count from the environment
[[mode]]
name = "func"
sdc = ["constraints/txs_bank.sdc"]
vars = { DECODER_LANES = "4" }

[[mode]]
name = "shift"
sdc = ["constraints/txs_bank_shift.sdc", "constraints/txs_bank.sdc"]
vars = { DECODER_LANES = "4" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after placement, so the synthesized netlist leaves scan_in unread and scan_out tied low"

# Port budgets, as derived in constraints/txs_bank.sdc
[[timing.port]]
name = ["hold_miss", "hold_stall"]
input_ns = [-0.005, 0.4]

[[timing.port]]
name = ["lkp_*"]
input_ns = [0.025, 0.4]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.095, 0.4]

[[timing.port]]
name = ["fill_valid", "fill_plane", "fill_data"]
input_ns = [0.025, 0.43]

[[timing.port]]
name = ["scan_en", "scan_in"]
input_ns = [-0.046, 0.65]

[[timing.port]]
name = ["miss_hold"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["miss_luma", "miss_chroma", "miss_sweep", "fill_luma_addr", "fill_chroma_addr"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["tex_luma", "tex_chroma"]
output_ns = [0.0, 0.57]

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
