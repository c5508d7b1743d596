Bank clock tree and routing
===========================

The bank was taken from its placement through the clock tree, global and
detailed routing, filler cells and the final report to GDS with ``make
route-txs_bank``, written as a block of the top (``make views``, one session
a corner) and signed off with ``signoff run signoff/txs_bank.toml --out
build/signoff/txs_bank.full -j 8``. Each stage saves its database, and make
starts again from the first stage whose inputs changed (``tools/pnr.mk``).
The settings and hooks of the later stages are in ``flow/common``.

Clock tree
----------

The tree is built of LVT buffers without inverters, with a skew bound of
20 ps (10 ps of the 30 ps budget left to routing) and clock wires estimated
on M5. The four SRAM clock pins are taken off the clock net before the tree
is built and hung on it afterwards (``flow/common/sram_clock.tcl``), each
through a buffer of its own in front of its pin edge. The tap point is
searched by trial: a candidate net of the tree, the buffer and the wire are
timed, and the guess of what buffer and wire add is corrected after each
trial. The first version timed the trials on placement estimates, and after
routing the SRAMs came out 57 to 77 ps ahead of the registers instead of
50, because the estimate of these long clock wires was up to 25 ps slow.
Timed on global routes, and with the SRAM furthest off hung again up to four
times (the new buffers load the tree and move the registers' mean), they
came out within about 15 ps of the aim:

======================= ============= ============= =============
SRAM                    Clock (slow)  Lead (slow)   Lead (fast)
======================= ============= ============= =============
u_luma_data.u_macro     140.1 ps      64.0 ps       31.5 ps
u_luma_tag.u_macro      155.3 ps      48.9 ps       25.9 ps
u_chroma_tag.u_macro    153.9 ps      50.2 ps       27.1 ps
u_chroma_data.u_macro   148.5 ps      55.7 ps       30.6 ps
======================= ============= ============= =============

The registers' mean arrival is 204.1 ps at the slow corner. Sign-off reads
203.2 ps of insertion, 12.5 ps of skew and 7.8 ps between the port registers
and the mean. After the tree the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the
registers' mean arrival, and setup and hold are repaired at the slow and
fast corners with a hold margin of 10 ps.

What the early SRAM clock costs
-------------------------------

At placement, the decoder's writes into the data macros had +10.8 ps. With
the SRAMs' ideal clock 50 ps early during placement repair (so that it aims
at the tree to come) they missed by 30.6 ps in RVT and LVT, and after the
tree by up to 95 ps, since the derates of a 220 ps tree take about 35 ps
more from every path that starts at a port:

::

  u_luma_data.u_macro/wd_in[13] (fakeram_256x128)   ... -30.6 (placed)
  [INFO RSZ-0094] Found 1115 endpoints with setup violations.     (after the tree)

With SLVT allowed in repair, as in the filter and the top, the bank closes:
the worst write into a data macro has +40.7 ps at the slow corner at
sign-off, and the worst hold at a macro input +15.7 ps at the fast corner.
The price is 6,679 SLVT cells, 36.9% of the bank's cells, against 25% that
the Vt share check allows. A shorter last lane stage in the decoder would
let the bank go back to RVT and LVT.

Power grid
----------

The first sign-off read 1.20% of static drop against 0.5%, all of it at the
chroma tag macro, which is 6 um wide and was crossed by one VDD strap of the
5.4 um pitch. Its 2 mW then ran sideways along the macro's M4 stripes:

::

  fail drop/VDD: 1.196 % (at most 0.5), 8.37 mV at u_chroma_tag.u_macro (68.02, 87.648)

The bank's M5 straps are now 2.7 um apart (``STRAP_PITCH``), and the drop is
0.40%.

Scan enable and scan inputs
---------------------------

The second sign-off failed hold on 1,552 SE pins in the functional mode. The
scan enable may change 65 ps before the mean clock edge and arrive 650 ps
after it, which leaves each SE pin about 15 ps between hold at the fast
corner and setup at the slow one. The median pin had +69 ps of setup and
-27 ps of hold. A tree of the repair's cannot keep 1,500 pins inside such a
window. scan_en is static in functional operation and the top holds it low
there, so the bank's functional constraints now do the same, with the reason
beside the line in ``constraints/txs_bank.sdc``. The change reran synthesis
(14,145 cells against 14,203). The scan inputs keep the same budgets into
the first flop of each chain. A second hold round after the repair, which
may take setup slack, brought them from three misses of up to 5.9 ps to one
of 0.8 ps, into u_decoder.chroma_bypass[214] from scan_in[2], with 24.9 ps
of setup slack on the same pin.

Hold after routing
------------------

That last miss came from the routed wires (the flow read -1.9 ps after
routing). A hook after detailed routing (``detail_route_post.tcl``) now
extracts the layout and swaps the cell nearest each end that misses hold
for the RVT cell of the same footprint, where the paths through it keep
10 ps of setup. Here it took the scan input's buffer:

