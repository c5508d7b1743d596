Scan enable timed, and the bank's lane count in every session
=============================================================

Run scan-1 lays out every level of both products again (commits fc6273d
and 96c1917 on top of release 1.2), and the late change again on its
banks (runs eco-5 and eco-l8-4, commit 225fc80). Two weaknesses of the
constraints and their sign-off led there.

The scan enable in no mode
--------------------------

Both partitions and the top held scan_en by case analysis in both modes
(0 in func, 1 in shift), so no path from scan_en to the SE pins of the scan
flops and the clock gates' test enables was timed anywhere, and its input
delays acted in neither mode. The shift constraints now leave the port free
(test_mode still set at the top), and the partitions give it the shift
budget of the other scan inputs, 4250 ps in place of the functional 650 ps.

Timed so on the layouts built from commit d123839, whose layout inputs are
release 1.2's (own timing, flow extraction, shift mode, fast corner), hold
missed:

==============  =========  ==============  ==================
Level           SE pins    missing hold    worst
==============  =========  ==============  ==================
txs_bank        1,612      108             -68.1 ps
txs_filter      794        231             -66.7 ps
flat (four      12,819     39              -53.6 ps
lanes)
==============  =========  ==============  ==================

Setup kept more than 4 ns everywhere. The worst bank pin, a spare flop's
SE, hung on the port's own net: scan_en may arrive 46 ps before the bank's
mean clock arrival (its minimum input delay, from the top's earliest
arrival), and that flop's clock came 17 ps after the mean, with 4.5 ps of
hold time and 10 ps of uncertainty, so its tree needed 77 ps at FF and had
9.5.

The layout reads the functional mode alone, where scan_en is constant and
no repair sees its tree. After the clock tree's repairs a pass of its own
(flow/common/scan_enable_hold.tcl) lifts the case analysis, cuts setup from
scan_en (timed in shift mode against the 10 ns period, where it keeps over
3.8 ns), repairs hold with the level's margin of 10 ps and restores the
constraints; the stage SDC check finds every case analysis and exception
kept at every stage. The passes of scan-1, worst hold from scan_en as the
flow times it:

==================  ============  ===========  ==============  =================
Level               before        after        hold buffers    endpoints missing
==================  ============  ===========  ==============  =================
txs_bank            -90.4 ps      +29.2 ps     8               810
txs_bank_l8         -56.2 ps      +13.9 ps     10              906
txs_filter          -77.5 ps      +18.0 ps     9               742
txs_top             -30.6 ps      +76.3 ps     4               137
txs_top_l8          -42.1 ps      +58.0 ps     4               724
==================  ============  ===========  ==============  =================

The repair puts its buffers near the root of each tree, so a few serve
hundreds of pins. The first layout of scan-1 then read -2.0 ps flat at the
eight-lane top's ring flop u_ring.staging_descriptor[9] (SE), where the
top's own flow read +58 ps: its slew repair of the tree on the global
routes resizes buffers after the pass. The top runs the pass again after
that repair (flow/txs_top/global_route_post.tcl, one more buffer at eight
lanes, none at four), and flat hold there reads +13.2 ps.

The partitions' timing views (and the top's hand-off Liberty) are now
written with scan_en free, so that its setup and hold arcs reach the top's
shift mode; its functional SDC still holds it low.

The tree is deep: from the top's port to the farthest clock gate
(u_bank3/u_tag_gate) it runs through about 30 buffers, most of them from
the placement repair, and takes 1.94 ns at SS. Timed with the top's 4 ns
budget it keeps 3.9 ns (four lanes) and 4.0 ns (eight lanes); the
integration notes give the tester's margin from these figures.

New check, ``make check-scan-enable`` (signoff/scripts/scan_enable.tcl, in
the own checks of every revision): in each partition and flat, in shift
mode, every SE pin must end a timed path from scan_en, setup at SS and hold
at FF not negative. ``make check-scan-enable-bad`` runs it on the shift
mode of before (scan_en held at 1): no path timed, FAIL. On scan-1:

=====================  ============================  ============================
Check                  four lanes                    eight lanes
=====================  ============================  ============================
bank setup / hold      +4583.4 / +40.0 ps            +4636.2 / +13.4 ps
filter setup / hold    +5004.0 / +18.0 ps            +5004.0 / +18.0 ps
flat setup / hold      +3865.5 / +29.8 ps            +4004.4 / +13.2 ps
with the late change,  +3865.5 / +29.8 ps            +4000.8 / +13.2 ps
flat
=====================  ============================  ============================

The bank's lane count
---------------------

The bank's constraints took the four-lane minimum input delays whenever
DECODER_LANES was unset, and the eight-lane bank's configuration with the
late change set it in neither mode and carried the four-lane port rows; the
hand-off SDC session set it for neither product. So that revision's hold at
lkp_ and rst_n was signed off 15 and 10 ps later, and at fill_ 20 ps
earlier, than the derivative's top delivers them (sign-off of release 1.2:
+12.4 ps of hold), and the derivative's hand-off SDC of the bank, base and
late change, held the four-lane figures. The bank's constraints now stop
when the count is not given; synthesis, the layout, the late change, the
own checks, the hand-off sessions and every bank configuration in both
modes give it. ``make check-lane-budgets`` (in the landing check) holds each
bank configuration's lane counts and minimum input rows to the table of its
design's count, and fails the configuration of before
(``make check-lane-budgets-bad``); the hand-off checks hold each written
bank SDC to its product's table and fail it against the other product's.

