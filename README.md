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

The bank after routing (run route-9): luma data macro on the west edge,
chroma data in the south-east corner, the two tag macros on the north edge
with the compare logic between them, and the partition pins on the east
edge.

**Status: not signed off.** Every level is routed to GDS and passes the
sign-off command (SIGNOFF PASS for txs_bank route-9, txs_filter route-5 and
txs_top route-8, figures in runs/signoff.csv), and flat timing, scan shift,
the four-state check, the channels, the utilization of the final layouts
and the SLVT share pass. The clock tree check still fails, so the design is
not signed off: the top's flat insertion misses the plan's 300 ps and its
registers' skew the 30 ps in a level. The floorplan check reports the
filter's utilization at placement as open (the final layout meets 58%).
signoff/pending lists each with its figure and cause.

`make signoff SIGNOFF_ARGS="-j 6"` on a clean clone of commit a9b49cf rebuilt
every level from synthesis to GDS in 56 minutes, gave SIGNOFF PASS at every
level with each figure within the record's 2%, and the same results of the
project's own checks, the clock tree check failing as above.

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
| Utilization | bank 50%, filter 58% | final layout 51.3% and 58.3%; at placement 49.1% and 53.7% (filter missed) | utilization and floorplan checks, same runs |
| Channels between partitions | at most 12 um | 11.52 um at most | channel check on route-8 (5702e66) |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, filter 0.16%, top 1.97% | route-9 and route-5 (a66e7ec), route-8 (5702e66) |
| Clock skew in a level, across levels | 30 ps, 50 ps | bank 15.0 ps, filter 13.0 ps, top clk 35.9 ps and ring_clk 46.0 ps (missed); across levels 42.6 ps at most | clock tree check on route-8 (5702e66) |
| Clock insertion, flat | 300 ps | clk 381.0 ps, ring_clk 405.0 ps (missed) | clock tree check on route-8 (5702e66) |
| Sign-off | SIGNOFF PASS at every level | PASS at every level | route-9 and route-5 (a66e7ec), route-8 (5702e66) |
| Cells | bank 10,100, filter 6,000, top 15,500 (planned after the first synthesis) | 10,264, 6,089, 16,456 at synthesis | route-9 and route-5 (a66e7ec), route-8 (5702e66), sign-off size check |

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
    make sim-verilator sim-fourstate sim-xcheck   # the bench on the RTL
    make mutant-proofs   # formal proofs of the two mutant survivors (runs/bench.rst)

The test command, which CI runs from a clean checkout:

    make ci
