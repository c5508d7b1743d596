# Roseroot-TXS

Roseroot-TXS is the compressed video-surface sampler of a mobile GPU texture
unit: the YCbCr path that takes a sample request, looks the 2x2 luma and
chroma footprints up in four cache banks, decodes missing 4x4 blocks (2:1,
integer transform) from the fill port, filters luma and upsampled 4:2:0
chroma bilinearly and converts to RGB through a programmable matrix. It is
built in the ASAP7 kit for 1.0 GHz at the slow corner, as two hardened
partitions (txs_bank, placed four times with four SRAM macros each, and
txs_filter) under txs_top. Two products are built from one source: the
released sampler with four decoder lanes in every bank, and a derivative
with eight (configurations named *_l8), which decodes a full block in one
cycle and writes the data SRAMs from a register at a later edge.

<img src="runs/route_txs_top.png" alt="txs_top after routing" width="640">

The four-lane top after routing (run scan-1): four banks in two columns,
the filter east of them and the top's own logic by the first.

## Status

**Release 1.2, at commit 0073371, is the declared release.** Main has
moved on from it: the scan enable is timed in the shift mode of every
level, and the bank's constraints take the decoder lane count from every
session that reads them, so the eight-lane bank with the late change is
signed off, and handed off, with its own minimum input delays. Every level
of both products was laid out again with hold repaired on the scan
enable's tree (run scan-1), and the late change made again on its banks
(runs eco-5 and eco-l8-4). The sign-off
command gave SIGNOFF PASS at all nine configurations in record runs on
that build (the scan enable record in runs/; release notes), and every own
check passes on all four revisions. Main is not a release: the release run
(below) has not been run on it, and a record run applies neither the lock
nor the record check (the lock check alone passes on every configuration).
The figures below come from those runs and layouts.

Still open (release notes, Open items; signoff/pending): the sign-off
command refuses a [frozen] table on the tops with the late change, whose
own layout is the base one ('tool:' rows), and the mask comparison of
their GDS stands in.

## Targets and results

Four-lane product, run scan-1 (the late change: run eco-5), record runs of the sign-off command and own checks on its build:

| Target | Specified | Base revision | Revision with the late change | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off setup WNS: bank +22.3 ps, filter +14.7 ps, top +80.8 ps; flat +14.7 ps | bank +21.2 ps, top +80.8 ps; flat +14.7 ps | sign-off; flat timing check |
| Hold, SS and FF | no negative slack | bank +13.5 ps, filter +10.6 ps, top +7.8 ps; flat +8.9 ps at FF | bank +13.5 ps, top +7.8 ps; flat +8.9 ps | same |
| Scan enable, shift mode | setup and hold in every mode | every SE pin timed; flat setup +3865.5 ps, hold +29.8 ps | the same | scan enable check; sign-off |
| Hit latency, throughput | at most 13 cycles, one sample a cycle | 11 cycles, 100% | 11 cycles, 100% | sign-off bench |
| SLVT share | at most 25% | bank 0.0%, filter 8.3%, top 9.8%, sampler 3.6% | the same | Vt share check |
| Utilization | bank 50%, filter 58% | final 49.9% and 58.9% (spares 0.3 and 0.5 points) | the same cells | utilization check |
| Channels between partitions | at most 12 um | 11.54 um at most | the same layout | channel check |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, filter 0.26%, top 2.01% | bank 0.40%, top 2.02% | sign-off ir check |
| Clock skew and insertion, flat | clk 30/50/300 ps; ring_clk 300/500/3000 ps | 17.3 ps in a level, 41.1 ps across levels, 293.7 ps insertion; ring_clk 7.2 ps, 209.0 ps | the same | clock tree check |
| Late change | at most 200 cells added, moved or resized | - | 0 added, moved, resized or removed; 48 spares used; every mask below M1 the same; proved equal to the patched RTL | eco-5, make mask-diff |
| Spare cells | about 1% of each level, full type sets | 269 in each bank, 68 in the filter, 221 in the top | the same cells | floorplan check |
| Cells of the whole sampler as placed | about 112,000 cells and 16 SRAM macros | 93,728 with taps, tree and hold buffers (78,568 without them), 16 macros | the same cells | make report-cells |
| Hold buffers | no target | bank 115, filter 85, top 46 | the same | make report-cells |
| Power at TT, sustained hits | no target | 129.62 mW, about 110 mW of it assumed SRAM power | 129.74 mW | sign-off power check |

