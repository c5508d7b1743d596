Top clock tree and routing
==========================

The top was built from the routed partitions: each one's abstract LEF, its
GDS and a Liberty view for each corner, every view written in a session of
its own from the partition's constraints without ``set_driving_cell``
(``flow/write_views.tcl``, ``make views``). The top itself went through the
same stages as the partitions with ``make route-txs_top``, which also remakes
the views and the top's placement whenever a partition changes, and was
signed off with ``signoff run signoff/txs_top.toml --out
build/signoff/txs_top.full -j 8`` after both partitions.

The tree
--------

The top's tree balances its own registers against the partitions' registers,
which sit behind the partitions' own trees (about 200 ps in a bank and 165 ps
in the filter, from their views). The partitions' clock pins are reached at
about 290 ps, and the top's registers at about 460 ps on average at the slow
corner (sign-off reads 463 ps). That keeps the partitions' skew budget
across levels, and misses the specification's 300 ps of insertion by
163 ps. The tree has 421 buffers and 32 ps of skew among the top's
registers.

Scan enable across the clocks
-----------------------------

The first top, before the functional mode held scan_en low, missed setup by
188 ps on 4,265 SE pins. scan_en was constrained against both clocks, and the
ring clock's tree was 180 ps shorter than the core clock's, so its early
arrival, taken at the ring clock's mean, needed 160 ps of hold padding into
the core registers, and the same padding then broke setup against the core
clock. With scan_en held low in the functional mode (by the top's
constraints) the first sign-off passed setup and hold.

Power grid
----------

The first sign-off read 3.8% of static drop against the top's 2.5%, at the
banks of column B:

::

  fail drop/VDD: 3.5584 % (at most 2.5), 24.9 mV at u_bank3 (437.178, 52.404)
  fail drop/VSS: 3.8251 % (at most 2.5), 26.8 mV at u_bank2 (437.37, 148.5)

Sign-off feeds the top at its M9 straps, 50 um apart for the bump grid. Each
rail had an M8 strap every 50 um too, so the banks' current ran up to 25 um
along the 0.544 um M7 straps before it reached one. With an M8 strap of each
rail every 25 um the drop was 2.66%, and every 12.5 um it is 1.89% (VSS) and
1.76% (VDD). M8 carries no signal at the top, so the straps cost no tracks
(``flow/txs_top/pdn.tcl``).

Repair over the partitions
--------------------------

The router's repair also buffers the nets into and over hardened blocks
against crosstalk, which no limit asks for. In the first top that came to
8,000 buffers after global routing, and the clocks of the top's north margin
came out up to 73 ps after the registers' mean, against 50 ps for the port
registers:

::

  fail port_skew/func/SS/clk: 0.072654 ns (at most 0.05),
  u_fill.fill_req_data[39]$_DFFE_PP_/CLK at 0.5294, mean 0.4567; 73 of 408 port registers over

With the denser M8 straps the same repair took 10,500 buffers and global
routing gave up on the north margin (308% of its tracks). It is now turned
off before global routing, by the top's hook in ``tools/`` (written by
``tools/pnr.mk`` until route-8), and the repair after global routing adds 39
buffers. The port registers then lie within 20 ps of the mean. Without those
buffers, though, 88 SE pins were left over their 320 ps slew limit: both
modes hold scan_en constant, and the repair leaves the nets of a constant
port alone. One repair on the global routes with the constant lifted
(``flow/txs_top/global_route_post.tcl``) mends them.

Filter east of the columns
--------------------------

A filter as tall as a bank column could not reach its 58% (``runs/
route_txs_filter.rst``), so in route-7 it moved out from between the
columns. Two arrangements were placed and globally routed with the bank of
route-8. With column B facing the filter, the fill inputs of column B cross
both columns, and the worst crossing at placement had +92 ps and the trial
global route 24 gcell edges over (107% at the tightest). With both columns
facing the channel between them and the filter one channel east of column B,
no interface crosses more than one column: +150 ps at placement and 11 edges
over (104%). The second was kept (``flow/txs_top/macros.tcl``). In a routed
trial of it, before the clock changes below, the texels from column A had
+146 ps, those from column B +149 ps, the fill beats +104 ps and the lookups
+188 ps at the slow corner.

The gcell edges over capacity fell from 1,246 in route-6 to 15 in route-8,
all with free tracks, since the channel between the columns no longer
carries the filter's side data and results.

Clock tree
----------

The partitions' trees are shorter with ICGx5 clock gates (bank 204.8 ps,
filter 127.9 ps), and the top's tree is built with a skew bound of 30 ps
instead of 20. At 20 ps the tree builder kept back about 42 ps for routing
and balanced all the harder: on the old floorplan the clk registers came to
470 ps with 34.5 ps of skew, against 445 and 26.5 ps at 30. Flat insertion
still misses 300 ps in every run (clock tree check, slow corner):