::

  Hold after routing: input286 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
  Hold after routing: 1 cells swapped for slower ones

No wire moves, and hold at sign-off is +2.8 ps.

Four decoder lanes
------------------

The SLVT cells of route-2 to route-6 all served one cone: with eight lanes
the decoder chains the row and the column transform in the cycle that ends
at the data macros' write pins, two adder levels each and the clamp behind
them, and the SRAMs are clocked 50 ps early. The specification's planned
four lanes (DECODER_LANES = 4) decode a full block in two steps, rows and
then columns, so one transform and the clamp lie in front of the write pins.
A full luma block then takes two cycles after its beat and a full pair four.
The bench passes with those times, and the bank is back to RVT and LVT
(``ASAP7_USE_VT`` in ``flow/txs_bank/config.mk``).

The bank shrank to 10,264 cells at synthesis. In the old outline it filled
45.5% of the core at placement, so the outline was narrowed. At 108.0 um
(route-7) placement read 50.1%, but repair and the hold buffers after the
tree brought it to 53.4% on the final layout. At 111.78 um (route-8) it is
49.1% at placement and 51.2% at the end, within two points of 50% in both.

Flat timing had missed by 8.2 ps on a fill beat from the top into bank 2's
decoder, across the near bank column. The bank's fill inputs now budget
280 ps of top wire instead of 250 (input delay 430 ps), and flat timing
has +22.4 ps at the slow corner with the route-8 banks.

::

  level        copies      RVT      LVT     SLVT  SLVT %
  txs_bank          4     8357     6167        0    0.0%  pass

Stronger clock gates
--------------------

Below each ICGx1 clock gate of the RTL the first buffer took 34 ps, and the
bank's tree had six stages of 24 to 44 ps. The tree step now puts ICGx5
(LVT, the same pins, function and 2.1 fF clock pin) in place of every ICGx1
before the tree is built (``flow/common/clock_tree_pre.tcl``). In route-9
the bank's insertion is 204.8 ps against 246.1 ps in route-8, with 64 tree
buffers instead of 110, and the SRAMs lead the registers' mean by 50.1 to
53.6 ps at the slow corner. The scan inputs' narrow window then needed a
hold margin of 12 ps in the bank (``flow/txs_bank/config.mk``) and a setup
margin of 2 ps in the last repair after the tree, since routing had taken
2.5 ps of setup and 1.2 ps of hold from the first flops of the chains.

Results
-------

===================== ========= ========= ========= ========= ========= ========= ========= ========= =========
Run                   route-1   route-2   route-3   route-4   route-5   route-6   route-7   route-8   route-9
===================== ========= ========= ========= ========= ========= ========= ========= ========= =========
Decoder lanes         8         8         8         8         8         8         4         4         4
Stage reached         4_cts     6_final   6_final   6_final   6_final   6_final   6_final   6_final   6_final
Setup WNS, slow       -95.1 ps  +4.6 ps   +14.4 ps  -5.9 ps   +12.4 ps  +10.1 ps  +18.9 ps  +16.2 ps  +8.8 ps
TNS                   -95.8 ns  0         0         -5.9 ps   0         0         0         0         0
Worst hold            +0.9 ps   -34.8 ps  -54.4 ps  -2.2 ps   -0.8 ps   +2.8 ps   +2.7 ps   +1.5 ps   +5.6 ps
Gcell edges over                21                            57        57                  84        78
Router violations               0         0         0         0         0         0         0         0
Static drop                     1.20%     0.40%     0.40%     0.40%     0.40%     0.40%     0.40%     0.40%
Cell area, um2        2,171     2,169     2,177     2,174     2,174     2,174     1,874     1,838     1,844
SLVT share                      36.9%                                   36.9%     0.0%      0.0%      0.0%
Insertion, slow                                                                             246.1 ps  204.8 ps
===================== ========= ========= ========= ========= ========= ========= ========= ========= =========

route-1 is RVT and LVT alone, timed after the tree. route-2 has SLVT, the
SRAM taps timed on global routes and the delay cells for hold. route-3 adds
the denser straps, route-4 the scan enable held low, route-5 the second hold
round and route-6 the swap after routing. route-7 and route-8 have four
decoder lanes and RVT and LVT alone, in a 108.0 um and a 111.78 um outline,
and route-9 the ICGx5 gates. route-2 to route-9 are sign-off's figures.
Cell area leaves out macros, taps and fill. In route-8 the bank has 110 clock buffers, 2,460 hold
buffers (8 of them in front of an SRAM input, 1,871 RVT delay cells in all)
and 14,524 placed cells, against 108, 2,852 and 18,082 in route-6. In
route-9 it has 64 tree buffers, 2,502 hold buffers (2 in front of an SRAM
input) and 14,647 placed cells.

