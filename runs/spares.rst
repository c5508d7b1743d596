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

Four layouts of all five levels were made in turn, each with ``make route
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
  tap buffer (eight-lane bank record, route-7). Every partition signed off,
  but the flat clock tree check failed: the insertion delay at u_bank1 and
  u_bank3 came out at 301.0 and 300.8 ps against the 300 ps limit.
* spares-4 (db03905 and e6b8787): the grid's spare flops leave the clock
  while the tree is built and hang on the nearest leaf after it (below),
  and the tops take the hold fix of the top record (section Hold buffers
  traced). This is the layout of record.

The tree and the spare flops
----------------------------

On spares-3 the four-lane bank's tree came out deeper than before: the
flow's final report gave 220.9 ps of latency at SS against 212.1 ps in
release 1.1's route-15, and sign-off 226.6 ps of insertion in the bank
alone. The latest registers were not spares but every register, since the
tree builder balances all sinks to the farthest. Two trials of the bank
alone, each laid out from its placement with one change, isolate the
cause (flow's final latency at SS):

===========================================  ===============
Bank                                         Latency
===========================================  ===============
spares-3, grid over the core                 220.9 ps
no spares at all                             199.2 ps
the grid without its flops                   203.9 ps
the grid's flops hung after the tree         199.5 ps
===========================================  ===============

So the grid's sixteen flops, standing where little logic comes, drew the
tree out. Since spares-4 the grid's flops, the ring node's and the compare
region's two on clk leave the clock before the tree is built and are hung
on the nearest leaf net of their clock's tree after it
(``flow/common/spare_clock.tcl``); the compare region's four flops on the
planes' data stage clocks stay on their gated nets, which the late change
needs. A hung flop is clocked a few ps after its leaf's registers. The
banks' and tops' clock checks pass on spares-4, and the hold repair after
the tree times them as any flop.

Figures
-------

Sign-off of spares-4 (``signoff run signoff/LEVEL.toml --record -j 3``
for the partitions, SIGNOFF PASS each; the tops' figures are in the top
records) against release 1.1's layouts. The other rows come from the
flow's logs, ``make report-cells REPORT_STAGE=6_final`` and ``make
report-hold-classes``.

=========================  ======================  ======================
Four-lane bank             release 1.1 (route-15)  spares-4
=========================  ======================  ======================
setup, hold (sign-off)     +21.1 / +13.4 ps        +27.6 / +11.6 ps
cell area (sign-off)       1,712.1 um2             1,690.9 um2
wire length                105,766 um              103,735 um
power (sign-off)           29.39 mW                29.25 mW
static IR drop             0.40%                   0.40%
clock latency (sign-off)   not recorded            177.6 ps mean
hold buffers               34                      32
gcell edges over           49                      40
router violations          0                       0
placed cells (sign-off)    12,685                  12,390 (269 spares)
utilization (sign-off)     not recorded            49.8%
=========================  ======================  ======================

=========================  ======================  ======================
Filter                     release 1.1 (route-12)  spares-4
=========================  ======================  ======================
setup, hold (sign-off)     +29.1 / +10.5 ps        +22.0 / +10.9 ps
cell area (sign-off)       962.2 um2               969.9 um2
power (sign-off)           3.86 mW                 3.84 mW
static IR drop             0.24%                   0.29%
hold buffers               40                      41
gcell edges over           0                       0
router violations          0                       0
placed cells (sign-off)    6,838                   6,915 (68 spares)
utilization (sign-off)     not recorded            58.2%
=========================  ======================  ======================

=========================  ======================  ======================
Eight-lane bank            release 1.1 (route-6)   spares-4
=========================  ======================  ======================
setup, hold (sign-off)     +25.7 / +12.1 ps        +25.4 / +7.4 ps
cell area (sign-off)       1,987.8 um2             2,029.4 um2
wire length                111,238 um              115,332 um
power (sign-off)           29.46 mW                29.54 mW
static IR drop             0.40%                   0.40%
hold buffers               161                     141
gcell edges over           23                      20
router violations          0                       0
placed cells (sign-off)    15,518                  15,764 (269 spares)
utilization (sign-off)     not recorded            50.1%
=========================  ======================  ======================

What the spares changed
-----------------------

The hold buffers of spares-4 are those of release 1.1 within a few. In
spares-3, with the tree drawn out, the four-lane bank took 104 of them, 85
on the lookup inputs (``make report-hold-classes``); with the flops hung
after the tree it takes 32: 13 on lkp\_ inputs, 12 on scan_in and 7 on
scan links, against 19, 11 and 4 in route-15 (rebuilt from 4d1348c).

The filter's setup fell from +29.1 to +22.0 ps and the eight-lane bank's
hold from +12.1 to +7.4 ps; both meet their goals and were not chased. The
eight-lane bank's cell area rose by 42 um2, 33 um2 of it spares, and
its SRAM inputs lost their hold buffers with the tap buffers of route-7.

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
against the constraints (``tools/pnr.mk``): at every stage of spares-4
each level keeps all its clocks, case analyses and exceptions, the banks
and the filter 3 of 3 (the setup cut at the scan data pins among them)
and the tops 15 of 15 (spares-4). Before, the partitions' floorplan and placement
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
which was not rebuilt; a bank or filter without spares on spares-4's flow,
beyond the one trial in the table above.
