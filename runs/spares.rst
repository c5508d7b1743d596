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

Three layouts of all five levels were made in turn, each with ``make route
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
  tap buffer (eight-lane bank record, route-7). This is the layout of
  record.

Figures
-------

Sign-off of spares-3 (``signoff run signoff/LEVEL.toml --record -j 3``
for the partitions, SIGNOFF PASS each; the tops' figures are given in the
top records) against release 1.1's layouts. The other rows come from the
flow's logs, ``make report-hold-classes`` and the floorplan check at
placement.

=========================  ======================  ======================
Four-lane bank             release 1.1 (route-15)  spares-3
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
Filter                     release 1.1 (route-12)  spares-3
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
Eight-lane bank            release 1.1 (route-6)   spares-3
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

Hold buffers of the four-lane bank. The hold repair pads the lookup
inputs: by ``make report-hold-classes``, route-15 (rebuilt from 4d1348c)
has 19 of its 34 hold buffers on lkp\_ inputs, 11 on scan_in and 4 on scan
links, and spares-3 has 85, 13 and 6. The lookup address registers stand
in and around the compare region. With 133 spares fixed there they spread
further east, up to x = 108.5 um against 103.6 um in route-15, within 3 um
of their pins at 111.7 um, so the shortest lookup input paths lost the wire
that held them. Their clocks did not move against the registers' mean
(106.4 against 107.7 ps at FF in route-15, 114.8 against 114.7 ps in
spares-3). The eight-lane bank shows the same (114 of 134 on lkp\_), while
its SRAM inputs lost their hold buffers with the tap buffers (2 against
54). These buffers cost under 10 um2 and no limit applies to their count.

Setup of the eight-lane bank fell from +25.7 to +17.3 ps, on the same kind
of path as before: from fill_data, whose budget leaves 570 ps, into a
decoder operand register (fill_data[63] to u_decoder.g_chained.operand[1][7]).
The bank's cell area rose by 92 um2 (4.6%), 33 um2 of it spares, and its
placed cells by 721, 269 of them spares. The flow's final report read
+17.3 ps as well. We did not trace the rest of the loss further; the path
meets its budget with 17 ps to spare.

The filter's hold buffers rose from 40 to 93, 49 of them on the result
inputs (res\_) and 23 between registers, as the repair's count moves from
one layout to the next (the top record shows 267 to 537 for one top).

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
against the constraints (``tools/pnr.mk``): at every stage of spares-3
each level keeps all its clocks, case analyses and exceptions, the banks
and the filter 3 of 3 (the setup cut at the scan data pins among them)
and the tops 15 of 15. Before, the partitions' floorplan and placement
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

Not run on these layouts: the derivative top's own hold-buffer classes
against release 1.1, which was not rebuilt.
