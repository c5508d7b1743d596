# Roseroot-TXS

Roseroot-TXS is the compressed video-surface sampler of a mobile GPU texture
unit: the YCbCr path that takes a sample request, looks the 2x2 luma and
chroma footprints up in four cache banks, decodes missing 4x4 blocks (2:1,
integer transform) from the fill port, filters luma and upsampled 4:2:0
chroma bilinearly and converts to RGB through a programmable matrix. It is
built in the ASAP7 kit for 1.0 GHz at the slow corner, as two hardened
partitions (txs_bank, placed four times with four SRAM macros each, and
txs_filter) under txs_top.

![txs_bank after placement](runs/place_txs_bank.png)

The bank after placement: luma data macro on the west edge, chroma data in
the south-east corner, the two tag macros on the north edge with the compare
logic between them.

**Status: not signed off.** Every level is synthesized, placed and checked
before routing; routing, the clock trees and the full sign-off run are the
next work (signoff/pending lists what is open).

## Targets and results

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | placed setup WNS: bank +10.8 ps, filter +19.5 ps, top -1.9 ps | place-1 (runs/, commit 5e146dd) |
| Hit latency | at most 13 cycles | 11 cycles | bench workload in the sign-off bench run of CI on 33bc1ab |
| Hit throughput | one sample a cycle | 100% | same run |
| Uncertainty | 30 ps setup, 10 ps hold | in every SDC; early sign-off passes at every level | CI on 33bc1ab |
| Port budgets | 400/500 ps in, 450 ps out, 40% on ring ports | in the top SDC; early sign-off passes | CI on 33bc1ab |
| SLVT share | at most 25% | 0% at synthesis; after placement repair not yet measured | synth-1 |
| Utilization | bank 50%, filter 58% | 49.9%, 58.3% | place-1 |
| Channels between partitions | at most 12 um | 11.5 um | place-1 |
| Global hold path (DR-02) | one cycle | +251.6 ps worst, flat at placement | place-1, flat timing |
| Static IR drop | 3% per rail | not yet run | |
| Sign-off | SIGNOFF PASS at every level | not yet run | |
| Cells | bank 14,200, filter 6,000, top 15,500 (planned after the first synthesis) | 14,207, 5,987, 15,536 | synth-1, lanes-8 |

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
    make sim-verilator sim-fourstate sim-xcheck   # the bench on the RTL

The test command, which CI runs from a clean checkout:

    make ci
