Partition hold budgets from the senders
========================================

Runs: bank route-9, filter route-5 and top route-8 before (a66e7ec,
5702e66); bank route-10, filter route-6 (same outline) and route-7 (new
outline), top route-10 after (88d3236, a26824e).

Every partition input used to carry one minimum input delay of -65 ps, which
left out the sender's clock-to-output and the top's wire. We counted the
hold buffers of each partition by the path that each one serves (``make
report-hold-classes``, flow/hold_classes.tcl: the shortest path through the
buffer at FF, classed by its startpoint and endpoint). Inputs from the top
took 92% of the bank's buffers and 97% of the filter's:

=======================  ==============  ==============  ================  ================
Class                    bank route-9    bank route-10   filter route-5    filter route-7
=======================  ==============  ==============  ================  ================
input fill\_             1,804           0               -                 -
input lkp\_              356             232             -                 -
input hold\_             29              9               1                 0
input rst_n              17              0               7                 0
input scan_in            24              11              21                10
input tex\_              -               -               372               0
input mat\_              -               -               357               245
input smp\_              -               -               96                63
input res\_              -               -               87                32
scan Q to SI             270             125             9                 38
register to register     2               0               6                 19
total                    2,502           377             956               407
=======================  ==============  ==============  ================  ================

Each input now has its own minimum delay, the sender's earliest arrival at
FF less 50 ps of skew across levels and 21 ps of clock OCV. ``make
report-input-arrivals`` (flow/input_arrivals.tcl) gave the arrivals on the
routed top of route-8: the shortest delay from the sender's clock pin, or the
top's port, to the first cell inside the partition, without the top's own
hold buffers. The constraints of each partition list the derivation beside
each line, and the specification has the table.

Flat hold at FF is the proof. On route-7, route-10 and top route-10 the flat
timing check passes in both modes: setup +13.1 ps, hold +11.3 ps (hold +36.9
ps at SS). The texel crossings keep 141.6 ps of hold slack at FF (DR-11; was
207.8 ps of padding), and the global hold paths into the clock gate enables
keep 122.5 ps of setup at SS (DR-02).

===========================  ===============  ===============  ===============  ===============
Figure                       bank route-9     bank route-10    filter route-5   filter route-7
===========================  ===============  ===============  ===============  ===============
hold buffers                 2,502            377              956              407
placed cells (final)         14,647           12,633           7,770            7,214
cell area with taps          1,843.9 um2      1,718.8 um2      1,042.0 um2      995.5 um2
power at TT (sign-off)       28.306 mW        28.301 mW        1.386 mW         1.382 mW
utilization at placement     49.1%            49.5%            53.7%            57.7%
utilization, final           51.3%            50.1%            58.3%            59.8%
sign-off setup / hold        +8.8 / +5.6 ps   +21.1 / +10.4    +5.1 / +5.3 ps   +17.0 / +7.1 ps
===========================  ===============  ===============  ===============  ===============

The filter's growth from placement to the final layout fell from 9 to 10%
of its cell area to about 3%, so the outline was cut to 42.12 x 42.12 um
(route-7), which holds 58% within 2 points at both stages. Filter route-6,
with the new budgets on the old outline, read 53.8% and 55.4%.