The layouts of scan-1
---------------------

Flow figures at the last stage (6_report), and the own checks on the main
build (``make signoff-checks``, ``-l8``, ``-eco``, ``-eco-l8``):

==========================  ==============  ==============  ==============  ==============  ==============
Figure                      txs_bank        txs_filter      txs_top         txs_bank_l8     txs_top_l8
==========================  ==============  ==============  ==============  ==============  ==============
setup, flow                 +18.8 ps        +13.9 ps        +69.0 ps        +17.0 ps        +80.2 ps
hold, flow                  +13.8 ps        +10.7 ps        -0.1 ps         +6.4 ps         -4.7 ps
==========================  ==============  ==============  ==============  ==============  ==============

Flat timing: +14.7 ps at SS and +8.9 ps of hold at FF with four lanes,
+14.7 ps and +10.1 ps with eight, the same with the late change (release
1.2: +32.4 / +10.7 and +22.4 / +9.5 ps). The flat worst path is now the
filter's own (vertical_value to product). The filter lost setup on the
global routes, not in the pass: built from the same commit without the
pass, the filter read +14.9 ps after the tree and +13.1 ps on the global
routes in both layouts, and the repair there ended at +30.1 ps without the
pass and at +11.3 ps with it, from that same start; its last step resized
262 cells (229 of them by Vt) against 90, and no more was traced. Every
target holds, with less margin than release 1.2 had at the filter.

The late change on scan-1
-------------------------

eco-5 (four lanes) reads +17.8 ps on the worst path through the patch, as
the script times it, and splits nothing. eco-l8-4 first read +0.9 ps
through the patch's own cells, while flat timing failed at -20.9 ps: two
stale-compare gates of the patch hung on an INVxp33 of the lookup address
(tag_lookup_addr[5]), 15 um from its other loads, and the base path through
it to miss_hold took 230 ps in that inverter. The script now times the
worst path through its cells and through the driver of every net that it
touched, and hands the far loads of an inverter to a spare inverter as it
did those of a buffer (commit 225fc80). eco-l8-4: -20.9 ps, then +0.3 ps
(the INVxp33's two far loads to spare_cmp_invx1_35), +0.6 ps (another
inverter's far load to a spare INVx1) and +24.3 ps (11 loads of a buffer to
a spare BUFx4f), 53 spares, 0 cells added, 136 nets routed again; flat
+14.7 ps. Both revisions are proved equal to the patched RTL and keep every
mask below M1 (``make mask-diff``, ``-l8``).

Sign-off of scan-1
------------------

``signoff run signoff/NAME.toml --record -j 3`` for each configuration, in
clones of commit 225fc80 sharing the main build (the tops at 2c277f5,
whose only change is the crossing entry below; the tops with the late
change at -j 6), the five partitions side by side and then the tops two at
a time. A record run applies neither the lock nor the record check; the
lock check alone passed on all nine at commit d58a9c2. The first record
runs of txs_top and txs_top_l8 failed crossings: with scan_en free the
search follows the capture paths in shift mode, where test_mode sends
rst_n and ring_rst_n around their synchronisers (1116 unlisted crossings,
ring_rst_n to the ring registers and rst_n to the core reset pipeline),
and the reset entry covered the func mode alone. The tops now list them
for the shift mode as an entry of scheme other, and were run again.

==================  =============================================  ===================  ===========  =======
Configuration       Verdict                                        Setup / hold         Power (TT)   IR
==================  =============================================  ===================  ===========  =======
txs_bank            SIGNOFF PASS, 27 passed                        +22.3 / +13.5 ps     29.44 mW     0.40%
txs_bank_eco        SIGNOFF PASS, 28 passed                        +21.2 / +13.5 ps     29.47 mW     0.40%
txs_filter          SIGNOFF PASS, 26 passed                        +14.7 / +10.6 ps     3.87 mW      0.26%
txs_bank_l8         SIGNOFF PASS, 27 passed                        +23.6 / +7.8 ps      29.61 mW     0.40%
txs_bank_l8_eco     SIGNOFF PASS, 28 passed                        +23.7 / +8.3 ps      29.65 mW     0.40%
txs_top             SIGNOFF PASS, 28 passed                        +80.8 / +7.8 ps      129.62 mW    2.01%
txs_top_eco         SIGNOFF PASS, 28 passed                        +80.8 / +7.8 ps      129.74 mW    2.02%
txs_top_l8          SIGNOFF PASS, 28 passed                        +83.9 / +8.8 ps      130.42 mW    1.94%
txs_top_l8_eco      SIGNOFF PASS, 28 passed                        +83.9 / +8.8 ps      130.57 mW    1.94%
==================  =============================================  ===================  ===========  =======

Against release 1.2 the bank lost 9.5 ps of setup (+31.8 to +22.3 ps) and
the filter 17.2 ps (section The layouts of scan-1); the eight-lane bank
gained 6.3 ps of setup and lost 3.1 ps of hold, and the tops lost 2.4 ps
(four lanes) and 0.4 ps (eight) of hold. The eight-lane bank with the late
change reads +8.3 ps of hold under its own minimum input delays, where
release 1.2 read +12.4 ps under the four-lane ones. Peak memory of each
run is in runs/signoff_memory.csv (run scan-1-record).