=============================== =========== ========= =========== =========
Top                             clk         clk skew  ring_clk    ring skew
=============================== =========== ========= =========== =========
route-6                         489.5 ps    32.0 ps   467.9 ps    24.7 ps
route-7                         428.4 ps    32.7 ps   483.9 ps    27.5 ps
trial, clk port on south edge   388.3 ps    37.4 ps   358.4 ps    19.5 ps
route-8                         381.0 ps    35.9 ps   405.0 ps    46.0 ps
route-9                         286.3 ps    12.9 ps   210.8 ps    9.5 ps
=============================== =========== ========= =========== =========

The core clock port is on the west edge, 350 to 540 um from the
partitions' clock pins, whose own trees add 130 to 205 ps, and the top's
gated groups of over 1,000 registers each spread across the 207 um west
strip, five buffer levels below their gate. The trial put the clk port on
the south edge where the strip meets column A: the partitions' pins came
closer, but skew grew, and the port was left on the west edge. Between
runs that change only the placement the ring clock moved between 302 and
489 ps and its skew between 15 and 46 ps, so these figures are weak guides
to the next change.

Fan-out of the scan enable
--------------------------

With the filter moved, the scan enable's repair tree had one buffer with 74
SE pins at placement, over the floorplan check's 64. A fan-out bound of 64
during placement repair, in that session only (``flow/txs_top/
place_repair.tcl``), gives 42 at most. The same bound in the constraints
also reached the clock tree and left 493 ps and 37.5 ps of skew, so it was
not kept there.

Hold at the fill inputs
-----------------------

The fill beat registers sit behind a clock gate whose leaves come out about
40 ps after the port registers' mean. With hold margins of 10 and 15 ps the
flow ended at -3.0 and -3.8 ps on fill_rsp_data into u_fill.fill_data at
the fast corner, after routing moved those leaves by up to 19 ps. The top's
margin is now 30 ps (``flow/txs_top/config.mk``).

Own logic region and clock trunks
---------------------------------

In route-8 the top's gated groups of over 1,000 registers spread over the
whole west strip and the channels, and the core clock came from the west
edge, 350 to 540 um from the partitions' clock pins. In route-9 (commit
862e4ef) global placement holds every cell of the top's own netlist to a
square of 86.6 x 86.7 um against the west side of column A, centred on the
column, sized for 42% of the synthesized cells. The gated groups now span
at most 84 by 87 um, against up to 329 by 199 um in route-8. clk moved to
the north edge above the channel between the bank columns,
which the four banks' clock pins face, and buffers at the port drive three
planned trunks on wide M6 and M7 wires: straight down the channel to the
bank pins, to the middle of the own logic, and to the filter's clock pin.
The tree builder builds the trees at the ends of the last two, below a
common root, and balances the filter against the own registers by its view.

Each step was judged at placement, after the tree and at global route
before anything was routed:

* With the region kept through placement repair, the legalizer kept every
  repair buffer out of it and moved cells up to 274 um. Setup fell to
  -427 ps (config registers to the filter) at placement. The region now
  steers global placement only, and placement ends at +18 ps with 89 gcell
  edges over the adjusted capacity at the trial global route.
* With the new port and the stock tree, the bank pins came at 136 ps and
  the own registers at 348 ps (estimates after the tree, slow corner).
* A trunk to a buffer between the bank pins gave 90 ps at the pins and
  307 ps at the own registers after global routing.
* Left to the router, the trunks took M5 down the channel and M4 through
  the gap between the banks of column A, 81 ps from the buffer between the
  bank pins to the output of the own logic's first buffer, 156 um away.
  The top's hook before global routing now keeps clock wires over 40 um to
  M6 and M7.
* With the bank pins on the tree and their trunk straight from the port,
  the tree builder balanced the own registers at 326 to 334 ps after global
  routing, 60 to 70 ps after the banks' registers. The bank pins therefore
  leave the net while the tree is built, as the SRAM pins do in the
  partitions.
* With the filter's branch left to the tree builder, the routed trial gave
  the own registers 261.3 ps and the banks up to 282.0 ps, but the filter
  222.2 ps: its long branch was priced on lower layers than it was routed
  on, and the filter missed the 50 ps across levels by up to 20.4 ps. Its
  trunk is now planned too, under the same root as the own logic's.

The clock tree check on route-9, flat at the slow corner:

::

  clk       txs_top       2268       12.9     286.3         -      pass 30/300
  clk       u_bank0       1578       15.0     271.6     -52.5      pass 30/300
  clk       u_bank1       1578       15.0     276.8     -52.5      pass 30/300
  clk       u_filter       777       13.0     274.7         -      pass 30/300
  clk       txs_top-u_bank0           29.9                          pass 50
  ring_clk  txs_top       3272        9.5     210.8         -      pass 300/3000

