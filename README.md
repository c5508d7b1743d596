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

The four-lane top after routing (run spares-5): four banks in two columns,
the filter east of them and the top's own logic by the first.

## Status

Release 1.1 is the declared release, at commit 4d1348c, for both products
in both revisions (doc/release_notes.rst gives its run and how to build
it). Main holds the work toward release 1.2 (spare cells in every level,
the late change made from them in metal and via layers alone), which is
not declared: no release run has been made of it.

On main, the layouts of run spares-5, with the late change of runs eco-4
and eco-l8-2, gave SIGNOFF PASS at all nine configurations in whole record
runs of the sign-off command (one run each, not the release run). Two own
checks fail and stand in signoff/pending with their cause: the four-lane
product's flat clk insertion (300.8 ps against 300 ps) and the eight-lane
revision with the late change's flat setup (-3.6 ps, while its bank signs
off at +15.7 ps). The tops with the late change have no [frozen] check,
which the sign-off command refuses on a top whose own layout is the base
one ('tool:' rows); the mask comparison of their GDS stands in.

## Targets and results

Four-lane product, run spares-5 (the late change: run eco-4):

| Target | Specified | Base revision | Revision with the late change | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off setup WNS: bank +31.8 ps, filter +31.9 ps, top +75.9 ps; flat +32.4 ps | bank +31.8 ps, top +75.9 ps; flat +18.5 ps | sign-off records; flat timing check |
| Hold, SS and FF | no negative slack | bank +14.0 ps, filter +10.6 ps, top +8.6 ps; flat +8.3 ps at FF | bank +14.0 ps, top +8.6 ps; flat +8.3 ps | same |
| Hit latency, throughput | at most 13 cycles, one sample a cycle | 11 cycles, 100% | 11 cycles, 100% | sign-off bench |
| SLVT share | at most 25% | bank 0.0%, filter 9.1%, top 7.2%, sampler 2.9% | the same | Vt share check |
| Utilization | bank 50%, filter 58% | final 49.9% and 58.9% (spares 0.3 and 0.5 points) | the same cells | utilization check |
| Channels between partitions | at most 12 um | 11.54 um at most | the same layout | channel check |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, filter 0.26%, top 2.01% | bank 0.40%, top 2.01% | sign-off ir check |
| Clock skew and insertion, flat | clk 30/50/300 ps; ring_clk 300/500/3000 ps | 17.7 ps in a level, 40.5 ps across levels, **300.8 ps insertion (missed, pending)**; ring_clk 5.0 ps, 217.1 ps | the same | clock tree check |
| Late change | at most 200 cells added, moved or resized | - | 0 added, moved, resized or removed; 48 spares used; every mask below M1 the same; proved equal to the patched RTL | eco-4, make mask-diff |
| Spare cells | about 1% of each level, full type sets | 269 in each bank, 68 in the filter, 221 in the top | the same cells | floorplan check |
| Cells of the whole sampler as placed | about 112,000 cells and 16 SRAM macros | 93,162 with taps, tree and hold buffers (77,987 without them), 16 macros | the same cells | make report-cells |
| Hold buffers | no target | bank 104, filter 93, top 69 | the same | make report-cells |
| Power at TT, sustained hits | no target | 129.43 mW, about 109 mW of it assumed SRAM power | 129.55 mW | sign-off power check |

Eight-lane derivative, run spares-5 (the late change: run eco-l8-2):

| Target | Specified | Base revision | Revision with the late change | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off setup WNS: bank +17.3 ps, top +96.2 ps; flat +22.4 ps | bank +15.7 ps; **flat -3.6 ps (missed, pending)** | sign-off records; flat timing check |
| Hold, SS and FF | no negative slack | bank +10.9 ps, top +9.2 ps; flat +9.5 ps at FF | bank +12.4 ps; flat +9.5 ps | same |
| Hit latency, throughput | at most 13 cycles, one sample a cycle | 11 cycles, 100% | 11 cycles, 100% | sign-off bench |
| SLVT share | at most 25% in every level and the sampler | bank 0.0%, filter 9.1%, top 5.0%, sampler 1.9% | the same | Vt share check |
| Utilization | bank 50% | final 50.6% | the same cells | utilization check |
| Bank and top outline | die at most 12,400 and 101,000 um2 | 11,112 um2; 100,882 um2 | the same | sign-off goals |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, top 1.94% | bank 0.40% | sign-off ir check |
| Clock skew and insertion, flat | clk 30/50/300 ps; ring_clk 300/500/3000 ps | 17.7 ps in a level, 35.2 ps across levels, 285.2 ps insertion; ring_clk 8.6 ps, 209.1 ps | the same | clock tree check |
| Late change | at most 200 cells added, moved or resized | - | 0 added, moved, resized or removed; 50 spares used; every mask below M1 the same; proved equal to the patched RTL | eco-l8-2, make mask-diff-l8 |
| Cells | about 111,000 as placed | 109,442 with taps, tree and hold buffers (94,435 without), 16 macros | the same cells | make report-cells |
| Hold buffers | no target | bank 134, filter 93, top 50 | the same | make report-cells |
| Power at TT, sustained hits | no target | 130.49 mW | 130.62 mW | sign-off power check |

The figures of release 1.1 are in its release notes. The records in runs/
(spare cells, late change, routing of each level) give the runs named.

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

A partition's sign-off run peaks at 3.6 to 6.0 GB and a top's at 16.4 to
19.9 GB (measured in the record runs of spares-5, runs/signoff_memory.csv).
make signoff starts a run only while these peaks fit in the memory
available at its start less 10%, so on a machine of 47 GB the five
partitions go at once and then the tops two at a time; the release run
needs about 41 GB free.

The test command, which CI runs from a clean checkout (.ci/run), is `make ci`:
the bench, mutants and coverage of both products and revisions, the write
miter and proofs, the stale rank test, the banks and the filter placed with
their spares and checked, early sign-off of every level and some checks on
bad inputs (10 min 17 s on a clean clone of 07948a1 with an empty HOME and
build folder, beside two sign-off runs of tops).

## Documents

The specification, the interface, the design review and the integration
notes are in doc/, beside the release notes (doc/release_notes.rst), which
also keep the open items. runs/ holds the run records and layout pictures.
