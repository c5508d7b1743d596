include = "signoff/txs_top_l8.limits.toml"
design = "designs/txs_top_l8.json"

[files]
synth = "build/l8/txs_top/synth/txs_top.v"
def = "build/l8/txs_top/pnr/results/asap7/txs_top/base/6_final.def"
gds = "build/l8/txs_top/pnr/results/asap7/txs_top/base/6_final.gds"

# SRAM macros inside the banks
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

# Partitions, by their placed views
[[macro]]
name = "txs_bank"
lef = "build/l8/txs_bank/pnr/views/txs_bank.lef"
gds = "build/l8/txs_bank/pnr/results/asap7/txs_bank/base/6_final.gds"
lib = { slow = "build/l8/txs_bank/pnr/views/txs_bank_slow.lib", typical = "build/l8/txs_bank/pnr/views/txs_bank_typical.lib", fast = "build/l8/txs_bank/pnr/views/txs_bank_fast.lib" }

[[macro]]
name = "txs_filter"
lef = "build/txs_filter/pnr/views/txs_filter.lef"
gds = "build/txs_filter/pnr/results/asap7/txs_filter/base/6_final.gds"
lib = { slow = "build/txs_filter/pnr/views/txs_filter_slow.lib", typical = "build/txs_filter/pnr/views/txs_filter_typical.lib", fast = "build/txs_filter/pnr/views/txs_filter_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/txs_top_func.sdc", "constraints/txs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_top_shift.sdc", "constraints/txs_top.sdc"]

# Scan and test mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own chains are stitched after placement, so the synthesized netlist leaves their scan_in bits unread and scan_out bits tied low"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_request"]
reason = "commit request from the ring node, through the two-flop synchroniser u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_ack"]
reason = "commit acknowledge from the core, through the two-flop synchroniser u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot0", "u_ring.snapshot1", "u_ring.commit_select", "u_ring.invalidate0", "u_ring.invalidate1"]
reason = "snapshot buffers, select bit and invalidate flags, held while the request is high and copied by the core only after its synchronised request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a two-flop synchroniser in its own domain"

# In shift mode scan_en is free, so the capture paths are searched too
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with test_mode high the raw resets bypass the synchronisers, so that the tester controls the resets: ring_rst_n reaches the ring registers and ring_out, rst_n the core reset pipeline; the constraints bound each bypass to half the 10 ns shift period"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test and only selects the reset bypass"

# Reserved request bits
[[allow]]
what = "unread_input"
names = ["req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]"]
reason = "bits 55:51 of a sample request are reserved and ignored"

# Power over the workload's sustained hits, whose bounds the bench prints
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