=================================== ======================= =======================
Figure                              route-8 (5702e66)       route-9 (862e4ef)
=================================== ======================= =======================
clk insertion, top's registers      381.0 ps                286.3 ps
clk insertion, banks                389.4 ps                276.8 ps
clk insertion, filter               375.9 ps                274.7 ps
clk skew, top's registers           35.9 ps                 12.9 ps
clk skew across levels, widest      42.6 ps                 29.9 ps
ring_clk insertion / skew           405.0 / 46.0 ps         210.8 / 9.5 ps
Sign-off setup / hold WNS           +45.1 / +17.1 ps        +44.1 / +19.3 ps
Flat setup / hold WNS               +16.5 / +10.8 ps        +16.5 / +10.8 ps
Port register skew (sign-off)       27.2 ps                 9.1 ps
Gcell edges over (global route)     15                      338
Router violations                   0                       0
Own cells / cell area               30,375 / 4,400 um2      28,665 / 4,282 um2
Tree buffers, clk / ring_clk        220 / 248               87 / 124
Hold buffers after global route     2,919                   233
=================================== ======================= =======================

The clock figures are from ``make -k signoff-checks`` (all own checks pass,
and each still fails on its bad input), the sign-off figures from
``signoff run signoff/txs_top.toml --only slack,electrical`` and
``--only clocks,sdc``, all of which passed. The worst flat setup and hold
paths lie inside the filter, which did not change. route-9 was not run
through the whole sign-off. Its tree buffers count the six trunk buffers.

Every gcell edge over its adjusted capacity still had free tracks, and
detailed routing was clean. In the flow's last congestion report (242
edges) all lie over column A, between y = 99 and 142 um and 177 of them at
99 to 101 um, level with the gap between its banks, where the own logic's
buses cross to the bank pins. In route-8 the 15 edges were in the channels.

Results
-------

===================== =========== =========== =========== =========== =========== =========== =========== ===========
Run                   route-1     route-2     route-3     route-4     route-5     route-6     route-8     route-9
===================== =========== =========== =========== =========== =========== =========== =========== ===========
Stage reached         6_final     6_final     6_final     6_final     6_final     6_final     6_final     6_final
Setup WNS, slow       -187.8 ps   +21.4 ps    +50.5 ps    +32.4 ps    +33.8 ps    +43.9 ps    +45.1 ps    +44.1 ps
TNS                               0           0           0           0           0           0           0
Worst hold            +7.5 ps     +7.1 ps     +10.6 ps    +2.9 ps     +4.2 ps     +4.1 ps     +17.1 ps    +19.3 ps
Gcell edges over                              82          200         625         1,246       15          338
Router violations     0           0           0           0           0           0           0           0
Static drop           not run     3.83%       2.66%       1.89%       1.89%       2.00%       1.97%       not run
Port register skew    not run     72.7 ps     21.9 ps     20.2 ps     14.7 ps     19.4 ps     27.2 ps     9.1 ps
Own cell area         not run     5,027 um2   4,490 um2   4,484 um2   4,497 um2   4,263 um2   4,400 um2   4,282 um2
===================== =========== =========== =========== =========== =========== =========== =========== ===========

route-1 is timed by the flow after routing, the others by sign-off. route-2
has scan_en held low in the functional mode, route-3 the M8 straps every
25 um and the crosstalk buffers off, route-4 the straps every 12.5 um and the
scan enable repaired on the global routes. route-5 is the same top on the
bank of its route-6, whose one cell swapped after routing changed its view.
route-6 is the top on the banks of their route-8 (four decoder lanes, 111.78
um wide), in the same floorplan. route-7, timed by the flow alone (+50.9 ps
and +5.1 ps), has the filter east of the columns and the clock changes above,
and route-8 adds the fan-out bound of the scan enable. route-9 has the own
logic region and the clock trunks above, and its static drop was not run.
Cell area leaves out
the partitions, taps and fill. Every gcell edge over its adjusted capacity
still had free tracks.

The route-8 sign-off (commit 5702e66), on ``build/signoff/txs_top``, with ``--record``, after
the whole runs of bank route-9 and filter route-5 had passed:

::

  figures: ... synth_cells=16456 die_area_um2=1.0088e+05 cell_area_um2=4400.3
    wire_length_um=3.938e+05 power_mw=117.27 period_ns=1 setup_slack_ns=0.045145
    hold_slack_ns=0.017054 timed_endpoints=25520 ...
  SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

route-6 had passed the same way on the earlier floorplan (+43.9 ps and
+4.1 ps). The record check is not applicable in a run that writes the
figures.

Route-15: scan data in shift mode
---------------------------------

Route-15 (279c8f2, rebuilt unchanged at cb47e6d) lays the top out over bank
route-15 and filter route-12, with its functional constraints cutting setup
at the SI pins (the scan timing record). The repair after the tree sized
13,282 cells, 6,608 of them down, and the final report reads setup
+32.9 ps, where route-13 read +108 ps, and hold +6.7 ps; we have not traced
the drop further. The top holds 172 hold buffers (171 in route-13), 36 of
them between scan flops (46). The global route ended with 34 edges over by
34 tracks, all with free tracks (165 in route-13); detailed routing was
clean.

