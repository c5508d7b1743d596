include = "signoff/txs_bank_l8.limits.toml"
design = "designs/txs_bank_l8_eco.json"

# The bank with the late change: the base bank's routed layout with the ECO
# patch, against the synthesis of the patched RTL
[files]
synth = "build/l8/txs_bank_eco/synth/txs_bank.v"
def = "build/l8/txs_bank_eco/pnr/results/asap7/txs_bank/eco/6_final.def"
gds = "build/l8/txs_bank_eco/pnr/results/asap7/txs_bank/eco/6_final.gds"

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
vars = { DECODER_LANES = "8" }

[[mode]]
name = "shift"
sdc = ["constraints/txs_bank_shift.sdc", "constraints/txs_bank.sdc"]
vars = { DECODER_LANES = "8" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after placement, so the synthesized netlist leaves scan_in unread and scan_out tied low"

# Port budgets, as derived in constraints/txs_bank.sdc, with the minimum
# input delays of eight decoder lanes
[[timing.port]]
name = ["hold_miss", "hold_stall"]
input_ns = [-0.005, 0.4]

[[timing.port]]
name = ["lkp_*"]
input_ns = [0.010, 0.4]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.085, 0.4]

[[timing.port]]
name = ["fill_valid", "fill_plane", "fill_data"]
input_ns = [0.045, 0.43]

[[timing.port]]
name = ["scan_en", "scan_in"]
input_ns = [-0.045, 0.65]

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

# The late change in metal and via layers alone: the base routed bank's
# cells in their places, spares and fill included, with new wiring only
[frozen]
start = "build/l8/txs_bank/pnr/results/asap7/txs_bank/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# Size of the patch
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_resized"
max = 200

# Power over the workload's sustained hits, whose bounds the bench prints
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
