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

========================  ================  ==============
Run                       Before (78e8228)  After (6d21ba9)
========================  ================  ==============
powerup, Verilator        2 of 7 seeds      pass, 7 of 7
                          fail
powerup, four states      fail              pass
four-state reset check    fail              pass
other eight runs          pass              pass
========================  ================  ==============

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


Partition draws
---------------

The bank's and the filter's sign-off configurations draw their own mutants
on the partition RTL and simulate each one in the top's bench, with the
mutated partition standing at u_bank0 or u_filter. After the directed
checks above, these draws left six survivors, and the bank's four came back
unchanged on the revision with the late change::

   bank survivor 91 (control): rtl/txs_bank.sv:171: 'sweep_count[6:5] == 2'b00' inverted, in the logic of chroma_sweep_write
   bank survivor 93 (control): rtl/txs_bank_decoder.sv:238: u_decoder.chroma_first stuck at 1 in 'fill_valid ? !fill_plane : chroma_first', in the logic of u_decoder.chroma_first_next
   bank survivor 99 (control): rtl/txs_bank.sv:197: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of alloc_count (Yosys's $mux, pin A, bit 1 of 2)
   bank survivor 107 (control): rtl/txs_bank_decoder.sv:240: u_decoder.chroma_first stuck at 0
   filter survivor 8 (all): rtl/txs_filter.sv:64: bit 1 of a constant inverted in 'signed'({upper, 8'h00}) + step * signed'({1'b0, weight}) + 24'sd32768', in the logic of vertical_value (Yosys's $add, pin B, bit 1 of 17)
   filter survivor 105 (control): rtl/txs_filter_result.sv:50: '!entry_valid[i]' stuck at 1, in the logic of u_result.g_entry[3].u_gate.enable

The RTL and the draws were left as they were. All six are answered:

==========  ==========================================  =======================
Survivor    Outcome                                     Where
==========  ==========================================  =======================
bank 93     proved harmless under the fill rules        decoder_miter mutant93
bank 107    proved harmless under the fill rules        decoder_miter mutant107
filter 105  proved harmless with hold_stall returned    result_miter mutant
filter 8    caught by a new check in the vectors run    check_rounding
bank 91     proved harmless under the commit rules      sweep_miter mutant
bank 99     proved harmless under the reset rule        reset_miter edge, window
==========  ==========================================  =======================

Bank survivors 93 and 107
~~~~~~~~~~~~~~~~~~~~~~~~~

Both change the decoder's first-plane record. Survivor 93 reads the record
as 1 in its own hold term, so it sets on every edge without a beat.
Survivor 107 holds it at 0 for both of its readers, the job choice and the
next-step choice. The record only matters while both beat registers are
loaded.

The decoder miter of survivor 28, as it stood, proved survivor 107 (10 s)
but not survivor 93. Its run on survivor 93 ended in a counterexample of five steps, in which a second
luma beat replaced a full luma block that was still decoding with a flat one,
so the step count ran past the luma's last step while a chroma pair waited.
That needs two beats for one luma request. The interface (section Fill
request and fill data) asks for one beat a request, and the bank raises one
request for each rising flag and clears the flag only when the block is
stored, so no beat reaches a beat register that is still loaded. The top
order proof already kept a delivered beat apart from a loaded one in its
invariant, and its checked fill order now states this as well. The runs for
93 and 107 then mask any beat into a loaded register on top of the luma
order, and both pass. With that rule, both registers are loaded only when a
chroma pair arrives during a luma decode, which ends within the next cycle
at four lanes, so the record is never consulted with a different value.

Filter survivor 105
~~~~~~~~~~~~~~~~~~~

With the stuck term, entry 3 of the result buffer also loads on a write
that finds the buffer full without a read, which overwrites the last
result. The filter writes only at an edge that is not held, and the
interface (section Partition ports) returns the filter's own stall_full on
hold_stall, so a full buffer is never written. The proof (result_miter)
takes the whole filter with its hold_stall tied to its stall_full and a
mutated copy of the result buffer fed from the original buffer's port
signals. The results written into the buffer are left free, and res_valid,
res_data and full are compared in every cycle. The unheld run leaves
hold_stall free and fails, which shows that the rule is what the proof
rests on.

Filter survivor 8
~~~~~~~~~~~~~~~~~

The changed constant adds 32770 instead of 32768 before the column
blend's shift. The draw's mutated netlist shows that it is the Cb plane's
copy of the blend (the one whose result loses offset byte 1). The result
differs only when the blend's sum before rounding lies at 32766 or 32767
modulo 65536, for example texels 0 and 0 over 0 and 129 with wx = 1 and
wy = 254. The interface allows such texels and weights, but random
samples reach them about twice in 65536 per plane, and no run had.

The vectors run now ends with check_rounding. It sets a unit matrix with
zero offsets, so res_data carries the rounded Y, Cb and Cr unchanged, takes
each plane's four texels for random footprints from the reference model,
searches the 65536 weight pairs for a sum at the carry boundary, and sends
three such samples per plane. It fails if a plane finds none.

==============================================  ============================
Run (bench commit 428999a)                      Result
==============================================  ============================
vectors, Verilator, RTL as is                   pass, 0.27 s, 3, 3 and 3
                                                samples at the boundary
vectors, Verilator, Cb blend constant 32770     BENCH FAIL at cycle 18034,
(copy of the RTL outside the repository)        result ebaaf4ca, expected
                                                ebaaf3ca
==============================================  ============================

The check lives inside the existing run, so the designs' plusargs and the
run list are unchanged. On commit 428999a all nine runs passed in Verilator
(2.95 s together), ``signoff run signoff/txs_bank.toml --only bench -j 4``
passed 12 of 12 items in 45 s, and eco/tb.patch still applied to the changed
bench, with all ten runs of the late-change copy passing (``make eco-sim``,
2.68 s of runs).

Bank survivor 91
~~~~~~~~~~~~~~~~

Survivor 91 makes the chroma plane's sweep write its 32 sets three times
during sweep counts 32 to 127 instead of once during counts 0 to 31. Both
versions end every sweep with all chroma words zero. The chroma tags would
only be read during a sweep by a lookup or by an allocation still in
progress, and neither can happen. The top proof shows that no lookup reaches
a bank while it sweeps, and the specification (section Configuration commit)
applies a commit, and so pulses lkp_sweep, only once every stage up to the
sums stage is empty and requests are held off.

The proof (sweep_miter) puts the original and the mutated bank side by side
on the same ports, with the bank's own miss_hold returned on hold_miss as on
the top. Each copy keeps its own chroma tag SRAM, with power-up words that
need not agree. The decoder outputs and the read ports of the other three
SRAMs are left free and handed to both copies alike, which the miter backs
by asserting that both drive the same commands into those SRAMs. The
assumptions are the three rules above: no lookup while the bank sweeps, no
lookup and empty tag and data stages when lkp_sweep is high, and a plane's
block stored only while its fill is outstanding (interface, section Fill
request and fill data, one beat a request). The invariants state which
chroma sets each copy has cleared at a given sweep count and that the two
tag SRAMs agree outside a sweep. Every bank port is compared in every cycle,
and the proof closes by induction at depth 4. The bad input drops miss_sweep
from the chroma sweep write, so the sweep keeps writing set 0 after it ends,
and the same miter rejects it. Its counterexample runs through the first
sweep and ends at step 130, where a chroma lookup compared against the
unknown word of a port that was writing, so the two copies read different
chroma data SRAM addresses.

The miter keeps each SRAM model's read flop apart from the memory
(``memory -nordff``), so its read port really is unknown after an edge that
does not read. The plane miter of survivor 92 first merged the flop into
the memory's read port (``memory -nomap`` alone), so that its tag SRAM
ports held or read the addressed word, which is less than the macro model
allows. It now keeps the flops apart as well, and still closes by
induction at depth 4 with its invariants unchanged. Its unswept and bad
runs still end in counterexamples (figures under Proof runs below).

Bank survivor 99
~~~~~~~~~~~~~~~~

Survivor 99 resets alloc_count to 2 instead of 0. alloc_read and
alloc_write act only while the data stage holds a miss, which reset clears,
so the planes see nothing. miss_hold, however, rises at the first edge out
of every core reset, so the bank's own ports show the mutant and every
partition is held at the second edge.

A bench case cannot see that edge, because the specification fixes nothing
that it could move. req_ready stays low for the 128 cycles of the tag sweep
that follows every core reset (interface, section Sample request), and the
sweep counts on the free clock, so no lookup, sample or result is in the
pipeline when the held edge comes and the sweep still ends on time. A
lookup in the first cycle after a reset is not allowed at the ports. We
therefore proved instead that no top port shows the mutant.

The miter (tb/proofs/reset_miter.sv) holds two whole tops on the same
ports, the original and one with the mutated bank at u_bank0, where the
partition draw puts it. The ring node of each is cut out, and the mutant is
wired to the original's node outputs, since both nodes see the same ring
bytes and the same commit_ack, which is compared. The SRAM read ports of
the original are free and the mutant's are wired to them. That is sound
because the miter checks that both copies write the same words and that the
mutant reads the same address wherever the original reads; where the
original's port is unknown it may show any word, including the mutant's.
Every register and register array of the top is compared. The list is
made from the flattened top on every run (state_pairs.py), 269 names on
the base RTL and 277 with the late change, so a register added later is
compared too. The script starts the mutant's registers from the
original's, all but alloc_count of bank 0, which is how "the same power-up
state" is stated, and which lets the prover share both copies' logic.

The proof has two runs, and every reset of a trace is covered by them:

=================  ============================================================
Run                What it shows
=================  ============================================================
reset_miter edge   From any two states that agree, or that differ only in
                   alloc_count with bank 0's data stages empty, the ports and
                   the SRAM commands agree, and one edge later the states
                   agree again, or, after a reset edge, differ only in that
                   way. A bounded run of one edge from any such state.
reset_miter        From four cycles before the release of a reset, with the
window             reset pipeline low and states as above, rst_n low for
                   those four cycles and then free under the interface's rule
                   (8 cycles low whenever it falls): ports and SRAM commands
                   agree in every cycle, every reset edge leaves the states
                   as above, and two edges after release every register
                   agrees. A bounded run of 12 cycles.
=================  ============================================================

Any trace is a run of edges that the edge run covers, except the two edges
after each release. Every release follows at least eight low cycles, so
four cycles before it the reset pipeline is low, and the states agree or
differ only as a reset edge leaves them. The window run starts there and
covers both edges, and a reset that falls again right after the release
is inside the same window. At power-up both copies start from the same
state and the edge run applies. The window needs the reset's length: its
first eight edges are reset edges, and the stage registers without reset
load on every one of them, so the held edge reloads what they hold. The
miter holds rst_n low for the window's first four cycles itself instead of
assuming it, so that the prover sees the same reset edges in both copies.

The bad input (tests/cases/mutant99_bad.sed) makes reset set the luma
flag, so that the bank asks for a block after every reset. The window
checks only the ports there, and the run must end in a counterexample.

Proof runs
~~~~~~~~~~

``make mutant-proofs`` ran all 17 runs on commit abe4a49 in 231 s and
again on commit 7f25fa0 in 205 s, both with ``proofs: 17 passed, 0
failed``, the earlier ten included. The order proof took 41 s and 39 s
with the added fill rule. New runs, with the times of the first pass:

========================  ===============================================  =======  ======
Run                       Unit, input                                      Result   Time
========================  ===============================================  =======  ======
decoder_miter mutant93    decoder miter, one beat a plane, survivor 93     PASS     7 s
decoder_miter bad93       the same, chroma pair served ahead of a luma     FAIL     20 s
                          block it interrupts
decoder_miter mutant107   decoder miter, one beat a plane, survivor 107    PASS     8 s
decoder_miter bad107      the same, first-plane record stuck at 1          FAIL     22 s
result_miter mutant       filter with hold_stall from stall_full,          PASS     0 s
                          survivor 105
result_miter unheld       survivor 105 with hold_stall free                FAIL     1 s
result_miter bad          entry 2 also loads on a write while valid        FAIL     1 s
========================  ===============================================  =======  ======

``make mutant-proofs`` then ran all 19 runs on commit e3decb0 in 373 s,
with ``proofs: 19 passed, 0 failed``. The two new runs:

========================  ===============================================  =======  ======
Run                       Unit, input                                      Result   Time
========================  ===============================================  =======  ======
sweep_miter mutant        bank miter under the sweep and commit rules,     PASS     16 s
                          survivor 91
sweep_miter bad           the same, chroma sweep write without miss_sweep  FAIL     143 s
========================  ===============================================  =======  ======

Every FAIL above ended in a counterexample on an output assertion of its
miter (for sweep_miter bad, the chroma data SRAM address).

The filter's draw was repeated on commit 7f25fa0 (``signoff run
signoff/txs_filter.toml --only mutants -j 4``, 62 s) and passed, 2 of 2
items. Survivor 8 is now caught by the vectors run, and survivor 105 stays
in the draw's report, answered by the proof above. The bank's draws, on
both revisions, were not repeated, and their four survivors are unchanged
by this work: 91, 93 and 107 are answered by proofs, and 99 remained open until the reset proof below.

The runs of survivor 99 and the plane miter with its tag SRAM read flops
came next. run.sh now runs up to PROOF_JOBS proofs side by side (default 4)
and lists the verdicts in a fixed order. With PROOF_JOBS=2 and
PROOF_TIMEOUT=3000 on commit 8dd6999, each run on a machine that another
run shared:

========================  ===============================================  =======  ======
Run                       Unit, input                                      Result   Time
========================  ===============================================  =======  ======
reset_miter edge          two tops, one edge from agreeing states,         PASS     239 s
                          survivor 99
reset_miter window        two tops, end of a reset and release, survivor   PASS     1262 s
                          99
reset_miter bad           window, ports only, reset sets the luma flag     FAIL     81 s
reset_miter edge_bad      edge run on the same bad input (run alone,       FAIL     98 s
                          added after the run above)
plane_miter mutant        tag SRAM read flops apart from the memory,       PASS     16 s
                          survivor 92
plane_miter unswept       the same, lookups during the sweep               FAIL     8 s
plane_miter bad           the same, hit record names the way that was hit  FAIL     3 s
========================  ===============================================  =======  ======

The other 16 runs passed as before (all ``ok``, 1 to 134 s each), in
1265 s in all. That run's summary line was lost, because run.sh was
edited while it ran, so ``make mutant-proofs`` was run once more on commit
cdf8c96 with PROOF_JOBS=4, the edge run's bad input included: ``proofs:
23 passed, 0 failed, 1455 s with 4 side by side`` (window 1455 s, edge
272 s, bad 105 s, edge_bad 114 s). The bad input of survivor 99 ended in a
counterexample at step 2 of the window, on fill_req_data: the mutated
bank raises its luma flag in reset, and the fill unit shows its address.
The edge run on the same input ended at step 1, where the register
comparison after a reset edge found miss_luma apart. It was run on the
base RTL only.

The register comparisons first missed two kinds of state, which the runs
found as false counterexamples and which were mended in the script: the
filter's product array, which yosys had mapped to one wide register while
the comparison named its first word only, so arrays are now compared
whole; and a copy of a register that yosys had merged into a ROM read
port, so no flop is merged into a read port now. A selection pattern
``u_*.commit_request`` also cut the synchronised commit request inside the
configuration logic, and the cuts now name each wire in full.

The first versions of the reset proof ran both copies from independent
start states tied by assumptions; the solver then spent over 10 minutes on
a single edge, because it had to prove two copies of every multiplier
equal. Starting the mutant's registers from the original's lets the
prover share the logic of both copies: the edge run then passes in about
4 minutes with ABC's bmc3 on CaDiCaL. The window run takes about 21
minutes, about half of it in its first three cycles.

Proofs on the revision with the late change
-------------------------------------------

``make mutant-proofs-eco`` applies the patches in eco/ to a copy of the
sources (make eco-src) and runs the same script there, with its results in
build/proofs/eco. Every mutant's sed applies unchanged to the patched RTL,
since none of the lines it edits is touched by the change. The plane miter
needed the two qsel ports that the change adds to the plane; eco/proofs.patch
wires the mutated planes to the original plane's qsel signals, and with
them the plane miter proves at depth 4 with its invariants unchanged. The
reset miter's register list grows by the data_stale registers of the
change (277 names).

With the same settings, on the same commit and at the same time as the
base run:

========================  =======  ======  =========================================
Run                       Result   Time    Note
========================  =======  ======  =========================================
reset_miter edge          PASS     241 s
reset_miter window        PASS     1225 s
reset_miter bad           FAIL     84 s    fill_req_data at step 2
plane_miter mutant        PASS     35 s    with eco/proofs.patch
plane_miter unswept       FAIL     10 s
plane_miter bad           FAIL     2 s
sweep_miter mutant        PASS     23 s
sweep_miter bad           FAIL     150 s
decoder, result, top      as base  1 to    the decoder, the filter and the top's
runs (14)                          45 s    own logic are unchanged by the patch
========================  =======  ======  =========================================

The run ended with ``proofs: 22 passed, 0 failed, 1225 s with 2 side by
side``. All seven survivors that the proofs answer (28, 92, 93, 105, 107,
91 and 99) are therefore proved harmless on the patched RTL as on the base.
The edge run's own bad input was added after this run and was not run on
the patched copy.

Decoder lane counts
-------------------

The bank's lane count (DECODER_LANES, 2, 4 or 8) now has one source, the
define TXS_DECODER_LANES in rtl/txs_lanes.svh, which sets it to 4 unless a
build defines it. The bank and the decoder take their parameter defaults
from it, and the bench its expected decode times. The Makefile reads the
header into DECODER_LANES, which synthesis, the equivalence references and
both simulators pass on as the define, so ``make sim-verilator
DECODER_LANES=8`` builds and runs the same bench files at eight lanes. The
layout configurations of the bank and the top state the count their
outlines were sized for (four) and stop with a message when the build's
count differs. The lane trial (``make lanes``) now defines the count instead
of overriding the parameter. Sign-off reads the designs as before and gets
the header's 4.

The decoder run
~~~~~~~~~~~~~~~

A tenth run, ``+test=decode``, checks the decoder against the
specification at whatever count the build has. Every case sends its
samples alone into an empty pipeline with res_ready high, on a surface
whose descriptors share planes so that a sample misses exactly the blocks we
choose. The kinds of block (flat or full, and for a pair which of Cb and Cr
are full) are read from the bench's memory model before the case is
planned. The expected result edge comes from the specification's rules:

* a beat loads its bank's beat register one edge after the port accepts it
  and is stored t edges later, t from the table in section Fills; a beat
  that finds the decoder busy starts at the edge of the previous store;
* a sample compares at its edge 4, holds the pipeline until its last store
  and for at least the three edges of its allocation, and leaves 7 edges
  after the hold ends;
* the result buffer takes a result only at an edge that is not held, and
  stall_full holds from the edge after the buffer reaches four entries.

================================  ==============================================  ===================
Section                           Cases                                           Result edge
================================  ==============================================  ===================
decode time of every kind         each of flat and full luma, and flat, Cb full,  exactly 8 + t after
                                  Cr full and both full pairs, twice, from a      the beat
                                  beat alone
luma and chroma into one bank     every luma kind with every pair kind, the       schedule above
                                  chroma beat 1, 2 and 3 cycles after the luma
                                  beat (1 is no idle cycle)
three samples in a row            five bursts of three samples accepted on        the last 7 after its
                                  consecutive edges, each missing both planes of  hold, each other one
                                  bank 0, every beat one cycle after its request  edge earlier
luma misses in banks 0 and 1      every pair of luma kinds, second beat 1 to 4    schedule above
                                  cycles after the first, so the other bank's
                                  hold ends before, at or after the store
core reset around a decode        flat and full luma and pairs, the core's reset  after the reset, the
                                  reaching the bank from the load edge to two     same site refetched
                                  edges after the store; beats up to three edges  and decoded in
                                  after rst_n falls, as the interface allows      exactly 8 + t
result buffer full at the miss    ten hits ahead, so the fourth result enters     max(hold end,
                                  the buffer at the edge where the sample         release) + 7, and at
                                  misses; res_ready back from two edges before    least release + 9
                                  the load to three after the store
================================  ==============================================  ===================

Every result is also checked by the reference, so a block decoded at the
right edge but wrong fails too. The run notes how many resets and releases
fell inside a decode (between the load and the store edge) and fails if a
kind had none, so each lane count meets its own window. At two lanes 8 of
the 26 resets fall inside a full pair's decode, at eight lanes 2 of 17.

A hold cannot rise inside a decode: a bank decodes only under its own miss
hold, and the other sources rise only at an edge that is not held (a new
miss, or a result entering the buffer). The run therefore raises the stall
at the miss itself and releases the holds at every edge around the store;
the case of a hold that rises during a decode is not reachable and not
tested.

Runs at 2, 4 and 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-lanes`` builds and runs every run of SIM_RUNS at each count, in
Verilator, on commit 4c1d063 (17 min 14 s for the three builds and runs,
on a machine shared with other jobs). All pass. The four-state runs and the
reset check ran with ``make sim-fourstate sim-xcheck SIM_LANES=N
SIM_BUILD=build/tb/lanes-N`` and pass at every count as well.

=========  ==========  ==========  ==========  =============  =============  =============
Run        Verilator   Verilator   Verilator   Four states    Four states    Four states
           2 lanes     4 lanes     8 lanes     2 lanes        4 lanes        8 lanes
=========  ==========  ==========  ==========  =============  =============  =============
workload   pass 0.06   pass 0.06   pass 0.07   pass 0.62      pass 0.42      pass 0.36
vectors    pass 0.17   pass 0.14   pass 0.08   pass 0.37      pass 0.34      pass 0.39
misses     pass 0.18   pass 0.11   pass 0.10   pass 0.37      pass 0.48      pass 0.48
timing     pass 0.05   pass 0.03   pass 0.05   pass 0.20      pass 0.18      pass 0.19
decode     pass 0.18   pass 0.14   pass 0.07   pass 0.44      pass 0.35      pass 0.33
powerup    pass 0.03   pass 0.02   pass 0.03   pass 0.15      pass 0.11      pass 0.12
reset      pass 0.12   pass 0.10   pass 0.06   pass 0.33      pass 0.27      pass 0.25
handshake  pass 0.73   pass 0.56   pass 0.41   pass 0.71      pass 0.57      pass 0.55
commits    pass 0.10   pass 0.22   pass 0.09   pass 0.42      pass 0.33      pass 0.40
window     pass 0.17   pass 0.20   pass 0.12   pass 0.41      pass 0.28      pass 0.25
xcheck     not run     not run     not run     pass           pass           pass
all runs   1.90 s      1.68 s      1.18 s      4.4 s          3.6 s          3.7 s
=========  ==========  ==========  ==========  =============  =============  =============

Times are seconds of each run; the four-state totals include compiling.
The RTL at eight lanes meets every check of the decoder run, including the
two-cycle pair and the one-cycle full block with a chroma beat loading at
the luma's store edge, so there is no miss to list at any count. Note that
this is the RTL as frozen, whose eight-lane branch (two chained transforms)
was last laid out before the change to four lanes; what the next job
changes in the decoder will have to pass the same run.

Each bench build (Verilator's C++ of the whole top and bench) took 5 to 6
minutes here under a load of 13 to 20 on 15 cores. Nearly all of it is one
function, the bench's main coroutine. With the search for block kinds
inlined at its four calls that function had 360,000 lines (227,000 before
this change), and its default -Os build had not finished after 9 minutes.
The search is now kept apart, which leaves 241,000 lines, and the build
compiles at -O1, as sign-off's own bench build does.

Bad inputs
~~~~~~~~~~

Each new section was seen to fail on RTL with one fault, made by a sed
script in tests/cases from a copy of rtl/ under build/decode_bad
(``make decode-bad``, four states, 3 s for all five on commit 4c1d063). The
target fails unless the first failure of the decoder run falls in the
section named in the script. The same faults ran through the nine runs of
the bench before this change (commit 8f974d5, its lane count replaced by the
define), at the same count:

=======================  =====  =========================================  ==========================
Fault                    Lanes  Decoder run, first failure                 Bench before the change
=======================  =====  =========================================  ==========================
pair flat with Cb flat   2      decode time of every kind: both planes of  8 of 9 runs fail on
                                a new footprint shown after edge 3057,     results; timing passes
                                expected 3062
allocation restarted     4      three samples in a row: watchdog, no       8 of 9 fail (watchdog);
                                result for 30,000 cycles                   timing passes
bank 1's hold left out   8      luma misses in banks 0 and 1: result       9 of 9 fail
                                3d000000, expected 3d05006a
stall at three entries   8      result buffer full at the miss: no fill    all 9 pass
                                request within 400 cycles of the sample
step kept through reset  4      core reset around a decode: result         all 9 pass
                                86000000, expected 86ff0000, and the
                                refetch shown one edge early
=======================  =====  =========================================  ==========================

The allocation fault restarts the count on held edges too, and the pair
fault takes a pair as flat whenever its Cb block is flat.
The step count fault is run with every register starting at zero
(``start: zero`` in its script, SIM_ZERO_START in the bench targets),
because from an unknown count it fails every run at power-up, the old ones
included. Two of the five faults are caught only by the new run; the other
three show that the new sections fail where they should, though the old
runs caught them too, on results rather than on timing.

Late change and sign-off's runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late change's patches were regenerated, because the header's include
moved the bank's lines and the bench grew: eco/rtl.patch and eco/tb.patch
make the same changes as before and now apply without offsets or fuzz.
The patched bench has the decoder run beside its own table select run.

The sign-off items were run as ``signoff run signoff/NAME.toml --only
lock,design,bench -j 4``, and likewise with ``--only coverage`` and
``--only mutants -j 4``, all on commit 4c1d063.

=====================================  ===========================================  ===========
Run                                    Result                                       Time
=====================================  ===========================================  ===========
``make eco-sim``                       all 11 runs pass, decoder and qsel           7 min 8 s,
                                       included (1.74 s of runs)                    with build
``make eco-qsel-bad``                  as before: the base RTL fails every case     14 min 52 s
                                       but same; without the victim rule only
                                       ways and same pass
bench, txs_bank and txs_filter         PASS, 13 of 13 items each (one run more)     57 s each
bench, txs_top                         PASS, 14 of 14 items                         58 s
coverage, txs_top                      PASS, 3 of 3 items                           60 s
mutants, txs_top                       PASS, 29 of 30 caught, 19 of 20 in control,  220 s
                                       survivors 25 and 92 as before
bench, mutants, coverage, txs_top_eco  PASS: 15 of 15, 2 of 2 and 3 of 3 items      63, 217, 61 s
=====================================  ===========================================  ===========

The landing check itself was not run here, since its mutant draw of the
base revision takes 8 threads. The parts above that it repeats took about
13 minutes at 4 threads together, against 48 s for the top's bench before this
change (bench of 9 runs) and 253 s for the draw at 4 threads. The bench
item of each configuration grew by about 10 s, which adds about a minute
to the 15 min 13 s of the last landing check, so it should stay under its
20 minutes; this is an estimate, not a measured landing check.

Synthesis by lane count
~~~~~~~~~~~~~~~~~~~~~~~

``make lanes`` on commit 4c1d063 synthesized the bank with the count
defined at read time (13 s for all three): 9,353 cells at two lanes,
10,268 at four and 14,000 at eight, each summary naming its define.
``make synth-txs_bank`` and the bank's equivalence target (in tools/) then
built the bank at the header's count and proved it equal to the RTL.
``make mutant-proofs``, whose scripts now copy the header beside the RTL,
ran all 19 runs on commit 4bc485d in 5 min 37 s (``proofs: 19 passed, 0
failed``). A layout at another count stops in the flow's configuration,
for example with DECODER_LANES=8::

   the outline of txs_bank is sized for banks of 4 decoder lanes, not 8; size it anew before a layout at that count
