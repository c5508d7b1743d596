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

The bank after routing (run route-5): luma data macro on the west edge,
chroma data in the south-east corner, the two tag macros on the north edge
with the compare logic between them, and the partition pins on the east
edge.

**Status: not signed off.** Every level is routed to GDS and has had a
whole sign-off run. The filter fails only the record of its figures, the
bank also one scan input 0.8 ps short of hold, and the top its levels check
while those stand; signoff/pending lists every open item with its figure,
among them the bank's SLVT share, the filter's utilization and the top's
clock insertion. The RTL is not frozen yet: the planned fix of the SLVT
share is a shorter last stage in the bank's decoder.

## Targets and results

Runs are named as in runs/runs.csv and their records in runs/.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off setup WNS: bank +12.4 ps, filter +1.2 ps, top +32.4 ps; flat across the hierarchy -8.2 ps | route-5, route-4, route-4 (top); flat timing check on 6_final |
| Hold, SS and FF | no negative slack | bank -0.8 ps (one scan input), filter +2.1 ps, top +2.9 ps | route-5, route-4, route-4 (top) |
| Hit latency | at most 13 cycles | 11 cycles | bench workload in the landing check on 33bc1ab |
| Hit throughput | one sample a cycle | 100% | same run |
| Uncertainty | 30 ps setup, 10 ps hold | in every SDC; sign-off's sdc check passes | route runs |
| Port budgets | 400/500 ps in, 450 ps out, 40% on ring ports | sign-off's sdc check passes; port register skew 20.2 ps | route-4 (top) |
| SLVT share | at most 25% | bank 36.9%, filter 14.1%, top 12.4%, sampler 28.3% (missed) | Vt share check on 6_final |
| Utilization | bank 50%, filter 58% | 51.2%, 43.0% (filter missed: widened to route) | utilization check on 6_final |
| Channels between partitions | at most 12 um | 11.53 um | channel check on 6_final |
| Global hold path (DR-02) | one cycle | met, +93.2 ps worst flat after routing | own checks, first routed layout |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, top 1.89% | route-5, route-4 (top) |
| Clock skew, insertion | 30 ps, 300 ps | bank 11.6/228 ps, filter 11.0/186 ps, top 38.6/516.5 ps (missed) | clock tree check on 6_final |
| Sign-off | SIGNOFF PASS at every level | FAIL at every level; the top fails only its levels and record checks (items in signoff/pending) | route-5, route-4, route-4 (top) |
| Cells | bank 14,200, filter 6,000, top 15,500 (planned after the first synthesis) | 14,207, 5,987, 15,536 at synthesis | synth-1, lanes-8 |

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
    make sim-verilator sim-fourstate sim-xcheck   # the bench on the RTL

The test command, which CI runs from a clean checkout:

    make ci
