Checks beside sign-off
======================

The sign-off command judges each level on its own, so some of the
specification's numbers need checks of our own: timing across the levels,
the scan chains, the floorplan figures, the SLVT budget, the clock tree
budgets and the hold buffer count of design review row DR-10. The sign-off
command's equivalence check also leaves part of the filter and of the top
unproved, so we prove the final netlists against the RTL ourselves. The
scripts are in ``signoff/scripts`` and ``tools/checks.mk`` runs them.
``make signoff`` runs them all on the final layout, after the sign-off
command on every level. Before routing, ``make -k signoff-checks
CHECK_STAGE=3_place`` runs them on the placed databases, without the
equivalence of the final netlists.

===========================  ======================  =========================================
Target                       Script                  Bound
===========================  ======================  =========================================
``check-flat-timing``        ``flat_timing.tcl``     no negative setup or hold slack, func and
                                                     shift, slow and fast corner
``check-scan-shift``         ``scan_chains.py``      every chain shifts out after exactly its
                                                     length, with its inversions, on its clock
``check-scan-data``          ``scan_data.tcl``       SE held low under the functional
                                                     constraints at every SI pin whose setup
                                                     they cut, in each partition and flat
``check-utilization``        ``utilization.py``      bank 50%, filter 58%, within 2 points
``check-channels``           ``channels.py``         at most 12 um between partitions
``check-vt-share``           ``vt_share.py``         at most 25% SLVT cells, per level and in
                                                     total
``check-clock-tree``         ``clock_tree.tcl``      skew 30 ps in a level, 50 ps across
                                                     levels, insertion 300 ps
``check-hold-buffers``       ``hold_buffers.py``     none, a figure for DR-10
``sim-xcheck``               (``tools/sim.mk``)      no unknown control output after reset
``check-clock-slew``         none                    see below
``equiv-final-txs_filter``   the equivalence check   every compare point of the final netlist
                                                     proved equal to the RTL
``equiv-final-txs_top``      the equivalence check   the same for the top's own netlist, the
                                                     bank and the filter
``equiv-final-txs_top_eco``  the equivalence check   the same for the revision with the late
                                                     change, against the patched RTL (run by
                                                     ``signoff-checks-eco``)
===========================  ======================  =========================================

A check exits with 1 on a miss and with 2 when it cannot run, such as on a
missing file or report section, a line it cannot read or a database without
a clock tree. Either fails the target. ``make signoff-checks-bad``, which
``signoff-checks`` runs too, gives each check a bad input from
``tests/cases``, where it must fail.

The constraints set no clock slew limit (no ``set_max_transition
-clock_path`` in ``constraints/``), so no clock slew check is needed beyond
the sign-off command's own. ``check-clock-slew`` fails once such a limit
appears, so that the check gets written then.

How the figures are taken
-------------------------

Flat timing reads every level's netlist into one session a mode and corner,
with each level's parasitics read under every instance of it. Before routing
the parasitics are estimated from the placement, afterwards extracted from
the wires. Clocks stay ideal until the tree is built. The top's constraints
name no SRAM, so the script gives the SRAMs the same 10% derate as the
bank's constraints do. The global hold paths are listed by the partition
whose clock gates they reach, and the texel paths by bank.

The scan check follows each chain through the netlist, from its scan_in bit
through buffers, inverters, SI pins and the partitions' scan ports to a
scan_out bit, and counts its flops and inversions. Each scan flop inverts
(it has only QN), so a chain of odd length comes out inverted. A testbench
then shifts random bits through every chain in Verilator, with scan_en and
test_mode high, first with clk alone and then with ring_clk alone, and
expects each bit at scan_out after exactly the chain's length. A flop on the
wrong clock stops its chain. The cells are modelled from the kit's typical
Liberty by the synthesis tool. It gives the clock gates no model, so the
project's models of ICGx1 (in the RTL) and ICGx5 (which the clock tree step
puts in its place) stand in, with those of the SRAMs.

Utilization counts standard cells with taps and macros over the core, which
is the rows' extent. Fill and decap (LEF class CORE SPACER) are left out.
The SLVT share counts cells by number, without taps, fill and decap, and the
bank four times in the total.

Skew is the spread of the registers' clock arrivals, each taken midway
between early and late so that the derates do not count. Insertion is the
latest late arrival, counted from the level's own clock port, and in flat
timing from the top's. The SRAMs' clock pins are left out of the skew and shown
as their mean offset from the registers, since they are clocked early on
purpose. Across levels we take the widest gap between a register of one level
and one of another. All of it is at the slow corner in the functional mode.