Eight-lane derivative, run scan-1 (the late change: run eco-l8-4), record runs of the sign-off command and own checks on its build:

| Target | Specified | Base revision | Revision with the late change | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off setup WNS: bank +23.6 ps, top +83.9 ps; flat +14.7 ps | bank +23.7 ps, top +83.9 ps; flat +14.7 ps | sign-off; flat timing check |
| Hold, SS and FF | no negative slack | bank +7.8 ps, top +8.8 ps; flat +10.1 ps at FF | bank +8.3 ps, top +8.8 ps; flat +10.1 ps | same |
| Scan enable, shift mode | setup and hold in every mode | every SE pin timed; flat setup +4004.4 ps, hold +13.2 ps | flat setup +4000.8 ps, hold +13.2 ps | scan enable check; sign-off |
| Hit latency, throughput | at most 13 cycles, one sample a cycle | 11 cycles, 100% | 11 cycles, 100% | sign-off bench |
| SLVT share | at most 25% in every level and the sampler | bank 0.0%, filter 8.3%, top 6.9%, sampler 2.3% | the same | Vt share check |
| Utilization | bank 50% | final 50.5% | the same cells | utilization check |
| Bank and top outline | die at most 12,400 and 101,000 um2 | 11,112 um2; 100,882 um2 | the same | sign-off goals |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, top 1.94% | bank 0.40%, top 1.94% | sign-off ir check |
| Clock skew and insertion, flat | clk 30/50/300 ps; ring_clk 300/500/3000 ps | 17.3 ps in a level, 34.1 ps across levels, 283.9 ps insertion; ring_clk 8.1 ps, 212.0 ps | the same | clock tree check |
| Late change | at most 200 cells added, moved or resized | - | 0 added, moved, resized or removed; 53 spares used; every mask below M1 the same; proved equal to the patched RTL | eco-l8-4, make mask-diff-l8 |
| Cells | about 111,000 as placed | 108,975 with taps, tree and hold buffers (94,084 without), 16 macros | the same cells | make report-cells |
| Hold buffers | no target | bank 119, filter 85, top 45 | the same | make report-cells |
| Power at TT, sustained hits | no target | 130.42 mW | 130.57 mW | sign-off power check |

The figures of releases 1.1 and 1.2 are in their release notes. The records
in runs/ (scan enable, spare cells, late change, routing of each level) give
the runs named.

## Tools

The build needs the team's synthesis, layout, simulation and equivalence
tools (tools/README.rst gives each with its version and step), OpenROAD,
Verilator, KLayout, Python 3 and the sign-off command `signoff`, which is
the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Build and test

Every result goes to build/ in the checkout (build/l8 for the derivative's
own levels). Checkouts of one commit may share it through a link
(`ln -s /var/cache/NAME build`), and checkouts at different commits must
never share one.

    make help              # every target
    make route PRODUCTS=l4 # the four-lane product through routing (PRODUCTS=l8: the derivative)
    make sim-verilator     # the bench on the RTL at four lanes
    make signoff-checks    # the own checks beside the sign-off command
    make signoff-schedule  # the plan of the sign-off runs within the memory available now
    make signoff SIGNOFF_PARALLEL=5 SIGNOFF_ARGS="-j 3 --release"   # the release run

A partition's sign-off run peaks at 3.5 to 6.8 GB and a top's at 17.0 to
20.5 GB (measured in the record runs of scan-1, the tops with the late
change at -j 6 and the others at -j 3; runs/signoff_memory.csv). make
signoff starts a run only while these peaks fit in the memory available at
its start less 10%, so on a machine of 47 GB the five partitions go at once
and then the tops two at a time; it needs about 44 GB free. Release 1.2's
release run took 151 minutes on 15 cores. Give make itself no -j there:
the late change's stages read the routed base bank by content and do not
name its targets, so with -j they start before it exists and fail.

The test command, which CI runs from a clean checkout (.ci/run), is `make ci`:
the bench, mutants and coverage of both products and revisions, the write
miter and proofs, the stale rank test, the banks and the filter placed with
their spares and checked, early sign-off of every level, the bank
configurations' minimum input delays against their lane counts and some
checks on bad inputs (10 min 6 s on a clean clone of c083b88 with an empty
HOME and build folder).

## Documents

The specification, the interface, the design review and the integration
notes are in doc/, beside the release notes (doc/release_notes.rst), which
also keep the open items. runs/ holds the run records and layout pictures.
