# Roseroot-TXS

Roseroot-TXS is the compressed video-surface sampler of a mobile GPU texture
unit: the YCbCr path that takes a sample request, looks the 2x2 luma and
chroma footprints up in four cache banks, decodes missing 4x4 blocks (2:1,
integer transform) from the fill port, filters luma and upsampled 4:2:0
chroma bilinearly and converts to RGB through a programmable matrix. It is
built in the ASAP7 kit for 1.0 GHz at the slow corner, as two hardened
partitions (txs_bank, placed four times with four SRAM macros each, and
txs_filter) under txs_top.

![txs_bank after routing](runs/route_txs_bank.png)

The bank after routing (run route-10): luma data macro on the west edge,
chroma data in the south-east corner, the two tag macros on the north edge
with the compare logic between them, and the partition pins on the east
edge.

**Status: not signed off.** Every level is routed to GDS. The last layouts
are bank route-10, filter route-7 and top route-11 (commits 88d3236,
a26824e, 0980c83): each partition input now takes its minimum delay from
its sender (runs/hold_budgets.rst), the filter has a smaller outline, and
the top has its own logic in a region with clk on the north edge and planned
clock trunks. On these every project check passes, the clock tree check
included (flat clk insertion 282.1 to 288.4 ps, top skew 17.6 ps), and the
sign-off command passes every check of the bank and the filter but the
record (their figures changed). The sign-off command has not run on top
route-11, no `make signoff` from a clean checkout has run since these
changes, and runs/signoff.csv still holds the figures of bank route-9,
filter route-5 and top route-8, which passed at every level.

The late change is built as a second revision: patches in eco/, an ECO
stage on the routed bank that adds 47 cells (none moved or resized), its
equivalence with the patched RTL, and the bench's new cases, which pass on
the patched RTL (runs/eco_txs_bank.rst, runs/eco_bench.rst). The ECO bank's
sign-off run eco-1 (fcadfb3, on bank route-9) failed in the bench groups
only, before the bench's own patch was in; it has not run again, nor has the
ECO top's. Release 1.0 is not declared.

`make signoff SIGNOFF_ARGS="-j 6"` on a clean clone of commit a9b49cf rebuilt
every level from synthesis to GDS in 56 minutes and gave SIGNOFF PASS at
every level (the layouts of that time).

The RTL is frozen at commit fb61c9d (four decoder lanes). Later RTL changes
need a reason from a report, a review or a failing test.

## Targets and results

Runs are named as in runs/runs.csv, which gives each run's commit, and their records are in runs/.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off setup WNS: bank +8.8 ps, filter +5.1 ps, top +45.1 ps; flat across the hierarchy +16.5 ps | route-9 and route-5 (a66e7ec), route-8 (top, 5702e66); flat timing check |
| Hold, SS and FF | no negative slack | bank +5.6 ps, filter +5.3 ps, top +17.1 ps; flat +10.8 ps | same runs |
| Hit latency | at most 13 cycles | 11 cycles | sign-off bench runs of route-9 and route-5 (a66e7ec), route-8 (5702e66) |
| Hit throughput | one sample a cycle | 100% | same runs |
| Uncertainty | 30 ps setup, 10 ps hold | in every SDC; sign-off's sdc check passes | same runs |
| Port budgets | 400/500 ps in, 450 ps out, 40% on ring ports | sign-off's sdc and clocks checks pass | route-8 (top, 5702e66) |
| SLVT share | at most 25% | bank 0.0%, filter 11.7%, top 5.3%, sampler 2.6% | Vt share check on route-9 and route-5 (a66e7ec), route-8 (5702e66) |
| Utilization | bank 50%, filter 58% | final layout 50.1% and 59.8%; at placement 49.5% and 57.7% | utilization and floorplan checks on route-10 (88d3236) and route-7 (a26824e) |
| Channels between partitions | at most 12 um | 11.52 um at most | channel check on route-8 (5702e66) |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, filter 0.16%, top 1.97% | route-9 and route-5 (a66e7ec), route-8 (5702e66) |
| Clock skew in a level, across levels | clk 30 ps, 50 ps; ring_clk 300 ps | bank 11.5 ps, filter 12.3 ps, top clk 17.6 ps; across levels 50 ps held | clock tree check on top route-11 (0980c83) with route-10 and route-7 |
| Clock insertion, flat | clk 300 ps, ring_clk 3 ns | clk 282.1 ps (top's registers), 281.8 to 288.4 ps (banks), 269.8 ps (filter) | clock tree check on top route-11 (0980c83) |
| Sign-off | SIGNOFF PASS at every level | PASS at every level | route-9 and route-5 (a66e7ec), route-8 (5702e66) |
| Cells | bank 10,100, filter 6,000, top 15,500 (planned after the first synthesis) | 10,264, 6,089, 16,456 at synthesis | route-9 and route-5 (a66e7ec), route-8 (5702e66), sign-off size check |
| Cells of the whole sampler as placed | about 112,000 cells and 16 SRAM macros | 101,030 cells with taps, tree and hold buffers (78,853 without them) and 16 macros on the final layouts; 92,729 at placement. Fewer than estimated because the planned sizes were corrected at the first synthesis (bank 10,100 and filter 6,000 cells, not 20,000 each) and the bank has four decoder lanes | make report-cells on bank route-10, filter route-7, top route-11 |
| Hold buffers | no target | bank 377 (was 2,502), filter 407 (was 956), top 5,712 (open) | runs/hold_budgets.rst, route-11 |

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, reference package, macro models |
| model/ | the Python reference model and its vector generator |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, placement and check scripts by level |
| signoff/ | sign-off configurations, locked limits, pending items |
| tools/ | everything that names the team's tools: make includes, the synthesis script, versions |
| runs/ | the run table, run records and layout pictures |
| tests/cases/ | inputs that the project's checks are seen to fail on |

## Use

The tools are the machine's synthesis, placement and routing, simulation and
equivalence tools (tools/README.rst gives each with its version and step),
OpenROAD, Verilator, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

    make help        # every target
    make synth       # synthesis of every level
    make layout      # floorplan and placement of every level, with checks
    make signoff     # every level to GDS, the sign-off command and the own checks
    make signoff SIGNOFF_ARGS="-j 8 --record"   # the same, renewing runs/signoff.csv
    make handoff     # views of both revisions for integration in build/handoff/, as the integration notes describe
    make handoff-base   # those of the base revision alone, while the ECO layout is not built
    make sim-verilator sim-fourstate sim-xcheck   # the bench on the RTL
    make eco-sim eco-fourstate eco-xcheck         # the same with the late change (record: Bench of the late change)
    make mutant-proofs   # formal proofs of the two mutant survivors (runs/bench.rst)

The test command, which CI runs from a clean checkout:

    make ci