Hold buffers are the cells that timing repair names ``holdN``. Those that
drive an SRAM input, directly or through other hold buffers, are counted
apart.

The equivalence check proves each final netlist against a reference written
from the RTL. The top goes unit by unit. Its own netlist is compared with
the whole RTL, in which the bank and the filter stand as boxes whose pins
are compared, and the final netlists of the bank and the filter are each
proved against their own RTL for any inputs. Together the three proofs
cover the whole sampler. For the revision with the late change the same top
netlist is proved against the patched RTL, with the changed bank in place
of the base one. In every proof scan_en is held at 0 and the scan_out ports
are taken off both sides, since the RTL ties them low and the chains drive
them in the netlist. test_mode stays free. Every clock is named (clk, and
ring_clk at the top). With two clocks at the top, glitches on clocks and
resets are not looked for, which the sign-off command's crossings check
covers. Registers need not pair one to one, and the RTL may start in
whatever state matches the netlist's power-up. Only a full proof passes: a
difference, no answer, a run that reaches its 600 s budget or any compare
point left open fails the target.

Runs
----

We ran the checks twice, with ``make -k signoff-checks``: on the placed
levels (``CHECK_STAGE=3_place``) and then on the first layout that reached
GDS at every level (the default, ``6_final``). In both, the bank was placed
with SLVT allowed in repair. For the routed run the filter had been widened
to a core of 13.5 um so that it routes. The run took 1 min 35 s placed and 2 min 29 s
routed on 12 cores, with the bad inputs, and most of it went into building
the flat scan testbench (about 50 s).

=======================  ======================  ===========================  ==========
Check                    Placed                  Routed                       Bound
=======================  ======================  ===========================  ==========
flat setup, worst        +3.2 ps (func, slow)    **-184.2 ps** (func, slow)   0
flat hold, worst         +2.7 ps (func, fast)    +7.5 ps (func, fast)         0
scan shift               36 chains pass          36 chains pass
utilization, bank        49.1%                   51.2%                        50 +- 2
utilization, filter      58.3%                   **42.9%**                    58 +- 2
channels                 11.53, 11.47, 2.14 um   11.53, 11.47, 2.14 um        12 um
SLVT, bank               **39.3%**               **37.1%**                    25%
SLVT, filter and top     11.8% and 11.5%         12.5% and 17.6%              25%
SLVT, total              **30.5%**               **29.6%**                    25%
skew in a level          cannot run, no tree     8.6 to 29.3 ps               30 ps
skew across levels       cannot run              25.3 ps                      50 ps
insertion                cannot run              bank 238.0, filter 182.0,    300 ps
                                                 **top 461.0** ps
SRAM clock offset        cannot run              -47.6 ps
hold buffers, bank       cannot run (38 so far)  2,666, 25 in front of SRAMs
reset four-state         pass                    pass
=======================  ======================  ===========================  ==========

Flat timing, worst slack in ps. Placed, the clocks are ideal and the wires
estimated. Routed, the clocks go through the trees and the wires are
extracted.

=====  ======  ============  ===========  ============  ===========
Mode   Corner  Placed setup  Placed hold  Routed setup  Routed hold
=====  ======  ============  ===========  ============  ===========
func   slow            +3.2        +22.4        -184.2        +27.3
func   fast          +218.0         +2.7        +124.7         +7.5
shift  slow          +802.8        +22.4        +294.1        +27.3
shift  fast          +907.3         +2.7        +654.9         +7.5
=====  ======  ============  ===========  ============  ===========

The routed miss is scan_en in the functional mode. Its port delay counts from
the registers' mean clock arrival (446 ps), and its buffer tree then takes
another 540 ps to the far SE pins. The clock gates see it worst, since their
clock comes from high in the tree, about 150 ps ahead of the registers::

  u_fill.u_data_gate.u_icg/SE (ICGx1_ASAP7_75t_R)            1206.90 1391.14 -184.24 (VIOLATED)
  u_config.config_q[1074]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R) 1304.06 1486.60 -182.54 (VIOLATED)
  u_ring.snapshot1[1075]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)    10128.78 10292.88 -164.10 (VIOLATED)

