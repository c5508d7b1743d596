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
Survivor 24 is caught. Survivors 28 and 92 remained. Both were later shown
by formal proofs to change no port under the interface's rules (section
Survivors 28 and 92 below), so no bench case can catch them.

The landing check on commit 33bc1ab repeated the three partitions' bench
runs (each level's configuration runs the top's bench where the partition
stands), the four-state reset check and the mutant draw, all passing, in
7 minutes 19 seconds with the bank and filter placements and the early
sign-off of every level.

Survivors 28 and 92
-------------------

Survivor 28 inverts the reset of chroma_first, the decoder's record of
which plane's beat came first, so out of reset it always reads 0 and a bank
with both beat registers full serves luma first. That differs from the
original only if a chroma beat is loaded before the luma beat of the same
bank. Survivor 92 drops the reset term from the enable of the clock gate of
the not-recently-used bits, so a core reset leaves them as they were. A
stale bit is read only when both ways of its set are valid.

Neither needed a new bench case. The interface (section Fill request and
fill data) sends a bank's luma request ahead of its chroma request and asks
for one beat a request, in request order, and no beat for a request made
before a core reset. The core names the bank and plane of each beat from its
own request FIFO, so the memory side chooses only the timing, and the bench
already varies it (latencies of 1 to 60 cycles, fill_req_ready at 70 to 100%,
spurious beats with nothing outstanding, beats offered during reset). For 92
the specification (sections Victims and Tag sweep) clears the bits at reset
and on every lkp_sweep, and the top holds req_ready low while a bank sweeps.
Both claims were therefore proved instead (tb/proofs, ``make mutant-proofs``),
with the RTL unchanged from commit fb61c9d. The mutated copies are made by sed
from rtl/ on every run. Clock gates are turned into clock enables of the one
clock for the proofs, and scan_en and test_mode are held at 0.

====================  ===========================================  =====================  ======
Proof                 Unit and rules                               Engine, result         Time
====================  ===========================================  =====================  ======
top_env sweep         txs_top with the filter, ring node and       PDR, PASS              12 s
                      SRAM read data free. rst_n low at power-up
                      and for 8 cycles or more; the memory side
                      answers only requests made since its reset.
                      Shows that no lookup reaches a bank that
                      sweeps.
top_env order         The same, with lookups and tag compare       k-induction, depth 1,  53 s
                      results free as well. Shows that no luma     PASS
                      beat reaches a bank whose chroma pair waits
                      or decodes, with invariants on the flags,
                      the request FIFO and the beat registers.
decoder_miter mutant  Original and mutated txs_bank_decoder on     scorr and PDR, PASS    9 s
                      the same beats, luma beats masked while the
                      original holds a chroma pair (the order
                      shown above), from all zeros.
plane_miter mutant    txs_bank with a mutated copy of each plane   k-induction, depth 4,  20 s
                      fed from the original plane's own port       PASS
                      signals, tag SRAM contents kept, the bank's
                      miss_hold fed back to hold_miss, lookups
                      masked while the bank sweeps (shown above).
                      Every plane output is compared in every
                      cycle, the tag write data where the tag
                      SRAM writes.
====================  ===========================================  =====================  ======

Every proof was also run on inputs that it must reject, kept in tests/cases,
and each ended in a counterexample (FAIL), the miters' and the order check's
on an output:

========================  ===============================================  ======
Run                       Bad input                                        Time
========================  ===============================================  ======
top_env sweep_bad         request port stays ready while the banks sweep   19 s
top_env order_bad         fill arbiter serves the highest flag first       10 s
decoder_miter unordered   mutant 28 with the fill order dropped            19 s
decoder_miter bad         first-plane record inverted                      24 s
plane_miter unswept       mutant 92 with lookups allowed during the sweep  12 s
plane_miter bad           hit record names the way that was hit            3 s
========================  ===============================================  ======

``make mutant-proofs`` ran all ten on commit 3ca63d9 in 3 minutes 1 second
(``proofs: 10 passed, 0 failed``). Run with a 2-second time-out, it reported
every run as TIMEOUT and failed, as it must. It takes longer than a minute,
so the landing check leaves it out.

The proofs hold together by an argument that no tool checks. The decoder and
plane miters assume the fill order and the sweep rule, and the top proofs
show both on the original design. A bank built with a mutant runs the same
trace as the original until its outputs first differ, and up to that cycle
the original obeys both rules, so the miters apply and no difference can
arise. The miters start from all zeros, as the sign-off's own proofs do,
and the top proofs from any state followed by the power-up reset. The free
filter, ring node, SRAM read data, lookups and compare results give the top
proofs more behaviour than the design has, which cannot hide a violation.

The sign-off's mutant draw was repeated on commit 1532162 (``signoff run
signoff/txs_top.toml --only mutants -j 4``, 253 s) and passed, 2 of 2 items.
It caught 29 of 30 drawn over all modules (two more were set aside by rule
and redrawn) and 19 of 20 in control logic (one more was shown equivalent by
its own proof). The same two survive, since its proof starts from zeros
without the interface's rules and stays undecided::

   survivor 25 (all): rtl/txs_bank_decoder.sv:241: u_bank0.u_chroma.rst_n inverted in 'if (!rst_n) begin', in the logic of u_bank2.u_decoder.chroma_first
   survivor 92 (control): rtl/txs_bank_plane.sv:174: '!rst_n' stuck at 0, in the logic of u_bank1.u_luma.u_nru_gate.enable

Survivor 25 is the same change as survivor 28 of the earlier draw, under a
new number. Both stay in the draw's report, and are answered by the proofs
above rather than by a bench case.

