Filter clock tree and routing
=============================

The filter was taken from its placement through the clock tree, global and
detailed routing, filler cells and the final report to GDS with ``make
route-txs_filter``, then written as a block of the top (``make views``) and
signed off with ``signoff run signoff/txs_filter.toml --out
build/signoff/txs_filter.full -j 8``. The settings and hooks of the later
stages are in ``flow/common`` (``clock.mk``, ``route.mk``, ``finish.mk`` and
the Tcl they name). The filter has no SRAM, so its tree is the plain one:
LVT buffers without inverters, a skew bound of 20 ps, and after the tree the
constraints read again against the registers' mean clock arrival, then setup
and hold repaired at the slow and fast corners with a hold margin of 10 ps.

Column width
------------

At the placed width (core 9.23 um, 58% utilization) the clock tree and its
hold repair came through, but routing did not. Every input may change 65 ps
ahead of the mean clock edge, so each texel bit needs about 100 ps of delay
at the fast corner before its gather flop. With plain buffers that took
1,710 hold buffers, the repair's cap, and still left 62 ps of hold open:

::

  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
  inserting 1710 buffers, because its limit is 1713.

With the RVT delay cells freed for hold repair (``HOLD_DELAY_CELLS``) and
the cap raised to 40%, 1,030 cells did it, at 8.7% of area against 13.7%.
Global routing then overflowed the two vertical layers in the lower middle
of the column, where the side data pins meet the texels of the south banks
and every bit turns north to the gather stage:

::

  M3               68115         47180           69.27%             0 /  5 / 1071
  M5               47808         33314           69.68%             0 /  4 / 877
  [INFO GRT-9011] Tightest area (1.1, 61.6) (3.4, 63.8) um: 136% of what
  detailed routing can fill; 24.5% of the die is above 100%.

The congestion map (gcell edges over their tracks, by height) has all of it
vertical and between 50 and 90 um, with its peak at the foot of the middle
third of the west edge. Detailed routing ended after 64 iterations with 43
violations, 34 of them shorts on M3 between 62 and 65 um, and the final
report's extraction refused the layout (RCX-0577, 60 faults). The pin placer
had packed the 180 pins of the middle group on every other M4 track there,
so we first set them seven tracks apart. That spread the vertical demand over
more of the column and made it worse (4,069 edges over, 33% of the die above
100%), so the width was changed instead, by trial global routes:

=========== ============= ================= ==================== ===========
Die width   Core width    Cells over core   Gcell edges over     Worst gcell
=========== ============= ================= ==================== ===========
10.31 um    9.23 um       64%               1,948                136%
12.96 um    11.88 um      49%               207                  113%
14.58 um    13.50 um      43%               3                    106%
16.20 um    15.12 um      36%               1                    102%
=========== ============= ================= ==================== ===========

At 14.58 um the routing demand on M3 and M5 falls from 70% to 36% of the
tracks, because the placer no longer stacks the gather logic into the
narrow column, and detailed routing closes with no violation. The filter is
now 14.58 x 190.08 um (``flow/txs_filter/config.mk``), and column A of the
top moves 4.3 um west, while the channels keep their 11.5 um. The 58% of
the specification was then missed, and route-5 below takes the filter out of
the column.

Scan enable and scan inputs
---------------------------

The first sign-off failed hold on the scan enable in the functional mode
(701 endpoints at FF, 21.7 ps at worst) and on two scan inputs in shift
mode. The scan enable may change 65 ps before the mean clock edge and arrive
650 ps after it, which leaves each SE pin a window of about 15 ps between
hold at the fast corner and setup at the slow one. scan_en is static in
functional operation, and the top holds it low there already, so the
filter's functional constraints now do the same, with the reason beside the
line in ``constraints/txs_filter.sdc``. Shift mode still times it. The scan
inputs have the same budgets into the first flop of each chain. The repair
gives back a hold fix whose setup cost it cannot win back, so the post-tree
hook runs a second hold round that may take setup slack, and setup repair
after it. The flow now reads the constraints exactly as sign-off does.

A square block east of column B
-------------------------------

A column as tall as the banks cannot hold 58%: at that figure it is 9.2 um
wide and does not route, and it routes from 13.5 um on, at 43%. The filter
therefore left the space between the bank columns. Both columns now face the
channel between them with their pin edges, and the filter is a near-square
block one channel east of column B, on the middle of the column, with its
384 texel pins on its west edge, side data, matrix, reset and hold flags on
the north edge, results east and scan south. The texel buses cross column B
on M6 next to its stack gap (``runs/route_txs_top.rst``). The texel input
budget grows from 500 to 600 ps (150 ps over column B) and the side data and
matrix from 300 to 400 ps (across both columns).

Hold repair after the tree adds 9 to 10% to the cell area, because every
input may change 65 ps before the clock. Trial outlines gave:

=============== =========== ============
Core            Placement   Final layout
=============== =========== ============
40.50 x 41.04   58.4%       63.9%
41.04 x 41.31   57.2%       62.8%
42.12 x 42.12   54.8%       60.0%
42.66 x 42.39   53.7%       58.3%
=============== =========== ============

No outline holds both stages within 2 points of 58%, so the outline is sized
for the final layout (die 43.74 x 43.47 um), and the placed figure stands
in ``signoff/pending``. Global routing of the square block leaves no gcell
edge over its tracks, in the first trial or in route-5, and detailed routing
no violation.

The tree step now puts ICGx5 cells in place of the RTL's ICGx1 clock gates
(``flow/common/clock_tree_pre.tcl``). The tree has 26 buffers, 127.9 ps of
insertion and 13.0 ps of skew at the slow corner, against 63 buffers and
165.6 ps in route-4.