Placed, the worst setup path was a fill beat into u_bank3's decoder, which
reached the bank's input buffer at 478 ps against the 400 ps of the bank's
constraints, and which the bank's SLVT logic made up.

The clock trees hold skew and the SRAMs' early clock as planned, 12.4 ps in
the bank with the SRAMs 47.6 ps ahead, and 25.3 ps at most between two levels
in flat timing. Insertion does not. The top balances its own registers
against the partitions' registers, which sit behind the partitions' own
trees, so everything arrives 444 to 461 ps after the clock port.

The filter's utilization follows from its wider column, which routing needed,
and the specification's 58% no longer holds for it. The bank's SLVT share
came with allowing SLVT in its repair, and with four banks it takes the total
over 25% as well.

The scan chains came out as the stitching report gives them: 387, 387, 387
and 384 flops in each bank, 195, 195, 195 and 192 in the filter, four of 567
on clk and four of 818 on ring_clk in the top. Every bit came out on time in
all 28 chains of the flat top, placed and routed, through the clock trees.

Design review figures
~~~~~~~~~~~~~~~~~~~~~

====== ========================== ========================== ==========================
Row    Expected in the review     Placed                     Routed
====== ========================== ========================== ==========================
DR-02  global hold path 840 ps    worst slack +273.3 ps      +93.2 ps, u_bank2 into
       derated, against 920 ps    (slow), u_bank2 into the   the top's own stage 1
                                  filter's result gates      gate (partitions' gates
                                                             +283.9 ps or more)
DR-11  ``tex_`` 20 to 28 ps short no bit short, worst        no bit short, worst
       of hold at the fast corner +93.8 ps (fast)            +145.3 ps (fast)
DR-10  1,000 to 2,600 hold        no tree yet                2,666 in the bank, 25 of
       buffers in front of the                               them in front of the SRAMs
       densest pin band
====== ========================== ========================== ==========================

The early SRAM clock does what DR-10 asked of it, with only 25 hold buffers
in front of the SRAM inputs (10 at the chroma data macro). The other 2,641
are spread over the bank's inputs and flop-to-flop paths, more than the
review expected in all.

Last run
~~~~~~~~

On bank route-9 and filter route-5 (commit a66e7ec) and top route-8
(5702e66) (``make -k signoff-checks``
on ``6_final``), every check but the clock tree passes:

=======================  =============================================  ==========
Check                    Routed                                         Bound
=======================  =============================================  ==========
flat setup, worst        +16.5 ps (func, slow)                          0
flat hold, worst         +10.8 ps (func, fast)                          0
scan shift               36 chains pass
utilization, bank        51.3%                                          50 +- 2
utilization, filter      58.3% (53.7% at placement, open)               58 +- 2
channels                 11.50, 11.52, 2.14 um                          12 um
SLVT                     bank 0.0%, filter 11.7%, top 5.3%, total 2.6%  25%
skew in a level          bank 15.0, filter 13.0 ps; **top clk 35.9,      30 ps
                         ring_clk 46.0 ps**
skew across levels       42.6 ps at most                                50 ps
insertion, flat          **clk 381.0 ps, ring_clk 405.0 ps**            300 ps
SRAM clock offset        -52.5 ps
hold buffers, bank       2,502, 2 in front of SRAMs
reset four-state         pass
=======================  =============================================  ==========

``make signoff`` on a clean clone of a9b49cf gave the same figures from a
layout rebuilt from synthesis, and SIGNOFF PASS at every level.

DR-02's global hold paths have +186.1 ps at worst (u_bank2's flag into the
top's stage 1 gate, slow corner), and DR-11's texel crossings +207.8 ps of
hold at worst (fast corner). With four decoder lanes the bank needs no SLVT
cells, and the fill beat into the far bank column, which missed by 8.2 ps
on the eight-lane banks, has its 30 ps more of budget.

Final layouts, both revisions
-----------------------------

``make signoff`` on a clean clone of 5cefc82 ran the checks on bank
route-13, filter route-10 and top route-13 (commit 4adacd8), and again on
the revision with the late change (``make signoff-checks-eco``: the ECO bank
of eco-2 with the same filter and top). Every check passed in both:

