Spare cells in every level
==========================

Every level of both products was laid out again with spare cells in its
base layout (specification, section Spare cells), so that the late change,
and any later fix, can be made in metal and via layers alone. The spares go
in at the first global placement, before the scan chains are stitched
(``flow/common/spare_cells.tcl``, sourced by ``scan_stitch.tcl``). The
script finds the compare region from the tag macros and their keep-outs,
the data stage clocks from the clock gate in front of each plane's
data_way register and the grid region by name, and places every spare on
free sites, fixed. The floorplan check counts the spares, ties, types and
flop clocks of each cluster and of the compare region
(``make check-floorplan-LEVEL``); ``make check-floorplan-spares-bad`` shows
it failing on a bank whose cluster lacks a type and has an untied input::

  FAIL  cluster c01: 16 spares, 1 ties; 1 inputs not tied, such as spare_c01_nand2x1_0/B
  FAIL  cluster c02: 16 spares, 1 ties; missing XOR2x1 0 of 1
  check_floorplan failed the bank with the spare faults, as it should

Runs
----

Five layouts of all five levels were made in turn, each with ``make route
views`` and the ECO stages after it:

* spares-1 (7238f5d and 094d582): the spares in one row a cluster, every
  level reading its constraints again after the scan swap and after the
  spares. The four-lane bank signed off setup +24.5 ps and hold +3.6 ps at
  FF, the hold from scan_in[3] into the first flop of its chain, which with
  the spares in the chains was a decoder operand register clocked 16.5 ps
  after the port's reference register.
* spares-2 (d751042): the bank's flow copy of its constraints gives the
  scan inputs 20 ps more hold margin, as the top's does. Bank +23.1 /
  +11.7 ps.
* spares-3 (4df710c and fc214d1): clusters over four rows (about 3 um
  across instead of 10), and the eight-lane bank's SRAM clocks through a
  tap buffer (eight-lane bank record, route-7). Every partition signed
  off, but the flat clock tree check failed on the four-lane product: the
  insertion delay at u_bank1 and u_bank3 came out at 301.0 and 300.8 ps
  against the 300 ps limit.
* spares-4 (db03905 and e6b8787): the grid's spare flops hung on the tree
  after it was built, and the tops with the hold fix of the top record
  (section Hold buffers traced). The clock tree check failed on skew.
* spares-5 (5bae3ef): the spare flops back on the tree as spares-3 had
  them, and the tops with the hold fix. The partitions' layouts equal
  spares-3's (the same sign-off figures to the last digit); the tops are
  new. This is the layout of record.

The tree and the spare flops
----------------------------

On spares-3 the four-lane bank's tree came out deeper than before: the
flow's final report gave 220.9 ps of latency at SS against 212.1 ps in
release 1.1's route-15, and sign-off 226.6 ps of insertion in the bank
alone. The latest registers were not spares, since the tree builder
balances every sink to the farthest. Trials of the bank alone, each laid
out from its placement with one change, show the cause (flow's final
latency at SS):

===========================================  ===============
Bank                                         Latency
===========================================  ===============
spares-3, grid over the core                 220.9 ps
no spares at all                             199.2 ps
the grid without its flops                   203.9 ps
the grid's flops hung after the tree         199.5 ps
===========================================  ===============

The grid's sixteen flops draw the balanced tree out by about 17 ps, and
the top's trunk adds 74 ps to the banks, so the flat insertion at the two
southern banks came to 300.8 and 300.3 ps in spares-5. We tried three
ways around it:

=============================================  ==============================
Attempt                                        Result (four-lane bank, SS)
=============================================  ==============================
flops balanced on the tree (spares-3, -5)      flat insertion 301.0 / 300.8
                                               ps, skew in a level 11.3 ps
grid's flops taken off before the tree and     flat insertion 282.2 ps; skew
hung on the nearest leaf after it (spares-4)   in a level 77.7 ps (leaves of
                                               clock gates taken as leaves)
the same on leaves of flops only, on the one   skew 32.7 ps; 64 ps; too few
nearest or by estimated arrival, or one        ungated leaves (7 for 9
cluster to a leaf (bank alone)                 clusters)
a BUFx24 driving the banks' trunk at the top   flat insertion 303.3 ps
=============================================  ==============================

Hung on a leaf, a far cluster's flops come late by the wire (16 ps at
84 um) and load the leaf; a flop hung higher in the tree comes early, and
the arrival that a tap gives before routing is 20 to 40 ps off the final
one. The flat insertion of the four-lane product therefore stayed 0.8 ps
over its limit on spares-5, listed in signoff/pending with its figure and
cause. The eight-lane product passes (its banks' trees are 3 to 5 ps
shorter).