Results
-------

===================== =========== =========== =========== =========== ===========
Run                   route-1     route-2     route-3     route-4     route-5
===================== =========== =========== =========== =========== ===========
Core                  9.23 um     13.50 um    13.50 um    13.50 um    42.66 x
                      wide        wide        wide        wide        42.39 um
Stage reached         5_2, shorts 6_final     6_final     6_final     6_final
Setup WNS, slow       -22.4 ps    +19.2 ps    +22.9 ps    +1.2 ps     +5.1 ps
TNS                   -318 ps     0           0           0           0
Worst hold            -62.3 ps    -21.7 ps    -8.1 ps     +2.1 ps     +5.3 ps
Gcell edges over      2,161       3                       9           0
Router violations     22          0           0           0           0
Cell area             1,231 um2   1,055 um2   1,066 um2   1,057 um2   1,042 um2
Utilization, final                            43.0%       43.0%       58.3%
===================== =========== =========== =========== =========== ===========

route-1 is the placed width with plain hold buffers, timed after the tree,
since its routing ended with shorts. route-2 is the wider column, route-3
the scan enable held low in the functional mode (from a new synthesis, since
the constraints changed), route-4 the second hold round and route-5 the
square block, each timed by sign-off. Cell area leaves out taps and fill.

In route-4 the tree had 63 buffers, 165.6 ps of insertion and 11.6 ps of
skew at the slow corner, and the filter 1,120 SLVT cells (14.1%).

The route-5 sign-off (commit a66e7ec), on ``build/signoff/txs_filter``, with ``--record``:

::

  figures: ... synth_cells=6089 die_area_um2=1901.4 core_area_um2=1808.4
    cell_area_um2=1042.0 wire_length_um=28941 power_mw=1.3862 period_ns=1
    setup_slack_ns=0.0051 hold_slack_ns=0.0053 ...
  SIGNOFF PASS txs_filter: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Setup has +5.1 ps and hold +5.3 ps over every mode and corner, with 0.16%
of static drop, no router violation and a clean DRC and LVS.

Route-7 to route-11
-------------------

Route-7 has the 42.12 um outline and each input's minimum delay from its
sender on top route-8, route-8 the scan chains stitched by clock group,
route-10 the budgets read from top route-12 (runs/hold_budgets.rst). Route-9
(first budget try) and route-11 (lower budgets) ran on constraints that were
not committed. Route-10 is the final filter, run twice with the same
figures.

=======================  ==========  ==========  ==========
Figure                   route-7     route-8     route-10
=======================  ==========  ==========  ==========
hold buffers             407         342         75
setup                    +17.0 ps    +24.4 ps    +23.4 ps
hold                     +7.1 ps     +5.5 ps     +7.8 ps
utilization, final       59.8%       59.3%       58.0%
cells without taps       7,214       7,126       6,870
=======================  ==========  ==========  ==========

Setup and hold of route-7 are sign-off's figures, the others the flow's
final report.

The sign-off run of route-10, from ``make signoff SIGNOFF_ARGS="-j 5
--record"`` on a clean clone of 5cefc82:

::

  figures: ... synth_cells=6089 die_area_um2=1774.1 core_area_um2=1684.3
    cell_area_um2=965.25 wire_length_um=26677 power_mw=1.3498 period_ns=1
    setup_slack_ns=0.028525 hold_slack_ns=0.007608 ...
  SIGNOFF PASS txs_filter: 26 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults, record

Setup has +28.5 ps and hold +7.6 ps over every mode and corner, with 0.15%
of static drop and 58.0% utilization (57.7% at placement).

Gcell edges over capacity
-------------------------

The overflow column of the run table counts the gcell edges that the global
routes load beyond their adjusted capacity at the end of the global route
stage, after the incremental routes of the repairs, which is what detailed
routing starts from. The router's lines are in
``tools/global_route_overflow.txt``.

In route-10 no edge is over. The first routes had 42 edges over and the
next pass 2, the final congestion report reads 0 on every layer, and the
repairs' incremental routes reported none.

Route-5 was built again from a clean clone, with the same
sign-off figures. Its log reads no edge over at the end of the stage, and 0
on every layer. The table held 78, which is bank route-9's
count at the end of its stage, and now holds 0.

The other routed runs without a figure have no global route log left. The
build folder keeps the logs of a level's last layout only, and each of
route-3, route-6, route-7, route-8 and route-11 was followed by another
filter layout in the same folder or was built in a work tree that has since
been removed. The figures of route-1, route-2 and route-4 were written when
those runs ended. Their logs are gone too, so it is not known at which
point of the stage they were counted.

Route-12: scan data in shift mode
---------------------------------

Route-12 (279c8f2, rebuilt unchanged at cb47e6d) takes the constraints that
cut setup at the SI pins in the functional mode and loses the 2 ps setup
margin of the last repair after the tree (the scan timing record). The
final report reads setup +21.2 ps and hold +10.6 ps; the scan inputs hold
+11.3 ps at FF (was +8.3 ps), and the filter needs 40 hold buffers where
route-10 took 75. The global route left 5 tracks over on 5 edges after its
first pass and none at the end of the stage; detailed routing was clean.

Sign-off (make signoff --record started at cb47e6d)::

  PASS  slack        setup +29.1 ps, hold +10.5 ps
  SIGNOFF PASS txs_filter: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

IR drop 0.15%, power 1.35 mW over the whole workload run, cell area
962.2 um2, utilization 58%. The release run, with power over the sustained
hits, read 3.86 mW and 0.24%.

Open points
-----------

* Utilization at placement was 53.7% against 58% up to route-5; the
  outline of route-7 holds 58% within 2 points at both stages.

.. image:: route_txs_filter.png