Sign-off (make signoff --record started at cb47e6d)::

  PASS  slack        setup +45.0 ps, hold +9.2 ps
  SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS txs_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop 1.93%, power 117.48 mW over the whole workload run (117.50 mW with
the late change); the release run, with power over the sustained hits, read
2.02% and 129.44 mW (129.52 mW). Own checks
on the same layouts: flat setup +21.2 ps at SS, flat hold +9.4 ps at FF,
clk insertion 278.1 ps at the top's registers and 279.5 to 285.7 ps in the
banks, skew 16.7 ps at most in a level and 28.4 ps across levels, ring_clk
210.4 ps; the final netlists of the filter and the top proved equal to the
RTL at every compare point.

Open points
-----------

* route-9 meets the clock budgets (clock tree check), but has not been
  through the whole sign-off: only its slack, electrical, clocks and sdc
  groups were run. Its static drop is not measured.
* The bank trunk is outside the tree builder's balance, so the banks'
  registers land where the trunk and their own trees put them. New bank
  layouts with a longer or shorter tree shift the gap across levels
  (29.9 ps of 50 in route-9) and the banks' insertion (276.8 ps of 300),
  which the clock tree check reports.
* The banks' own trees (about 205 ps) were not shortened; no partition was
  rebuilt for this change.
* The congestion over column A at the height of the gap between its banks
  (338 gcell edges over the adjusted capacity, all with free tracks) is new
  with the region. Detailed routing was clean.
* The tree builder prices its long branches on lower layers than they are
  routed on. The trunks to the filter and the own logic are planned for
  that reason; a branch of its own that crosses a partition can still come
  out up to 25 ps earlier than it planned.

.. image:: route_txs_top.png

Route-11: the clock plan of route-9 with the renewed partitions
---------------------------------------------------------------

Route-11 (after the merge at 0980c83) is the top of route-9 with bank
route-10 and filter route-7, whose inputs take their minimum delays from
their senders (runs/hold_budgets.rst). The flow ran unchanged. Every
project check passes on it (``make -k signoff-checks``), and each still
fails on its bad input:

===========================================  ================  ===============
Figure                                       route-9           route-11
===========================================  ================  ===============
clk insertion, top's registers / banks /     286.3 / 276.8 /   282.1 / 281.8
filter (flat, SS)                            274.7 ps          to 288.4 /
                                                               269.8 ps
clk skew, top's registers                    12.9 ps           17.6 ps
flat setup / hold                            +16.5 / +10.8 ps  +13.2 / +11.3 ps
DR-02 setup, DR-11 texel hold                not read          +138.4 / +131.1 ps
SLVT share of the top's cells                not read          7.9%
hold buffers in the top                      233 (global       5,712 (final)
                                             route)
===========================================  ================  ===============

