Bank clock tree and routing, eight decoder lanes
================================================

The eight-lane bank of the placement record was taken through the clock
tree, global and detailed routing, fill and the final report with ``make
route-txs_bank DECODER_LANES=8 PNR_CORES=4``, and written as a block of the
top with ``make views``. The later stages are the four-lane bank's, with the
SRAM tap setting of the eight-lane branch of ``flow/txs_bank/config.mk`` and
the eight-lane minimum input delays of ``constraints/txs_bank.sdc``. Route-6 is
the bank of record; the table at the end has the others.

Clock tree
----------

The tree is one level shallower than the four-lane one: the registers' mean
arrival is 178.7 ps at the slow corner, against 204 ps. The clock tree
check of the bank alone reads 198.6 ps of insertion (late, with derates) and
12.9 ps of skew. The SRAM clock pins leave the net while the tree is built
and are then hung on the point of the tree that brings each one 50 ps ahead
of the registers, as before. In route-3 the search hung the luma data macro
on the clock port's own net. Its trial there came within a ps of the aim,
but the tap loads the port's driver, the registers' mean moved by tens of
ps, and four more tries swung between the port's net and a leaf:

::

  SRAM clock: u_luma_data.u_macro from clk (level 0) through BUFx4_ASAP7_75t_L, at 139.4 ps
  SRAM clock: u_luma_data.u_macro 45.5 ps off, hung again
  SRAM clock: u_luma_data.u_macro from clknet_leaf_4_clk (level 3) through BUFx4_ASAP7_75t_L, at 185.7 ps

The macro ended 14.1 ps ahead of the registers, and hold repair put 115
buffers in front of its pins. With eight lanes the search now keeps to the
tree below the root buffer (``SRAM_CLOCK_MIN_LEVEL = 1``). In route-6 the
SRAMs are clocked as follows on the final layout:

======================= ============= ============= =============
SRAM                    Clock (slow)  Lead (slow)   Lead (fast)
======================= ============= ============= =============
u_chroma_data.u_macro   135.3 ps      43.5 ps       30.2 ps
u_chroma_tag.u_macro    126.0 ps      52.7 ps       30.5 ps
u_luma_data.u_macro     146.7 ps      32.1 ps       19.4 ps
u_luma_tag.u_macro      144.8 ps      33.9 ps       21.4 ps
======================= ============= ============= =============

The luma macros still fall short of 50 ps. The shallow tree offers the
root buffer's net (about 150 ps with a tap buffer) and the leaves (about
170 ps), and nothing between, and the search still swings between the two
for the luma data macro. A trial with a lead of 35 ps (route-5) moved
placement repair, grew the tree to four levels and left the chroma data
macro 25 ps ahead, with 128 hold buffers in front of its write pins, so the
lead stays at 50 ps.

Hold buffers
------------

Route-6 has 161 hold buffers, 63 of them in front of an SRAM input (53 at
the luma data macro, 6 at the luma tag, 3 at the chroma tag and one at the
chroma data macro). Route-2, with the four-lane minimum input delays, had 41
and none at a macro. The eight-lane lookup inputs carry 10 ps of minimum
delay instead of 25 ps, as the derivative's top gives them, and the luma
macros' smaller leads take the rest.

Routing at the macro pin edges
------------------------------

The global route stage of route-6 ends with 23 gcell edges over their
adjusted capacity, all with free tracks (17 in route-4, 49 in route-2). The
stage's last congestion report has 21 gcells, 4 of them in front of the
chroma data macro's pin edge and none at the other macros. The picture
shows them in red over the placed bank, with the pin edges in yellow and
the keep-outs in blue:

.. image:: congestion_txs_bank_l8.png