=======================  =============================================  ===================  ==========
Check                    Base                                           Late change          Bound
=======================  =============================================  ===================  ==========
flat setup, worst        +23.0 ps (func, slow)                          +23.1 ps             0
flat hold, worst         +3.6 ps (func and shift, fast)                 +3.6 ps              0
scan shift               36 chains pass                                 36 chains pass
utilization, bank        49.3%                                          49.4%                50 +- 2
utilization, filter      58.0% (57.7% at placement)                     the same             58 +- 2
channels                 11.50, 11.54, 2.14 um                          the same             12 um
SLVT                     bank 0.0%, filter 8.7%, top 8.8%, total 3.4%   total 3.4%           25%
skew in a level          bank 12.2, filter 16.4, top clk 12.5,          the same             30 ps
                         ring_clk 6.4 ps
skew across levels       28.9 ps at most                                the same             50 ps
insertion, flat          clk 288.2 ps, ring_clk 203.8 ps                the same             300 ps,
                                                                                             3 ns
hold buffers, bank       30, none in front of SRAMs                     30                   none
reset four-state         pass                                           pass
=======================  =============================================  ===================  ==========

DR-02's global hold paths keep +167.4 ps of setup at worst (the filter's
flag into its entry 3 gate, slow corner), and DR-11's texel crossings
+129.7 ps of hold at worst (fast corner). The bench's four-state runs pass
on the patched sources too.

Equivalence of the final netlists
---------------------------------

The sign-off command's equivalence check at txs_filter leaves 240 of 2,365
compare points resting on 20,000 random cycles (horizontal_row0[10] and
237 more), and at txs_top 180 of 18,271 (u_sample.u_chroma.lkp_addr[100]
and 177 more). Our own proof of the final netlists closes both levels.

We ran it on the final netlists of bank route-13, filter route-10, top
route-13 (commit 4adacd8) and the ECO bank of eco-2, from a copy of the
build folder, so the layout did not run again. The netlists' SHA-256 sums
begin b041c28d (bank), d2cdef50 (filter), c2ccc7a5 (top) and fb469ec7 (ECO
bank). The equivalence checker was version 0.14.0 (source 38f893b5e77d,
checker 44eafcd0906e), on 8 threads, with the references written by
synthesis 0.19.0. ``make -k equiv-final-txs_filter equiv-final-txs_top
equiv-final-txs_filter-bad equiv-final-txs_top-bad`` took 62 s, and ``make
-k equiv-final-txs_top_eco equiv-final-txs_top_eco-bad`` 56 s, most of it
in the bad inputs.

Every compare point was proved, none rests on simulation and none stayed
open:

====================  ===========  ==========================  ======  ============  =========  ======
Unit                  Revision     Compare points              Proved  Left open     Registers  Time
====================  ===========  ==========================  ======  ============  =========  ======
txs_filter            both         61 (34 outputs, 27          61      none          786        6.4 s
                                   register words)
txs_bank              base         731 (163 outputs, 36        731     none          1,590      4.3 s
                                   register words, 532 SRAM
                                   pins)
txs_bank with the     late change  731, the same split         731     none          1,592      4.9 s
late change
txs_top, own logic    base         1,684 (85 outputs, 33       1,684   none          5,551      8.8 s
                                   register words, 1,566
                                   partition pins)
txs_top, own logic    late change  1,684, the same split       1,684   none          5,551      9.0 s
====================  ===========  ==========================  ======  ============  =========  ======

The checker counts a register word of the RTL as one compare point, and the
partitions' and SRAMs' input pins as points of their own, so its counts do
not compare with the sign-off command's. Registers are bits, the same
number on both sides. The filter's proof serves both revisions, since the
late change leaves the filter's RTL and layout as they are.

A flat proof of the top, with the four banks and the filter inside its
netlist (about 65,000 cells and 12,700 registers), gave no answer: it used
up a budget of 900 s on 8 threads (13 min in all) without finding how the
registers relate. The stages of synthesis that guide the top's own proof
cannot guide the flat one, since they describe each level apart. Hence the
proof unit by unit. Without those stages, the top's own proof gave no
answer within 600 s either.

Each unit was then given a copy of its final netlist with the first
``AND2x2_ASAP7_75t_R`` turned into an ``OR2x2_ASAP7_75t_R``
(``tests/cases/equiv_final_bad``). All five copies were found not
equivalent, as they must be: the filter in 4 s, the bank and the ECO bank
in 3 s, and the top's own logic in 31 and 32 s, each with a trace of 2 to
14 cycles to a port or SRAM pin that differs (res_data[16] of the filter,
the luma data SRAM's write enable in both banks, req_ready of the top). A budget of 3 s on the top (``make
equiv-final-txs_top EQ_FINAL_BUDGET=3``) ended with no answer, and the
target failed as it should.

