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

Scan Q to SI is now a third of the bank's buffers. All 125 sit between
flops on different clock leaves, whose capture clocks come 13 to 26 ps
after the launch at FF; ordering each chain by clock leaf after the tree
would remove most of them. That was not done in this round.
