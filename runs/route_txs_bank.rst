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

Results
-------

===================== =========== =========== =========== =========== =========== ===========
Run                   route-1     route-2     route-3     route-4     route-5     route-6
===================== =========== =========== =========== =========== =========== ===========
Stage reached         4_cts       6_final     6_final     6_final     6_final     6_final
Setup WNS, slow       -95.1 ps    +4.6 ps     +14.4 ps    -5.9 ps     +12.4 ps    +10.1 ps
TNS                   -95.8 ns    0           0           -5.9 ps     0           0
Worst hold            +0.9 ps     -34.8 ps    -54.4 ps    -2.2 ps     -0.8 ps     +2.8 ps
Gcell edges over                  21                                  57          57
Router violations                 0           0           0           0           0
Static drop                       1.20%       0.40%       0.40%       0.40%       0.40%
Cell area                         2,171 um2   2,169 um2   2,177 um2   2,174 um2   2,174 um2
===================== =========== =========== =========== =========== =========== ===========

route-1 is RVT and LVT alone, timed after the tree. route-2 has SLVT, the
SRAM taps timed on global routes and the delay cells for hold. route-3 adds
the denser straps, route-4 the scan enable held low, route-5 the second hold
round and route-6 the swap after routing. route-2 to route-6 are sign-off's
figures. Cell area leaves out macros, taps and fill. The bank has 108 clock buffers, 2,852 hold buffers
(2,391 of its cells are RVT delay cells) and 18,082 placed cells.

The last sign-off, on ``build/signoff/txs_bank.full``:

::

  SIGNOFF OPEN txs_bank (not signed off): 27 passed; open: record; not
  applicable: frozen, antenna, rebuilt, levels, goals, faults
  OPEN  record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for txs_bank

Setup has +10.1 ps and hold +2.8 ps over every mode and corner. DRC, LVS,
routing, the grid, power (28.4 mW) and drop pass.

Open points
-----------

* The figures are not recorded in ``runs/signoff.csv`` yet.
* 36.9% SLVT cells, for the decoder's writes under the early SRAM clock.
* The luma data macro is clocked 64 ps ahead at the slow corner, the others
  49 to 56 ps.
* The density limit of the compare region steers global placement only. The
  hooks drop it before the tree, so cells that later repairs add may stand
  there.

.. image:: route_txs_bank.png