Bad inputs
----------

In the make signoff at 5cefc82 (``make signoff-checks-bad``), each check
failed its bad input as it should.

=========================  ====================================  =================================================
Target                     Case                                  Failure
=========================  ====================================  =================================================
check-flat-timing-bad      functional clock at 500 ps            worst setup -565.4 ps: FAIL
check-scan-shift-bad       one flop's SE tied low in the filter  chain 1, 130 of 256 bits wrong: SCAN FAIL
check-scan-data-bad        bank constraints with scan_en free    1,578 of 1,578 pins without SE low: FAIL
check-utilization-bad      hand-made filter, 17% with 42% fill   utilization 17.0%: FAIL
check-channels-bad         column B 20 um out, column A          19.99 um twice and -1.00 um: FAIL
                           overlapping
check-vt-share-bad         filter with LVT turned into SLVT      45.3%: FAIL
check-clock-tree-bad       placed filter                         no clock tree, exit 2
check-hold-buffers-bad     placed bank                           no clock tree, exit 2
=========================  ====================================  =================================================

Run on the layouts of release 1.0.1
-----------------------------------

The make signoff --record started at cb47e6d ran every check above after
the sign-off command, on bank route-15, filter route-12 and top route-15
(``make signoff-checks``) and on the revision with eco-3 (``make
signoff-checks-eco``). Every check passed and every bad input failed:

=======================  ==============================================  ==============================
Check                    Base revision                                   Late change
=======================  ==============================================  ==============================
flat timing              setup +21.2 ps at SS, hold +9.4 ps at FF        the same
scan shift               4, 4 and 28 chains                              the same
scan data                1,578, 777 and 12,629 pins, SE low at each      1,580, 777 and 12,637
utilization              bank 50.0%, filter 57.8%                        bank 50.0%
channels                 11.54 um at most                                the same layout
SLVT                     bank 0.0%, filter 9.2%, top 2.4%, total 1.5%    total 1.5%
clock tree, flat         insertion 273.4 to 285.7 ps, skew 16.7 ps in a  the same within 0.1 ps
                         level, 28.4 ps across levels, ring_clk
                         210.4 ps
hold buffers             34 in the bank, none before an SRAM input       -
equivalence, final       filter 61 of 61, top 1,684 of 1,684 compare     top 1,684 of 1,684
                         points proved
=======================  ==============================================  ==============================

Write faults that change no port
--------------------------------

Three faults of the registered write (tests/cases/write_read_held.sed,
write_survivor26.sed and write_sweep_kept.sed) break the write's rules but
change no bank port in any run of the write miter (bench record, Registered
write at eight lanes). We have now proved that they never change one, so
they are equivalent mutants.

For each fault, tb/proofs/write_equivalent.sv holds the bank at eight lanes
and a copy of it whose txs_bank_write carries the fault, on the same ports.
The rules are those of the write rules proof: the bank's own miss_hold
comes back on hold_miss, no lookup arrives while the bank sweeps, lkp_sweep
comes only with empty stages, and a plane stores only while its flag is up
and its allocation is done. Both copies start at power-up with a reset, and
every port of the two banks is compared at every edge, as are the commands
of the tag SRAMs. Each copy keeps its own data SRAMs, whose words start
unknown and independent and whose read port is unknown after an edge that
does not read. The tag read ports and the decoder's outputs are free and
shared, which holds while both copies send the tag SRAMs the same commands
and the decoder the same select, as the runs assert.
The proof is therefore made at the bank's ports, with both planes.

One run that held everything (word invariants at all 256 luma and 64 chroma
addresses of both copies, and the tag words) gave no answer in 30 minutes at
induction depth 1, so we split the proof into runs that each take seconds:

* The port run of each fault proves by induction that the ports agree. It
  takes two facts as given: a hit in the data stage reads a word stored
  since the last reset or sweep, and at the hit's address both copies hold
  the same word unless the original still waits to write it.
* The words run of each fault proves the second fact at a watched address,
  which is free but never changes, so the fact holds at every address. For
  survivor26 it also proves that a luma word pending only in the faulty copy
  already holds the bypass register.
* The stored run proves the first fact on the bank with its tag SRAMs
  (tb/proofs/hit_stored.sv). With free tag words a hit could name any word.
