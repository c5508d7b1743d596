Bench, coverage and mutants on the RTL
======================================

Power-up reset (failed, then fixed in the specification)
--------------------------------------------------------

The first full pass of the nine bench runs on RTL commit 78e8228 failed
only in the power-up run, on two of seven seeds in Verilator and on every
seed in four states::

   cycle 157: chroma fill address 1a89099a4e names window 0d4, which no configuration in force holds
   cycle 150: control output unknown: req_ready x fill_req_valid x

With both resets at their minimum lengths the core left reset about 12 ns
after they were asserted, while the ring reset acts only at its second or
third ring_clk edge (20 to 30 ns). In between, the core's synchroniser saw
the ring's commit request in its power-up state and took a commit of an
unknown snapshot. The core cannot tell this from a request that stayed high
through a core reset alone, which it must serve (design review R2-2), so
the fix is a power-up rule: rst_n stays low until ring_rst_n is released.
The specification, the interface and both benches were changed to it
(commit 6d21ba9). After it, all nine runs passed in Verilator (2.0 s
together) and in four states, and the four-state reset check passed.

========================  ===============  ==============
Run                       Before (78e8228) After (6d21ba9)
========================  ===============  ==============
powerup, Verilator        2 of 7 seeds     pass, 7 of 7
                          fail
powerup, four states      fail             pass
four-state reset check    fail             pass
other eight runs          pass             pass
========================  ===============  ==============

Sign-off's bench, coverage and mutants
--------------------------------------

On commit 5e146dd, ``signoff run signoff/txs_top.toml --only
lock,design,bench`` passed (13 of 13 bench items, 44 s) with
bench_hit_throughput_pct = 100 and bench_hit_latency_cycles = 11, and
``--only mutants,coverage`` passed both checks (coverage 3 of 3 items,
mutants 2 of 2). Three mutants survived the draw::

   survivor 24 (all): rtl/txs_top_ring.sv:114: u_ring.write_address[7] stuck at 0 in 'write_address == 8'(16 * d + b / 8)'
   survivor 28 (all): rtl/txs_bank_decoder.sv:241: u_bank0.u_chroma.rst_n inverted in 'if (!rst_n) begin'
   survivor 92 (control): rtl/txs_bank_plane.sv:174: '!rst_n' stuck at 0, in the logic of u_bank1.u_luma.u_nru_gate.enable

Survivor 24 lets a write to the matrix, offsets or window land in the
descriptor staging too, which no run catches because every run writes the
descriptors after such a write. Survivor 28 changes which of a luma and a
chroma beat the decoder serves first. Survivor 92 stops reset from
clearing the not-recently-used bits; the bit matters only when both ways of
a set are valid, and the second allocation has written it by then, so no
port shows it. The bench then got two directed checks (commit after 6123848): a packet
over every address from 0x80 up, whose bytes are the complement of the
descriptor bytes 128 below them, followed by samples that show every
descriptor field; and the exact result cycle of a sample that misses both
planes in one bank, with the beats 1 to 4 cycles apart. The next draw
(same seed) caught 29 of 30 over all modules and 19 of 20 in control logic.
Survivor 24 is caught. Survivors 28 and 92 remain: within one bank the luma
beat always arrives before the chroma beat (requests go out luma first and
responses return in request order), so the decoder's record of the first
plane never decides anything, and the not-recently-used bits are always
written by an allocation before a victim choice reads them. Both are listed
as weaknesses that no port shows; the design was left as it is.

The landing check on commit 33bc1ab repeated the three partitions' bench
runs (each level's configuration runs the top's bench where the partition
stands), the four-state reset check and the mutant draw, all passing, in
7 minutes 19 seconds with the bank and filter placements and the early
sign-off of every level.