The route-9 sign-off (commit a66e7ec), on ``build/signoff/txs_bank``, with ``--record``:

::

  figures: ... synth_cells=10264 die_area_um2=10503 core_area_um2=10282
    cell_area_um2=1843.9 wire_length_um=1.0985e+05 power_mw=28.306 period_ns=1
    setup_slack_ns=0.0088 hold_slack_ns=0.0056 ...
  SIGNOFF PASS txs_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

Setup has +8.8 ps and hold +5.6 ps over every mode and corner. DRC, LVS,
routing, the grid, power (28.3 mW) and drop (0.40%) pass. route-8 had
passed the same way before it (+16.2 ps and +1.5 ps).

Route-10 to route-14
--------------------

The later runs changed hold, not the floorplan (runs/hold_budgets.rst).
Route-10 has each input's minimum delay from its sender on top route-8,
route-11 the scan chains stitched by clock group, route-13 the budgets read
from top route-12. Route-12 (scan inputs at -50 ps, left its first chain
flop at -2.1 ps of setup) and route-14 (lower budgets, a clock tree one
level deeper, 242.5 ps of insertion) were trials on constraints that were
not committed. Route-13 is the final bank, run twice with the same figures.

=======================  ==========  ==========  ==========
Figure                   route-10    route-11    route-13
=======================  ==========  ==========  ==========
hold buffers             377         292         30
setup                    +21.1 ps    +19.1 ps    +6.7 ps
hold                     +10.4 ps    +9.9 ps     +6.3 ps
clock insertion, skew    not read    214.6 ps,   213.3 ps,
(clock tree check)                   14.5 ps     12.2 ps
cells without taps       12,633      12,588      12,000
=======================  ==========  ==========  ==========

Setup and hold of route-10 are sign-off's figures, the others the flow's
final report.

The sign-off run of route-13, from ``make signoff SIGNOFF_ARGS="-j 5
--record"`` on a clean clone of 5cefc82:

::

  figures: ... synth_cells=10264 die_area_um2=10503 core_area_um2=10282
    cell_area_um2=1644.9 wire_length_um=1.0397e+05 power_mw=28.286 period_ns=1
    setup_slack_ns=0.013047 hold_slack_ns=0.004927 ...
  SIGNOFF PASS txs_bank: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Setup has +13.0 ps and hold +4.9 ps over every mode and corner; drop is
0.40%, utilization 49.3%.

Gcell edges over capacity
-------------------------

The overflow column of the run table counts the gcell edges that the global
routes load beyond their adjusted capacity at the end of the global route
stage, after the incremental routes of the repairs, which is what detailed
routing starts from. The router's lines are in
``tools/global_route_overflow.txt``.

In route-13 the global route left 63 edges over by 74 tracks, 59 of the
tracks on M4, and the repairs' incremental routes brought that to 50 edges
over by 59 tracks. Every one still had free tracks, and detailed routing
ended with no violation.

Route-9 was built again from a clean clone, with the same
sign-off figures. Its log reads 85 edges after the global route, 97 after
the timing repair and 78 at the end of the stage. The table held 97 and now
holds 78, counted as for route-13.

The other routed runs without a figure have no global route log left. The
build folder keeps the logs of a level's last layout only, and each of
route-3, route-4, route-7, route-10, route-11, route-12 and route-14 was
followed by another bank layout in the same folder or was built in a work
tree that has since been removed. Route-1 stopped after the clock tree and
was not routed. The figures of route-2, route-5, route-6 and route-8 were
written when those runs ended. Their logs are gone too, so it is not known
at which point of the stage they were counted.

Route-15: scan data in shift mode
---------------------------------

Route-15 (279c8f2, rebuilt unchanged at cb47e6d) takes the constraints that
cut setup at the SI pins in the functional mode, and drops the bank's 12 ps
hold margin and the 2 ps setup margin of the last repair after the tree
(the scan timing record). Nothing else changed. The repair after the tree
now ends at +18.6 ps of setup and inserts 17 hold buffers; the final report
reads setup +15.2 ps and hold +13.6 ps, and the scan inputs hold +25.9 ps at
FF (was +3.4 ps). The global route ended with 49 edges over by 55 tracks,
all with free tracks, and detailed routing with no violation.

Sign-off (make signoff --record started at cb47e6d)::

  PASS  slack        setup +21.1 ps, hold +13.4 ps
  SIGNOFF PASS txs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop 0.40%, power 28.30 mW over the whole workload run, cell area
1,712.1 um2, 34 hold buffers (none in front of an SRAM input). The release
run, with power over the sustained hits, read 29.39 mW and 0.40%.

Open points
-----------

* The SRAMs are clocked about 51 ps ahead of the registers' mean at the
  slow corner (route-13, clock tree check).
* The density limit of the compare region steers global placement only. The
  hooks drop it before the tree, so cells that later repairs add may stand
  there.

.. image:: route_txs_bank.png
