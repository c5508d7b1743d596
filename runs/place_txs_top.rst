Top placement
=============

The top was floorplanned and placed from its synthesized netlist (16,461
cells with the five partitions as black boxes, 5,540 flops), with the placed
partitions as blocks: each has an abstract LEF and a timing view a corner
(slow, typical, fast), written from its placed database in a session of its
own, from its SDC without the port drivers (``flow/write_views.tcl``). The
flow reads the functional mode, ``constraints/txs_top_func.sdc`` ahead of
``constraints/txs_top.sdc``. ``make layout`` runs it after the partitions,
then the flat timing of the global hold below.

Floorplan
---------

The die is 2.5 times as wide as tall, and its height is a bank column with
a 5.4 um margin north and south for the ring and scan pins and the top's
wires. From the east edge (5.4 um for the result pins) westwards stand bank
column B, the filter and column A, each channel 11.5 um; the west strip
takes the rest. The partitions are found by master and placed by instance
name from their LEF sizes (``flow/txs_top/macros.tcl``).

============ ====== ============================ ===========================
Instance     Orient Place (um)                   Pin edge
============ ====== ============================ ===========================
u_bank0      R0     225.3, 101.5 (column A, N)   east, towards the filter
u_bank1      MX     225.3, 5.4 (column A, S)     east
u_filter     R0     355.7, 5.4                   both sides
u_bank2      MY     377.5, 101.5 (column B, N)   west, towards the filter
u_bank3      R180   377.5, 5.4 (column B, S)     west
============ ====== ============================ ===========================

=================== ==========================================
Die                 502.20 x 200.88 um (core 0.54 um inside)
West strip          224.8 um
Channels            11.53 and 11.47 um beside the filter,
                    2.14 um between the banks of a column
Pins                requests, fills, clock and reset west;
                    results east; ring north; scan south
=================== ==========================================

The grid has M1 and M2 rails and M5 straps in the top's own rows, M6 straps
across everything that land on the partitions' M5 straps, M7 straps, and
1.6 um M8 and M9 straps on a 50 um pitch for the bumps. The M6 to M7 and
M8 to M9 vias have the cut pitches that the kit's spacing rules need.

Results
-------

================================ =========================================
Setup WNS / TNS at SS, func      -1.9 ps / -1.9 ps (one endpoint)
Own cells                        29,880 (8,931 taps, 5,540 scan flops),
                                 3,820 um2; RVT 23,451, LVT 4,017,
                                 SLVT 2,412
Scan                             4 core chains of 567 flops, 4 ring chains
                                 of 818; scan_en tree of 328 nets, fanout
                                 36 at most; no chain ends on a crossing
Trial global route (M2 to M7)    186 gcell edges over the adjusted capacity
                                 by 193 tracks, none over the real one
================================ =========================================

The worst paths carry the fill beat from the top's register in the strip to
the banks of column B, about 250 um away:

======= ====== ========================== =======================
Slack   Cells  Start                      End
======= ====== ========================== =======================
-1.9    6      u_fill.fill_data[112]      u_bank3/fill_data[112]
3.9     6      u_fill.fill_data[15]       u_bank3/fill_data[15]
4.0     6      u_fill.fill_data[23]       u_bank3/fill_data[23]
4.5     6      u_fill.fill_data[110]      u_bank3/fill_data[110]
======= ====== ========================== =======================

The bank's view asks for fill_data by 461 ps after the edge, which is its own
budget of 400 ps with what its inputs need inside. In RVT and LVT alone the
top missed by 166 ps (scan_en into the partitions) and by 62 ps on the tile
index sums, so repair may use SLVT here too.

The top's own logic sits along the west side of column A and in the two
channels, near the banks' and the filter's pins; the west part of the strip
holds little more than the port buffers.

Global hold, flat
-----------------

The hold flags were timed across the hierarchy at the slow corner, with ideal
clocks: the top's placed netlist with each partition's placed netlist under
it and the estimated parasitics of each level (``make flat-hold``,
``flow/txs_top/flat_timing.tcl``). Five flags (four miss_hold, stall_full)
reach 68 clock gate enables.

=================== ========================= =========================
Gates in            Worst start               Slack (ps)
=================== ========================= =========================
u_bank0             u_bank1/miss_hold         326.1
u_bank1             u_bank2/miss_hold         253.2
u_bank2             u_bank1/miss_hold         322.2
u_bank3             u_bank2/miss_hold         251.6
u_filter            u_bank2/miss_hold         255.9
top's own           u_bank1/miss_hold         323.4
=================== ========================= =========================

The worst arrives at 657 ps against the 800 ps of the budget: 126 ps for the
flag flop and its output buffer, 260 ps of top wire and repeaters from
u_bank2 to u_bank3, and 271 ps for the bank's input buffer, the OR of the
five bits and its fan-out to the gate.

Own logic region
----------------

From route-9 (commit 862e4ef) global placement holds the top's own cells
to a square against the west side of column A, centred on the column
(``flow/txs_top/macros.tcl``), and lifts it before repair, since the
legalizer keeps every cell outside the region's group out of it
(``flow/txs_top/lift_region.tcl``). clk is on the north edge above the
channel between the bank columns.

================================ =========================================
Region                           118.80 to 205.42 um by 57.24 to 143.91 um,
                                 16,456 cells, 3,152 um2 (42%)
Setup WNS at SS, func            +18.3 ps
Largest gated group              84 by 87 um (ring snapshot, 1,079
                                 registers), was up to 329 by 199 um
Scan enable tree                 284 nets, fanout 46 at most
Trial global route (M2 to M7)    89 gcell edges over the adjusted capacity,
                                 all with free tracks
================================ =========================================

The picture below shows this placement; the tables above are of the first
placement.

Open points
-----------

* The fill beat misses by 1.9 ps into column B; the clock tree's skew across
  levels is still to come.
* The west strip is 225 um wide for 3,800 um2 of cells, because the outline
  follows the 2.5:1 ratio.
* 2,412 SLVT cells, for the leakage count.

.. image:: place_txs_top.png