* The bypass_store run proves what survivor26 needs besides, since its extra
  writes repeat the word only while the luma bypass register holds it: at
  eight lanes that register loads only at a luma store
  (tb/proofs/bypass_store.sv). It assumes beats in the fill order that the
  top environment proof shows and one beat a request.
* A cover run of each fault starts where a reset and its sweep have ended,
  with every register at zero, and must reach the fault's own effect under
  the same rules, together with hits read from the SRAM and forwarded hits.

``make write-equivalent`` runs all fifteen (tb/proofs/run.sh with
PROOF_ONLY=write_equivalent), and ``make write-equivalent-eco`` runs them on
the patched copy, where the port and words runs also compare the planes'
stale-way registers. On commit 609b5ac with PROOF_JOBS=1 both passed
(``proofs: 15 passed, 0 failed``), in 2 min 19 s and 2 min 13 s:

==========================  ==========================================  =========  ===========
Run                         Proves or reaches                           Base       Late change
==========================  ==========================================  =========  ===========
stored                      a hit reads a stored word                   PASS 28 s  PASS 15 s
bypass_store                luma bypass loaded only at a store          PASS 1 s   PASS 1 s
read_held_words             words at every address                      PASS 5 s   PASS 5 s
read_held                   every port at every edge                    PASS 13 s  PASS 15 s
read_held_reach             last read addresses differ (step 3)         PASS 10 s  PASS 10 s
survivor26_words            words, and the bypass word kept             PASS 7 s   PASS 6 s
survivor26                  every port at every edge                    PASS 15 s  PASS 20 s
survivor26_reach            extra write (step 1), forwarded only by     PASS 9 s   PASS 9 s
                            the faulty copy (step 8)
sweep_kept_words            words at every address                      PASS 5 s   PASS 4 s
sweep_kept                  every port at every edge                    PASS 12 s  PASS 14 s
sweep_kept_reach            extra write after a sweep (step 8)          PASS 9 s   PASS 17 s
==========================  ==========================================  =========  ===========

The port and words runs close at induction depth 1. Every cover run also
reached a hit read from the SRAM (step 8) and a forwarded hit (step 7).

Each part has a bad input, on which it must end in a counterexample. The
bad inputs of the port and words runs are faults that do change ports, and
like the cover runs they start where a reset and its sweep have ended, since
a trace from power-up would first run through the 128 edges of the sweep:

==========================  ==========================================  ====  ====================
Run                         Input                                       Step  Failed
==========================  ==========================================  ====  ====================
no_forward                  the port run on write_no_forward.sed        8     tex_chroma
pending_from_read_words     the words run on write_pending_from_read    7     chroma word
unswept                     the stored run with lookups during a sweep  3     chroma hit unstored
bypass_store_bad            the decoder with beats in any order         6     luma bypass changed
==========================  ==========================================  ====  ====================

All four failed as they should on both revisions, each within 1 to 14 s. A
run that ends without an answer counts as a miss. With
``PROOF_TIMEOUT=5`` the survivor26 port run ended as ``MISS ... TIMEOUT``
and run.sh exited 1.

Taken together, under the rules above and from power-up, each of the three
faulty banks drives every port as the original does at every edge, on both
revisions. No fault of the three stays open. The write miter and the rules
proof still catch all three through the rules they break, and
``make write-miter-bad`` keeps their 'ports: pass' lines.

Not checked here:

* Registers start at zero at power-up, as in the other proofs, scan_en is
  held low, and the proofs are on the RTL only.
* The data words are free, so the proofs say nothing about decoded values,
  only that both banks hand on the same words.
* write-equivalent is not part of the landing check. ``make mutant-proofs``
  now includes its runs but was not run here.

Open points
-----------

* The whole sampler is proved in three parts whose boxes' pins are
  compared, not in one flat run, which gave no answer.

* The first routed run missed on scan_en by 184 ps in the functional mode,
  into the clock gates' SE pins and the far scan flops of every level; the
  functional mode now holds scan_en low at every level.
* The clock insertion and the skew among the top's registers, missed on
  route-8, are met since top route-9 (clock plan) and on the final layouts.
* The filter's 42.9% and the SLVT shares of the first routed run are met in
  the last run (square filter, four decoder lanes).
* Flat timing after routing reads the router's own extraction, not the
  sign-off command's parasitics. The two should be compared.
* The 78 drivers without parasitics in flat timing are open outputs (unused
  full adder carries, ties and the reserved request bits). Placed there were
  240.
