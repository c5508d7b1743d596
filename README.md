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

The four-lane top after routing (run route-17): four banks in two columns,
the filter east of them and the top's own logic by the first.

## Status

Release 1.1 is declared at commit 4d1348c, for both products in both
revisions. Its release run, `make signoff SIGNOFF_PARALLEL=5 SIGNOFF_ARGS="-j 3 --release"`
on a clean clone of that commit with an empty build folder, gave SIGNOFF
PASS on all nine configurations and passed every own check, in 131 min 3 s.
The figures below are the sign-off record of the layouts released there
(runs/signoff.csv, taken at cb47e6d for the four-lane partitions and on
25 December for both tops and the derivative), which that release run
reproduced within the record's 2%. Own checks are from make signoff-checks, -eco, -l8 and -eco-l8 on the
same layouts, and runs/runs.csv gives the commit of each run named.

## Targets and results

Four-lane product (release 1.0.1's partitions, top route-17):

| Target | Specified | Base revision | Revision with the late change | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off setup WNS: bank +21.1 ps, filter +29.1 ps, top +128.0 ps; flat across the hierarchy +21.2 ps | bank +20.7 ps, top +128.0 ps | bank route-15, filter route-12, top route-17; eco-3 |
| Hold, SS and FF | no negative slack | bank +13.4 ps, filter +10.5 ps, top +5.9 ps; flat +6.5 ps at FF | bank +13.4 ps, top +5.9 ps | same runs |
| Hit latency, throughput | at most 13 cycles, one sample a cycle | 11 cycles, 100% | 11 cycles, 100% | sign-off bench at every level |
| Uncertainty, port budgets | 30/10 ps; 400/500 ps in, 450 ps out, 40% on ring ports | in every SDC; sign-off's sdc and clocks checks pass | the same | same |
| SLVT share | at most 25% | bank 0.0%, filter 9.2%, top 9.1%, sampler 3.4% | the same | Vt share check |
| Utilization | bank 50%, filter 58% | final 50.0% and 57.8% | bank 50.0% | utilization check |
| Channels between partitions | at most 12 um | 11.54 um at most | the same layout | channel check on top route-17 |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, filter 0.24%, top 2.02% | bank 0.40%, top 2.02% | sign-off ir check |
| Clock skew and insertion, flat | clk 30/50/300 ps; ring_clk 300/500/3000 ps | 16.7 ps in a level, 28.4 ps across levels, 285.6 ps insertion; ring_clk 7.4 ps, 210.0 ps | the same within 0.5 ps | clock tree check |
| Late change | at most 200 cells added, moved or resized | - | 48 added, 0 moved, 0 resized; proved equal to the patched RTL | eco-3 |
| Cells of the whole sampler as placed | about 112,000 cells and 16 SRAM macros | 95,100 with taps, tree and hold buffers (79,757 without them), 16 macros; fewer than estimated because the planned sizes were corrected at the first synthesis and the bank has four lanes | 95,292 | make report-cells REPORT_STAGE=6_final |
| Hold buffers | no target | bank 34, filter 40, top 537; 713 in the sampler | the same | make report-cells |
| Power at TT, sustained hits | no target | 129.29 mW, about 109 mW of it assumed SRAM power | 129.37 mW | sign-off power check |

Eight-lane derivative (bank route-6, the shared filter, top route-6):

| Target | Specified | Base revision | Revision with the late change | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off setup WNS: bank +25.7 ps, top +75.8 ps (filter as above); flat +19.7 ps | bank +26.0 ps, top +75.8 ps; flat +19.7 ps | bank and top route-6 of txs_*_l8; eco-l8-1 |
| Hold, SS and FF | no negative slack | bank +12.1 ps, top +9.7 ps; flat +10.1 ps at FF | bank +12.1 ps, top +9.7 ps; flat +10.1 ps | same runs |
| Hit latency, throughput | at most 13 cycles, one sample a cycle | 11 cycles, 100% | 11 cycles, 100% | sign-off bench |
| SLVT share | at most 25% in every level and the sampler | bank 0.0%, filter 9.2%, top 3.1%, sampler 1.5% | bank 0.0%, sampler 1.5% | Vt share check |
| Utilization | bank 50% | final 49.8% (49.7% at placement) | 49.8% | utilization check |
| Bank and top outline | die at most 12,400 and 101,000 um2 | 11,112 um2 (118.26 x 93.96 um); 100,882 um2 (502.2 x 200.88 um) | the same | sign-off goals |
| Channels between partitions | at most 12 um | 11.54 um at most | the same layout | channel check |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, top 1.93% | bank 0.40% | sign-off ir check |
| Clock skew and insertion, flat | clk 30/50/300 ps; ring_clk 300/500/3000 ps | 16.7 ps in a level, 31.6 ps across levels, 277.7 ps insertion; ring_clk 7.6 ps, 208.6 ps | the same | clock tree check |
| Late change | at most 200 cells added, moved or resized | - | 50 added, 0 moved, 0 resized; proved equal to the patched RTL (731 of 731 points) | eco-l8-1, runs/eco_txs_bank.rst |
| Cells | bank about 14,200 at synthesis; about 111,000 as placed | bank 13,519 at synthesis; sampler 105,821 as placed with taps, tree and hold buffers (90,815 without), 16 macros | bank 13,742; sampler 106,021 | sign-off size check; make report-cells |
| Hold buffers | no target | bank 161, filter 40, top 79; 763 in the sampler | the same | make report-cells |
| Power at TT, sustained hits | no target | 129.72 mW | 129.82 mW | sign-off power check |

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

The release run needs an estimated 12 GB for each partition's sign-off run
and 24 GB for each top's, not yet measured (runs/signoff_memory.csv). make
signoff starts a run only while these peaks fit in the memory available at
its start less 10%, so with 46 GB three partitions and then one top go at once.

The test command, which CI runs from a clean checkout (.ci/run), is `make ci`:
the bench, mutants and coverage of both products and revisions, the write
miter and proofs, the banks and the filter placed and checked, early sign-off
of every level and some checks on bad inputs (11 min 41 s on a clean clone
of 4d148f3).

## Documents

The specification, the interface, the design review and the integration
notes are in doc/, beside the release notes (doc/release_notes.rst), which
also keep the open items. runs/ holds the run records and layout pictures.