The sign-off runs of route-10 and route-7 pass every check but the record,
since their figures differ from the recorded ones. The top with these
partitions (route-10, the clock plan of route-8) was checked by the own
checks only: flat timing passes, and the clock tree check fails on insertion
(clk 406.6 ps at the top's registers) with that clock plan.

The arrivals move with the top's placement. On top route-10 the shortest
fill beat delay into a bank fell from 89 ps to 58 ps, so the fill budget of
+18 ps rests on the route-8 placement, and flat hold, not the derivation,
carries the proof there. The budgets are to be read again from the final
top.

Scan Q to SI was then a third of the bank's buffers. All 125 sat between
flops on different clock leaves, whose capture clocks came 13 to 26 ps
after the launch at FF.

Second round: chain order, the top's margin, budgets from the final top
-----------------------------------------------------------------------

Runs: top route-11 (0980c83) before; bank route-11, filter route-8 and top
route-12 with the new chain order and top margin (75608e4); bank route-13,
filter route-10 and top route-13 with the budgets read from top route-12.
Route-13 and route-10 were run once more from the committed files with the
router's default of 4 threads, and gave the same figures; these are the
final layouts.

The top's 5,712 hold buffers on route-11 were classed the same way (``make
report-hold-classes`` now covers the top, with the partitions' fast views):
5,221 served scan Q to SI, 447 register to register, and 44 ports and
partition outputs. They were not padding for the partitions' new minimum
delays, as the route-11 record had guessed. Two causes:

* The stitcher ordered each chain by location over the whole clock domain.
  The top's ring registers sit in groups behind different clock gates, and
  a link from a free leaf to a gated one had its capture clock about 18 ps
  after its launch (for example staging_descriptor[690] at 105.1 ps into
  snapshot0[690] at 122.7 ps, ring_clk, FF). The stitcher now makes each
  chain a series of loops, one for each clock net (the domain's root or one
  gate's output), so that a link crosses groups only where a loop ends
  (flow/common/scan_stitch.tcl). This is done at stitching, before the tree;
  the tree gives one group's flops nearby leaves.
* The top's hold margin was 30 ps for the fill response inputs alone (their
  leaves behind a clock gate moved by up to 19 ps in routing), and it put
  nearly every link above over the margin. The margin is back to the
  common 10 ps, and those inputs get 20 ps more by a lower minimum input
  delay in the layout flow's copy of the constraints alone
  (flow/txs_top/hold_margins.sdc); sign-off and the own checks read the
  constraints unchanged.

With both (route-12), the top carried 79 hold buffers, the bank 292 (scan
Q to SI 125 to 1) and the filter 342. Every own check passed; flat setup
+24.4 ps and hold +9.4 ps at FF.

``make report-input-arrivals`` on top route-12 then read every sender far
later than on route-8, since the top's own logic now sits in its region by
column A: lkp\_ 99.3 ps (was 43), fill\_ 99.1 (89), rst_n 169.1 (108),
texels 152.9 (111), smp\_ 193.6 (44), mat\_ 159.7 (42). The budgets were
derived again from these, rounded down to 5 ps where the sender is a
register and to 1 ps where it is a top port (the scan inputs have a window
of about 15 ps, and a first try at -50 ps on the bank's scan inputs, bank
route-12, left its first chain flop at -2.1 ps of setup in the flow's
report). The constraints and the specification hold the table.

The top laid out against them (route-13) read lkp\_ at 85.9 ps and the
texels at 133.7 ps, 10.1 and 16.7 ps inside the 71 ps allowance for skew
and clock OCV. Budgets from the least of route-12 and route-13 (lkp\_ 10,
tex\_ 60, bank rst_n 60, filter hold\_ -5 ps; bank route-14, filter route-11,
top route-14) moved the bank's placement so that its tree builder made one
level more: 242.5 ps of insertion in the bank, 314 to 322 ps flat, over the
300 ps limit. The budgets of route-13 stand, and flat hold at FF, the
proof, passes on them. Bank route-12 and the route-14 runs ran on edits of
the constraints that were never committed, so the run table gives them no
commit; their figures stand here and in the table.

=======================  ============  ============  ============
Hold buffers             before        chain order,  budgets from
                                       top margin    top route-12
=======================  ============  ============  ============
bank (each of four)      377           292           30
filter                   407           342           75
top                      5,712         79            171
whole sampler            7,627         1,589         366
=======================  ============  ============  ============

The columns are bank route-10 / route-11 / route-13, filter route-7 /
route-8 / route-10 and top route-11 / route-12 / route-13. By class:

=======================  ===========  ===========  ===========
Class                    route-11     route-12     route-13
=======================  ===========  ===========  ===========
bank input lkp\_         232          274          18
bank input fill\_        0            2            0
bank input hold\_        9            0            0
bank input scan_in       11           15           8
bank scan Q to SI        125          1            4
filter input mat\_       245          240          0
filter input smp\_       63           60           0
filter input res\_       32           20           42
filter input scan_in     10           9            9
filter reg. to reg.      19           9            20
filter scan Q to SI      38           4            4
top scan Q to SI         5,221        18           46
top reg. to reg.         447          30           102
top inputs               44           31           23
=======================  ===========  ===========  ===========

(For the bank and the filter the route-11 column gives route-10 and
route-7, the layouts under top route-11.)