The difference between the rows of banks, 7 ps, was the top's: the
banks are one layout, and the top's one trunk net reached the southern
banks' clock pins 38 um further down than the northern ones'. In run
spares-6 (top record, section Spares-6) each row of banks has a trunk
buffer of its own, and the flat insertion is 297.1 ps at most (clock tree
check on the layouts of commit 70bb150, equal to release 1.2's), with the
banks' trees as spares-5 has them. The limit is met there, and the row
left signoff/pending.

Figures
-------

Sign-off of spares-5 (``signoff run signoff/LEVEL.toml --record -j 3``
for the partitions, SIGNOFF PASS each; the tops' figures are in the top
records) against release 1.1's layouts. The other rows come from the
flow's logs, ``make report-cells REPORT_STAGE=6_final`` and ``make
report-hold-classes``.

=========================  ======================  ======================
Four-lane bank             release 1.1 (route-15)  spares-5
=========================  ======================  ======================
setup, hold (sign-off)     +21.1 / +13.4 ps        +31.8 / +14.0 ps
cell area (sign-off)       1,712.1 um2             1,699.5 um2
wire length                105,766 um              104,445 um
power (sign-off)           29.39 mW                29.44 mW
static IR drop             0.40%                   0.40%
hold buffers               34                      104
gcell edges over           49                      45
router violations          0                       0
placed cells (sign-off)    12,685                  12,318 (269 spares)
utilization at placement   49.5%                   49.6% (49.3% without
                                                   spares)
=========================  ======================  ======================

=========================  ======================  ======================
Filter                     release 1.1 (route-12)  spares-5
=========================  ======================  ======================
setup, hold (sign-off)     +29.1 / +10.5 ps        +31.9 / +10.6 ps
cell area (sign-off)       962.2 um2               981.7 um2
power (sign-off)           3.86 mW                 3.87 mW
static IR drop             0.24%                   0.26%
hold buffers               40                      93
gcell edges over           0                       0
router violations          0                       0
placed cells (sign-off)    6,838                   6,970 (68 spares)
utilization at placement   57.7%                   58.2% (57.6% without
                                                   spares)
=========================  ======================  ======================

=========================  ======================  ======================
Eight-lane bank            release 1.1 (route-6)   spares-5
=========================  ======================  ======================
setup, hold (sign-off)     +25.7 / +12.1 ps        +17.3 / +10.9 ps
cell area (sign-off)       1,987.8 um2             2,080.2 um2
wire length                111,238 um              115,838 um
power (sign-off)           29.46 mW                29.62 mW
static IR drop             0.40%                   0.40%
hold buffers               161                     134
gcell edges over           23                      16
router violations          0                       0
placed cells (sign-off)    15,518                  16,239 (269 spares)
utilization at placement   49.7%                   50.1% (49.8% without
                                                   spares)
=========================  ======================  ======================

What the spares changed
-----------------------

Hold buffers. By ``make report-hold-classes`` the four-lane bank's 104
are 85 on the lookup inputs (lkp\_), 13 on scan_in and 6 on scan links,
against 19, 11 and 4 of route-15's 34 (rebuilt from 4d1348c). With the
grid's flops off the tree (spares-4) the same bank took 32, 13 of them on
lkp\_, so the deeper tree goes with the lookup inputs' padding; we did not
trace the mechanism further. The eight-lane bank has 114 of its 134 on
lkp\_, while its SRAM inputs lost their hold buffers with the tap buffers
(2 against 54). The filter's 93 are 49 on the result inputs (res\_), 23
between registers, 12 on scan_in and 9 on scan links, against 20, 5, 10
and 5 of its 40 in route-12. These buffers cost under 10 um2 a level and
no limit applies to their count.

Setup of the eight-lane bank fell from +25.7 to +17.3 ps, on the same kind
of path as before: from fill_data, whose budget leaves 570 ps, into a
decoder operand register (fill_data[63] to u_decoder.g_chained.operand[1][7]).
The bank's cell area rose by 92 um2 (4.6%), 33 um2 of it spares, and its
placed cells by 721, 269 of them spares. We did not trace the rest of the
loss; the path meets its budget with 17 ps to spare.

Utilization moved by the spares' area alone: 32.6 um2 in a bank (0.3
points) and 8.8 um2 in the filter (0.5 points), all within 2 points of the
targets, and every outline is the released one. The scan chains hold the
spare flops: 400 flops a chain in both banks, 197 in the filter, and 573
and 819 in the top's core and ring chains, all under 1,000.

Constraints after the scan swap
-------------------------------

Every level now reads its constraints again after the scan swap, which
makes every flop anew (``flow/common/scan_swap.tcl``), and again after the
spares at the first global placement, writing them where the later
placement steps read them. Every stage SDC of every level is then checked
against the constraints (``tools/pnr.mk``): at every stage of spares-5
each level keeps all its clocks, case analyses and exceptions, the banks
and the filter 3 of 3 (the setup cut at the scan data pins among them)
and the tops 15 of 15 (spares-5). Before, the partitions' floorplan and placement
stages ran without the setup cut at the scan data pins.

Pictures
--------

``make spare-pictures``: spare gates green, flops magenta, ties yellow, and
in the banks the spares that the late change took in red, over the cell
density in grey and the macros in dark green.

.. image:: spares_txs_bank.png

.. image:: spares_txs_bank_l8.png

.. image:: spares_txs_filter.png

.. image:: spares_txs_top.png

Not run: the derivative top's hold-buffer classes against release 1.1,
which was not rebuilt; the trials of the table above on the filter and the
eight-lane bank.