Detailed routing ends with no violation. ``make route-violations-txs_bank``
routes the stage's database once more with a report after every iteration,
numbered as the router numbers them (its counts equal the flow's own), and
counts each violation in a band 16 um deep in front of each macro's pin
edge, 4 um past its first and last pin. The router ran iteration 4 twice;
the first pass left 76 violations, and its report holds the second:

============================== ======== ======== ======== ======== ========
Violations after iteration     1        2        3        4        5
============================== ======== ======== ======== ======== ========
chroma data, west (256 bits    217      113      64       1        0
and the write band)
luma data, east (128 bits)     50       19       17       0        0
chroma tag, west               25       61       10       0        0
luma tag, east                 3        1        0        0        0
elsewhere                      144      55       21       3        0
total                          439      249      112      4        0
============================== ======== ======== ======== ======== ========

Iteration 0 leaves 1,434. About half of what is left after each iteration
lies at the chroma data macro, in front of its write band and at the north
end of its pin edge, where the fill write data from the east pins meets the
256-bit read bus (the red cluster below the 8 um keep-out). The luma data
macro's band, where the 128-bit bus lands, holds a tenth to a seventh. The
same count on route-4 gave 209, 112, 67 and 39 at the chroma data macro
after iterations 1 to 4, out of 430, 238, 144 and 88.

.. image:: route_violations_txs_bank_l8.png

Results
-------

===================== ========= ========= ========= ========= ========= =========
Run                   route-1   route-2   route-3   route-4   route-5   route-6
===================== ========= ========= ========= ========= ========= =========
Core width (um)       120.96    117.18    117.18    117.18    117.18    117.18
Minimum input delays  four      four      eight     eight     eight     eight
                      lanes     lanes     lanes     lanes     lanes     lanes
SRAM taps, lead       any, 50   any, 50   any, 50   level 1,  level 1,  level 1,
                                                    50        35        50
Scan enable bound     none      none      none      none      none      64
Stage reached         6_final   6_final   6_final   6_final   6_final   6_final
Setup WNS, slow       +13.0 ps  +20.8 ps  +11.5 ps  +19.8 ps  +22.3 ps  +19.3 ps
TNS                   0         0         0         0         0         0
Worst hold            +11.5 ps  +10.2 ps  +13.3 ps  +12.9 ps  +7.0 ps   +12.2 ps
Gcell edges over      71        49        not kept  17        not kept  23
Router violations     0         0         0         0         0         0
Utilization, final    48.4%     50.2%     50.1%     50.0%     50.2%     49.8%
Hold buffers          96        41        269       203       not kept  161
at an SRAM input      56        0         117       49        172       63
Luma data lead        15.4 ps   60.8 ps   14.1 ps   33.6 ps   37.9 ps   32.1 ps
SLVT share            0%        0%        0%        0%        0%        0%
===================== ========= ========= ========= ========= ========= =========

Setup and hold are the flow's final report. Route-1 to route-3 and route-5
ran on edits that were committed only in their final form, or not at all
(route-5), so the run table gives them no commit. Route-4 (5eb50e9) was run
twice with the same DEF, and route-6 is 8d5570d.

Route-4 passed ``signoff run signoff/txs_bank_l8.toml --only
timing,layout,function -j 4`` (setup +22.2 ps, hold +11.4 ps) and then the
whole run but for the record check, since the figures file had no row for
the derivative yet. Route-6 was signed off with ``signoff run
signoff/txs_bank_l8.toml -j 4 --record``, which wrote those rows:

::

  PASS  slack        36 of 36 items passed, 336 s
  PASS  clocks       10 of 10 items passed, 610 s
  PASS  drc          3 of 3 items passed, 641 s
  PASS  ir           2 of 2 items passed, 673 s
  figures: ... synth_cells=13519 die_area_um2=11112 core_area_um2=10884
    cell_area_um2=1987.8 wire_length_um=1.1124e+05 power_mw=29.456 period_ns=1
    setup_slack_ns=0.025675 hold_slack_ns=0.012093 ...
  SIGNOFF PASS txs_bank_l8: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Setup has +25.7 ps and hold +12.1 ps over both modes and every corner, with
RVT and LVT cells alone, so the bank meets 1 GHz at the slow corner with no
SLVT. The static drop is 0.40% (at the chroma tag, as in the four-lane bank)
and the power 29.46 mW over the sustained hits. The own checks pass on the
same layout (runs/route_txs_top_l8.rst).

SRAM clocks through a tap buffer (route-7)
------------------------------------------

Route-7 is route-6's placement with a new SRAM clock search, routed with
``make route-txs_bank_l8 PNR_CORES=4`` at 34a1e5b.

In route-6 each SRAM clock pin gets one buffer, placed in front of the pin,
so the whole wire from the tap hangs on the tree net that it taps. To the
luma macros that wire is 60 to 100 um long. A copy of the hook that printed
every trial showed what this does to the search. Hung on the root buffer's
net, the luma data macro pulled the registers' mean from 193.6 to 220.7 ps
on the global routes, and the luma tag took it to 222.7 ps. Each later try
then aimed about 23 ps away from the one before, swung between that net and
clknet_leaf_0_clk, and the last one ended on the leaf, 24.6 ps ahead of the
mean.

We tried three ways of keeping the wire off the tree, on route-6's
placement with edits that were not kept:

* One buffer at the tap instead of at the pin. The mean then moved by 6 ps
  at most and the trials came within 6 ps of the aim, but the buffer drives
  up to 100 um of M4 and M5 and the 25 fF clock pin, and that wire delay
  does not shrink at the fast corner. After the tree's repair the
  luma data macro led by 47 ps at the slow corner and by 5 ps at the fast
  one, with 128 hold buffers in front of it.
* Repeaters every 20 to 60 um. A stage took 25 to 37 ps at the slow
  corner, so no chain reached the luma data pin before 154 ps, against an
  aim of 134.5 ps.
* One buffer at the tap and one in front of the pin, which drives the pin
  through a short stub. This works, but trials on incremental global
  routes were far off. Those routes detoured around the placed bank's
  congestion (115 and 162 um for the chroma tag and luma data wires, where
  the router took 66 and 113 um), and the luma data macro ended 77 ps ahead
  after routing against 48 ps in its trial.

The flow now takes the third way when ``SRAM_CLOCK_TAP_BUFFERS`` is set,
which only the eight-lane branch of ``flow/txs_bank/config.mk`` does
(BUFx16f, BUFx12 or BUFx8 at the tap, the usual list at the pin). Trials
then run on placement estimates, every net of the tree is tried and then
every pair of sizes, and the clock port's own net may be tapped again,
since its driver only sees a buffer input. The tree stage still takes
about 25 s. Its log:

::

  SRAM clock: u_chroma_data.u_macro from clknet_0_clk (level 1) through BUFx16f_ASAP7_75t_L and BUFx4_ASAP7_75t_L, at 129.7 ps
  SRAM clock: u_chroma_tag.u_macro from clknet_0_clk (level 1) through BUFx8_ASAP7_75t_L and BUFx8_ASAP7_75t_L, at 127.3 ps
  SRAM clock: u_luma_data.u_macro from clk (level 0) through BUFx16f_ASAP7_75t_L and BUFx4_ASAP7_75t_L, at 131.1 ps
  SRAM clock: u_luma_tag.u_macro from clk (level 0) through BUFx8_ASAP7_75t_L and BUFx4_ASAP7_75t_L, at 128.6 ps
  ...
  SRAM clock: u_luma_data.u_macro 5.7 ps off, hung again
  SRAM clock: u_luma_data.u_macro from clk (level 0) through BUFx8_ASAP7_75t_L and BUFx4_ASAP7_75t_L, at 139.6 ps

Route-6 was run again from its placement at 322d18c for the table and gave
the same final DEF. Leads are the flow's SRAM clock reports, after the
tree's repair and on the final extraction, slow corner first. A hold
buffer counts at an SRAM when its output reaches one of the SRAM's inputs
through hold buffers alone. Setup and hold are the flow's final report.

================================ ============== ==============
                                 route-6        route-7
================================ ============== ==============
Lead after the tree's repair
  chroma data                    45.7 / 31.2    54.6 / 36.9
  chroma tag                     51.0 / 27.7    48.3 / 32.2
  luma data                      29.1 / 15.9    51.8 / 37.4
  luma tag                       31.6 / 18.2    52.1 / 31.9
Lead after routing
  chroma data                    43.5 / 30.2    51.2 / 35.2
  chroma tag                     52.7 / 30.5    47.1 / 31.9
  luma data                      32.1 / 19.4    61.8 / 44.7
  luma tag                       33.9 / 21.4    54.5 / 33.8
Registers' mean after routing    178.7 / 108.6  181.4 / 113.4
Hold buffers, tree stage         129            89
  at an SRAM input               42             3
Hold buffers, final              161            95
  at chroma data                 1              2
  at chroma tag                  3              1
  at luma data                   53             0
  at luma tag                    6              0
Setup WNS, slow                  +19.3 ps       +18.2 ps
Worst hold                       +12.2 ps       +11.7 ps
Gcell edges over                 23             19
Router violations                0              0
================================ ============== ==============

Leads and arrivals are in ps. ``make report-hold-classes CHECK_ROOT=build/l8
CHECK_LEVELS=txs_bank`` counts 2 hold buffers on register-to-SRAM paths in
route-7, against 54 in route-6. The leads grew at the luma macros, yet the
worst setup slack into their inputs rose (luma data from +50.8 to +88.4 ps
at the slow corner), since the hold buffers left those paths. On route-7,
``signoff run signoff/txs_bank_l8.toml --only slack,electrical -j 4`` and
``--only clocks`` pass, with setup +26.3 ps and hold +12.2 ps (route-6
signed off with +25.7 and +12.1) and 12.9 ps of skew.

The four-lane bank does not move. ``make route-txs_bank PNR_CORES=4`` from
placement on gave the final DEF with sha256 2af16434...f830f8a both at
322d18c and with the change.

The luma data macro leads by 62 ps after routing, 10 ps more than in its
trial, because placement estimates price these wires at 0.17 fF/um where
the extraction finds 0.10 to 0.13. Only the slack, electrical and clocks
checks of sign-off were run on route-7, and the derivative's top and the
bank's views were not built again, so route-6 stays the bank of record
until they are.

Open points
-----------

* Route-7's SRAM clocks need the whole sign-off and a new top. Its luma
  data macro leads by 62 ps instead of 50 ps.
* The compare region's density limit steers global placement only, and its
  density is 24% against 27% in the rest (placement record).
* Drc and lvs of this bank are the sign-off command's; the kit has no LVS
  deck, so only the wiring was traced.
