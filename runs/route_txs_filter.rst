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
top moves 4.3 um west, while the channels keep their 11.5 um. The floorplan check
holds the filter to 38% from now on, which the specification's 58% and its
10.31 um column should follow.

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

Results
-------

===================== ============= ============= ============= =============
Run                   route-1       route-2       route-3       route-4
===================== ============= ============= ============= =============
Core width            9.23 um       13.50 um      13.50 um      13.50 um
Stage reached         5_2, shorts   6_final       6_final       6_final
Setup WNS, slow       -22.4 ps      +19.2 ps      +22.9 ps      +1.2 ps
TNS                   -318 ps       0             0             0
Worst hold            -62.3 ps      -21.7 ps      -8.1 ps       +2.1 ps
Gcell edges over      2,161         3                           9
Router violations     22            0             0             0
Cell area             1,231 um2     1,055 um2     1,066 um2     1,057 um2
===================== ============= ============= ============= =============

route-1 is the placed width with plain hold buffers, timed after the tree,
since its routing ended with shorts. route-2 is the wider column, route-3
the scan enable held low in the functional mode (from a new synthesis, since
the constraints changed) and route-4 the second hold round, each timed by
sign-off. Cell area leaves out taps and fill.

The tree has 63 buffers, 165.6 ps of insertion and 11.6 ps of skew at the
slow corner. The filter holds 1,120 SLVT cells (14.1%) and 1,088 hold
buffers, 1,314 of its cells being RVT delay cells.

The last sign-off, on ``build/signoff/txs_filter.full``, after the hook
that mends hold after routing had found nothing to do here:

::

  SIGNOFF OPEN txs_filter (not signed off): 26 passed; open: record; not
  applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  OPEN  record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for txs_filter

Every check but the record passes: setup +1.2 ps and hold +2.1 ps over all
modes and corners, 0.12% of static drop, no router violation and a clean
DRC and LVS.

Open points
-----------

* The figures are not recorded in ``runs/signoff.csv`` yet, and
  ``signoff/pending`` holds the row.
* The specification's filter outline (58%, 10.31 um) no longer holds.
* Setup and hold on the first flops of the scan chains end within 2 ps of
  zero, in a window that the scan input budgets leave narrow.

.. image:: route_txs_filter.png