The top now carries 5,712 hold buffers. The partitions no longer pad their
own inputs for the 65 ps that they used to allow, and the top's timing views
of them ask for the inputs' new minimum delays (fill beats +18 ps, texels
+40 ps, resets +37 and +63 ps), on top of the top's hold margin of 30 ps.
Over the whole sampler the hold buffers fell from about 13,900 (4 x 2,502 +
956 + 2,919 after the top's global route in route-8) to 7,627. The top's
buffers have not yet been classed by the path they serve, and the top's
margin has not been revisited; both are open. The sign-off command has not
run on route-11.

Route-12 and route-13
---------------------

Classed afterwards (``make report-hold-classes``), 5,221 of route-11's
5,712 hold buffers served scan Q to SI between flops behind different clock
gates, and 447 register to register; the guess above was wrong. Route-12
(75608e4) stitches each chain by clock group and repairs hold at the common
10 ps margin, with 20 ps more on the fill response inputs alone in the
flow's copy of the constraints: 79 hold buffers. Route-13 (4adacd8) has the
partitions' budgets read from route-12 (runs/hold_budgets.rst) and 171 hold
buffers. Route-13 is the final top; it was run again at 4 threads with the
same figures. Route-14, a trial with lower budgets that was not committed,
failed the flat clock tree check (insertion 314 to 322 ps in the banks).

===========================================  ===============  ===============
Figure                                       route-12         route-13
===========================================  ===============  ===============
clk insertion, top's registers / banks /     285.2 / 285.7    282.2 / 281.3
filter (flat, SS)                            (bank0) ps       to 288.2 /
                                                              273.7 ps
clk skew, top's registers                    10.5 ps          12.5 ps
ring_clk insertion, skew                     215.3, 5.1 ps    203.8, 6.4 ps
flat setup / hold (FF)                       +24.4 / +9.4 ps  +23.0 / +3.6 ps
DR-02 setup into gate enables, SS (least)     not read         +167.4 ps
DR-11 texel hold at FF (least)               not read         +129.7 ps
flow's final setup / hold                    +86.6 / +6.6 ps  +108.2 / +4.2 ps
hold buffers in the top                      79               171
SLVT share of the top's cells                8.4%             8.8%
===========================================  ===============  ===============

Every project check passes on route-13 (``make -k signoff-checks``), and on
the revision with the late change (``make signoff-checks-eco``).

``make signoff SIGNOFF_ARGS="-j 5 --record"`` on a clean clone of 5cefc82
ran the sign-off command on route-13 as txs_top (its levels check reading
bank route-13 and filter route-10) and, with the ECO bank's GDS and views
in all four positions, as txs_top_eco (reading eco-2):

::

  PASS  slack        36 of 36 items passed, 282 s
  PASS  clocks       16 of 16 items passed, 550 s
  PASS  ir           2 of 2 items passed, 1002 s
  PASS  drc          3 of 3 items passed, 3217 s
  PASS  levels       2 of 2 items passed, 0 s
  figures: ... synth_cells=16456 die_area_um2=1.0088e+05 cell_area_um2=3879.1
    wire_length_um=4.439e+05 power_mw=117.42 setup_slack_ns=0.12134
    hold_slack_ns=0.004505 ...
  SIGNOFF PASS txs_top: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
  SIGNOFF PASS txs_top_eco: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

Setup has +121.3 ps and hold +4.5 ps over every mode and corner, static
drop 1.93%, clock skew 12.5 ps and port skew 7.3 ps. The ECO top reads the
same slacks and 117.44 mW. The DRC deck ended last, 3,217 s into the top's
run, which ran beside the ECO top's.

Gcell edges over capacity
-------------------------

The overflow column of the run table counts the gcell edges that the global
routes load beyond their adjusted capacity at the end of the global route
stage, after the incremental routes of the repairs, which is what detailed
routing starts from. The router's lines are in
``tools/global_route_overflow.txt``.

In route-13 the global route left 185 edges over by 185 tracks, the
tightest gcell at 105% of what detailed routing can fill at (315, 100) um,
level with the gap between the banks of column A. The repairs' incremental
routes brought that to 165 edges. Every one still had free tracks, and
detailed routing was clean.

The rebuild of route-8 from a clean clone, with the same sign-off figures,
reads 25 edges after the global route and 15 at the end of the stage, the
table's figure.

The other routed runs without a figure have no global route log left. The
build folder keeps the logs of a level's last layout only, and each of
route-1, route-2, route-7, route-10, route-11, route-12 and route-14 was
followed by another top layout in the same folder or was built in a work
tree that has since been removed. The figures of route-3 to route-6 and
route-9 were written when those runs ended. Their logs are gone too, so it
is not known at which point of the stage they were counted. For route-9 this
record gives 338 edges in the results and 242 in the flow's last congestion
report. The table keeps 338, which may be the count after the first global
route and not at the end of the stage.

Route-16 and route-17: constraints kept, and a setup margin after the tree
--------------------------------------------------------------------------

Route-16 (b69c6a5) is route-15's top with two fixes to the constraints that
the layout reads, and route-17 (69ecd9d, rebuilt at ef1e77c with the same
final DEF) adds a setup margin to the repairs and 20 ps of hold margin at
the scan inputs. The partitions are bank
route-15 and filter route-12, laid out again with comments added to their
constraints, byte-identical in netlist, final DEF and views.

The scan swap at the end of the floorplan makes every flop anew, and the
exceptions that named the old flops or their pins went with them, so
floorplan and placement timed the commit and snapshot crossings without
their bounds and hold cuts, and the resets' exceptions reached only the
partitions' pins. The constraints were read again only after the tree. The
top now reads them right after the swap (``flow/txs_top/scan_swap.tcl``), and
each stage checks that its SDC keeps every clock, case analysis and
exception of the constraints (runs/constraints.rst). On release 1.0.1's
build the floorplan and placement stages kept 6 of 15; route-17 keeps 15 of
15 at every stage. The layout also read the constraints again over those it
had loaded, where the first input delay of scan_en, given without
``-add_delay``, ousted the ring clock's. Every delay of scan_en is now
added, and the top's hooks clear the loaded ones before they read again.
Sign-off's effective SDC holds both clocks' delays on scan_en in both modes.

Tracing the fall of setup
~~~~~~~~~~~~~~~~~~~~~~~~~

We rebuilt route-13 from 4adacd8 in a work tree of its own, with every
level laid out anew at 4 threads: the flow's final report read +108.2 and
+4.2 ps and sign-off +121.3 and +4.5 ps, as recorded. Both runs then compare
stage by stage (slack of the flow at the slow corner):

=========================================  =======================  =======================
Step                                       route-13                 route-15
=========================================  =======================  =======================
ends failing when the tree's repair        1, res_valid -80.9 ps    1, res_valid -36.5 ps
starts
cells resized by that repair (down)        6,848 (3,936)            13,282 (6,608), 332
                                                                    buffers out, 918 in,
                                                                    43 cones rebuilt
worst setup after the tree                 +29.3 ps                 +21.7 ps
repair at global routing                   2,063 cells resized      its sizing came out
                                           (346 up, 1,627 Vt),      worse (+22.0 to
                                           +35.1 to +85.9 ps        +16.8 ps) and was
                                                                    taken back
flow's final report                        +108.2 ps                +32.9 ps
sign-off setup, func SS                    +121.3 ps                +45.0 ps
ends under 100 ps in sign-off              none                     150
=========================================  =======================  =======================

Once one end fails, the repair after the tree sizes every cell for slack and
area together, as the router notes, and most of the cells that it sizes sit
on paths that met. With a setup margin of 0 it sizes them down until 20 to
30 ps are left on the worst of them. In route-15 the first round of sizing
made nine more ends fail before buffering and rebuilt logic won them back.
Nothing after the tree takes slack away: in every run the flow's final
report reads 5 to 22 ps more than the repair at global routing left. So
each top ended where the repairs put it. Route-13's repair at global routing
happened to size many cells up and gained 51 ps, route-15's did not, and
the 150 ends of route-15 under 100 ps had 170 ps on average in route-13.

Route-16, with the constraints kept, read +69.1 ps and +0.1 ps in sign-off.
Its repair after the tree took all of its sizing back and the one at global
routing sized 3,185 cells. Hold +0.1 ps came from scan_in[21] into the first
flop of its chain, u_config.config_q[766], whose clock comes 25 ps after the
registers' mean; routing had taken the whole 10 ps margin of the repair
there. The flow's copy of the constraints gives the scan inputs 20 ps more,
as it does the fill response inputs (``flow/txs_top/hold_margins.sdc``).

The margin
~~~~~~~~~~

The repairs of the top's flow now keep 30 ps of setup margin
(``SETUP_SLACK_MARGIN`` in ``flow/txs_top/config.mk``), which the floorplan's
repair, the repair after the tree and the one at global routing all read.
Trials on the inputs of route-17, with only the margin changed (the flow's
own report; its hold is the fill response inputs', where the flow asks
20 ps more than sign-off):

========  ====================  ==========================  ================  =============
Margin    Sized down after the  Flow's final setup / hold   Area of cells     Hold buffers
          tree                                              and macros
========  ====================  ==========================  ================  =============
0         5,958                 +28.6 / -6.1 ps             47,936 um2        267
20        5,149                 +129.4 / -6.9 ps            47,988 um2        282
30        3,493                 +128.3 / -2.4 ps            47,982 um2        537
40        5,141                 +84.7 / -2.7 ps             47,957 um2        447
50        4,261                 +143.5 / -0.3 ps            47,970 um2        302
========  ====================  ==========================  ================  =============

Without a margin the top ended at +28.6 ps, as route-15 did, and with one
between 84.7 and 143.5 ps, for 21 to 52 um2 more cell area (under 1.5% of
the top's own cells). The spread between trials is the chance that remains
in the repairs. We kept 30 ps, which the four-lane top takes too: its setup
in sign-off nearly triples for 0.3% more cell area, and every check that we
ran passes on it. The eight-lane top reads the same file and so takes the
margin as it stands.

Figures
~~~~~~~

``signoff run signoff/txs_top.toml --only timing,layout,levels -j 4 --out
build/signoff/flowfix-top`` on route-17, after whole sign-off runs of the
bank and the filter on their new layouts (both SIGNOFF PASS, 29 and 28
passed). Route-16 was run with ``--only slack`` alone.

::

  PASS  slack        36 of 36 items passed, 249 s
  PASS  clocks       16 of 16 items passed, 424 s
  PASS  ir           2 of 2 items passed
  PASS  levels       2 of 2 items passed, 0 s
  figures: ... cell_area_um2=3952.6 wire_length_um=4.4106e+05 power_mw=129.29
    period_ns=1 setup_slack_ns=0.128 hold_slack_ns=0.005871 ...
  SIGNOFF PARTIAL txs_top (not signed off): 15 passed; not applicable: antenna; ...

===================================  =====================  =================  =================
Figure                               route-15 (release      route-16           route-17
                                     1.0.1)
===================================  =====================  =================  =================
Setup, func SS / TT / FF             +45.0 / +220.6 /       +69.1 / +225.5 /   +128.0 / +253.2 /
                                     +274.6 ps              +282.9 ps          +296.3 ps
Hold, func SS / TT / FF              +40.1 / +21.9 /        +16.1 / +7.1 /     +27.0 / +13.7 /
                                     +9.2 ps                +0.1 ps            +5.9 ps
Setup, shift SS                      +787.2 ps              +783.5 ps          +778.1 ps
Worst setup path                     pitch_q[2] to          tile_y[1] to       res_ready into
                                     lkp_addr[75]           lkp_addr[64]       the filter
Flow's final setup / hold            +32.9 / +6.7 ps        +54.9 / -5.7 ps    +128.3 / -2.4 ps
Cells resized after the tree (down)  13,282 (6,608)         none kept          5,938 (3,493)
Cell area (top's own)                3,941.0 um2            not run            3,952.6 um2
Placed cells                         23,631                 not run            23,586
Hold buffers                         172                    278                537
Clock skew / port skew               10.6 / 5.7 ps          not run            11.8 / 6.4 ps
Static drop, power (sustained hits)  2.02%, 129.44 mW       not run            2.02%, 129.29 mW
Gcell edges over, end of stage       34                     96                 68
Router violations                    0                      0                  0
===================================  =====================  =================  =================

Route-15's static drop and power are those of the release run, its other
figures those of the record run at cb47e6d. The flow's final hold is the
fill response inputs', against the flow's extra 20 ps; sign-off reads hold
on them without it. Route-17's 537 hold buffers are the hold repair at
global routing padding ends that met its margin, as the margin let it; the
count changes by trial (267 to 537 above), and no limit applies to it.

Our own checks on route-17 pass (``make -k check-flat-timing check-clock-tree
check-channels check-vt-share check-hold-buffers check-clock-slew
check-scan-data check-scan-shift equiv-final-txs_top`` at 4 threads). Flat
setup at SS is +21.2 ps inside the filter, as before, and flat hold at FF
+6.5 ps from ring_in_data[7] into u_ring.in_data_q[7], where route-15 had
+9.4 ps. The top's registers have clk at 281.7 ps, the banks' at 279.5 to
285.6 ps and the filter's at 273.3 ps, with 16.7 ps of skew at most in a
level and 28.4 ps across levels, and ring_clk at 210.0 ps. The channels are
11.54 um at most, SLVT cells are 9.1% of the top's and 3.4% of the
sampler's, SE is held low at all 12,629 scan data pins, all 28 chains of the
top shift, and the final netlists of the top and both partitions are proved
equal to the RTL at every compare point (1,684, 731 and 61).

``make eco-layout`` gave the same ECO bank as eco-3 (48 cells added, final
DEF byte-identical) and put it into route-17's GDS.

Not checked on route-17: the whole sign-off (drc, lvs, the bench and
netlist checks, the record), any sign-off of the revision with the late
change, and the hand-off views.

Hold buffers traced
-------------------

The top's hold buffers went from 172 in route-15 to 537 in route-17, and
spares-1 (0122949, the first top with spare cells) has 355. We rebuilt
route-15 at 4cdb33f and route-17 at 4d1348c in work trees of their own, every
level at 4 threads. Both gave their recorded counts and the flow's final
setup and hold as recorded (+32.9 / +6.7 ps and +128.3 / -2.4 ps), and our
rebuild of spares-1 gave the main build's 355 buffers and +70.9 / +1.5 ps.
``make report-hold-classes`` classed the buffers of each top by the shortest
path through them at FF, and we split its register to register class by the
registers at both ends. hold-1 and hold-2 are the trials below, on spares-1.

=================================  ==========  ==========  ==========  ==========  ==========
Class                              route-15    route-17    spares-1    hold-1      hold-2
=================================  ==========  ==========  ==========  ==========  ==========
input fill\_                       1           35          3           1           2
input ring_in_data                 10          6           7           2           10
input ring_in_frame                2           1           1           1           2
input scan_in                      11          17          16          12          11
into txs_top res\_                 0           17          0           0           0
register to register               112         432         292         1           0
of which staging to snapshot       88          431         259         0           0
scan Q to SI                       36          29          36          15          15
total                              172         537         355         32          40
added after the tree               20          25          19          19          30
added on the global routes         152         512         336         13          10
=================================  ==========  ==========  ==========  ==========  ==========

The growth is the repair on the global routes, and nearly all of it is one
crossing of the ring clock. The ring node's staging registers
(staging_descriptor, staging_coefficient and staging_offset) feed the 2,156
snapshot registers straight from Q to D. The snapshot registers sit behind
the two snapshot gates, one gate and three buffers below the root against
three buffers for the staging registers, so their clock comes about 21 ps
later and most of these ends have 14 to 26 ps of hold slack at FF on the
global routes (route-17). The repair there pads not only the ends that miss
its 10 ps margin but also those that meet it narrowly, a register's end when
it has under about 18 ps, and that line runs through the middle of the
2,156. In route-17, 18 ends missed the margin and the repair added 512
buffers. The fill response inputs and the filter's res_data outputs (36 to
42 ps before the repair) were padded the same way.

The setup margin does not ask for these buffers. With SETUP_SLACK_MARGIN at
0 for the global route stage alone, route-17's stage still added 512. The
margin changes the cells that the repair after the tree sizes and moves, and
with them the snapshot registers' lag, by chance. We ran the tree and global
route stages again from route-17's placement with only the margin changed,
which gives the trials of the section The margin once more, and read the
hold slack of every end at FF just before the repair on the global routes:

======  ========================  ======================  =========================
Margin  Lag of the snapshot       Staging to snapshot     Hold buffers, after the
        clock (median)            ends under 18 ps        tree + on global routes
======  ========================  ======================  =========================
0       20.72 ps                  173                     26 + 241 = 267
10      20.96 ps                  219                     26 + 304 = 330
20      20.81 ps                  191                     25 + 257 = 282
30      21.51 ps                  428                     25 + 512 = 537
40      21.36 ps                  347                     25 + 422 = 447
50      20.84 ps                  208                     25 + 277 = 302
======  ========================  ======================  =========================

The count follows the lag and not the margin, and 0.8 ps more lag doubled
it. Route-15's lag was 19.38 ps, with 103 of those ends under 18 ps. The lag
is the time from the staging registers' clock pins to the snapshot
registers' on the same path, read at FF with the global routes' parasitics,
by a scratch hook around that repair which is not kept.

The padding is now left out at its source. The top's router hook before
global routing (``tools/txs_top_global_route.tcl``) has that repair keep its
10 ps margin and pad nothing beyond it. On spares-1 alone (hold-1, not
committed) that left 13 buffers on the global routes and setup about as it
was, but routing then took 3 to 9 ps of the margin at the ring node's
inputs, which the padding had covered, and sign-off read +1.3 ps into
u_ring.in_data_q[1]. Those inputs therefore get 20 ps more in the flow's
copy of the constraints, as the fill response and scan inputs do (hold-2, as
committed, ``flow/txs_top/hold_margins.sdc``). Sign-off figures come from
``signoff run signoff/txs_top.toml --only slack -j 4`` on each layout:

=====================================  ===================  ===================  ===================
Figure                                 spares-1             hold-1               hold-2
=====================================  ===================  ===================  ===================
Hold buffers                           355                  32                   40
Sign-off setup, func SS                +85.0 ps             +84.3 ps             +68.5 ps
Sign-off hold, FF                      +3.3 ps              +1.3 ps              +8.7 ps
Worst hold end in sign-off             u_ring.in_data_q[2]  u_ring.in_data_q[1]  u_sample.u_luma.
                                                                                 tile_x[12] (SI)
Flow's final setup / hold              +70.9 / +1.5 ps      +70.3 / +0.1 ps      +57.4 / -2.6 ps
Setup after the tree (flow)            +38.4 ps             +38.4 ps             +28.8 ps
=====================================  ===================  ===================  ===================

Every slack item of the sign-off passed on all three layouts. The flow's
final hold is in each column at an input that the flow's copy of the
constraints asks 20 ps more of (fill_rsp_data[29], scan_in[24] and
fill_rsp_data[60]), as it was in route-17. The lower setup of hold-2 comes
from its placement, since the changed constraints place the top anew. Setup
after the tree was already 9.6 ps lower, and on hold-2's placement with the
padding left on, the repair on the global routes ended at the same +58.4 ps
with 321 hold buffers. Our flat timing and clock tree checks pass on hold-2
(``make -k check-flat-timing check-clock-tree``), with flat setup +18.6 ps
at SS and flat hold +9.6 ps at FF.

The eight-lane top reads the same hook and constraints. Rebuilt at 0122949
and with hold-2's settings (``PRODUCTS=l8``), it went from 119 hold buffers
to 43, and ``signoff run signoff/txs_top_l8.toml --only slack -j 4`` from
+78.6 / +9.0 ps to +101.8 / +9.3 ps (flow's final +69.5 / +0.5 ps and
+88.8 / -4.3 ps, the latter at fill_rsp_data[120] against the flow's 20 ps).

Not run on hold-2: the whole sign-off, the other own checks, equivalence of
the final netlists, the ECO top and the hand-off views. The snapshot lag
itself was not shortened. The main branch has since changed the spare
clusters (fc214d1), and that top has not been laid out with these settings.

Spares-5
--------

The tops of run spares-5 take hold-2's hook and constraints over the banks
and filter of spares-5, whose spare flops are clock sinks of their trees
(spare cells record). Their figures, from ``signoff run
signoff/txs_top.toml --record --only`` with the timing, layout and levels
checks and from the own checks:

====================================  ==============  ==============  ==============  ==============
Figure                                four lanes,     four lanes,     eight lanes,    eight lanes,
                                      route-17        spares-5        route-6         spares-5
====================================  ==============  ==============  ==============  ==============
Hold buffers in the top               537             69              79              50
Sign-off setup / hold                 +128.0 /        +75.9 /         +75.8 /         +96.2 /
                                      +5.9 ps         +8.6 ps         +9.7 ps         +9.2 ps
Flat setup at SS / hold at FF         +21.2 /         +32.4 /         +19.7 /         +22.4 /
                                      +6.5 ps         +8.3 ps         +10.1 ps        +9.5 ps
Flat clk insertion, worst bank        285.6 ps        300.8 ps        277.7 ps        285.2 ps
Static drop, power (sustained hits)   2.02%,          2.01%,          1.93%,          1.94%,
                                      129.29 mW       129.43 mW       129.72 mW       130.49 mW
Placed cells (sign-off)               23,586          22,984          23,189          23,794
Gcell edges over, end of stage        68              110             242             184
Router violations                     0               0               0               0
====================================  ==============  ==============  ==============  ==============

Route-17 and route-6 are release 1.1's tops (release run figures); the
spares-5 figures come from the record runs and the own checks named above.

The four-lane flat insertion misses the 300 ps limit by 0.8 ps, which the
spare cells record traces to the banks' deeper trees; it stands in
signoff/pending. Whole sign-off runs with --record (``signoff run
signoff/txs_top.toml --record -j 4`` and the same for txs_top_l8) gave
SIGNOFF PASS, 29 checks passed each, in 53 and 54 minutes at 19.9 and
16.4 GB. Not run on spares-5: the hand-off views.
