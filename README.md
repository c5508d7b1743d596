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

![txs_top after routing](runs/route_txs_top.png)

The four-lane top after routing (run route-17): the four banks in two
columns, the filter east of the second column, the top's own logic in its
region by the first column, clk entering on the north edge above the
channel between the columns. The derivative's top has the same outline
with wider columns (runs/route_txs_top_l8.png); the partitions' pictures
are runs/route_txs_bank.png, runs/route_txs_bank_l8.png and
runs/route_txs_filter.png.

## Release 1.1

**Release 1.1 is declared at commit 4d1348c.** Both products are signed
off there in both revisions. `make signoff SIGNOFF_PARALLEL=5
SIGNOFF_ARGS="-j 3 --release"` on a clean clone of that commit, with an
empty build folder, synthesized, laid out and routed every level of both
products and both revisions from the committed files, ran the sign-off
command under the release bars on all nine configurations and every own
check of the four revisions, in 131 min 3 s. The verdicts:

    SIGNOFF PASS txs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txs_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txs_bank_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_bank_l8_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_top_l8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txs_top_l8_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and record checks passed in each, and the own checks of all four
revisions passed in the same run. Its final DEFs equal those of the
build from which the record was taken. The layouts are, for the
four-lane product, bank route-15, filter route-12 and top route-17, with
the ECO run eco-3 (48 cells added); for the derivative, bank route-6 and
top route-6 of the eight-lane levels with the shared filter, and the ECO
run eco-l8-1 (50 cells added, none moved or resized; goal: at most 200).

What changed from release 1.0.1 (4cdb33f):

* The eight-lane derivative: txs_bank_l8, txs_top_l8 and their revisions
  with the late change, each taking its lane count from its design
  description (rtl/txs_lanes.svh keeps 4). With eight lanes the decoded
  word ends at the plane's bypass register, and the data SRAM is written
  from it at a later held edge on which the plane's data stage holds no
  hit, with forwarding to lookups of the waiting {set, way}
  (rtl/txs_bank_write.sv, specification section Registered write with
  eight lanes). The four-lane netlist does not change. The write path was
  reviewed before its RTL (design review rows DW-1 to DW-3), and a write
  miter (registered against direct write on random ports, both
  revisions), a rules proof and eight faults cover what the locked bench
  does not show (runs/bench.rst). The bank closes in RVT and LVT alone on
  a core 117.18 um wide; the top keeps its outline, and the banks' hold
  delays come from its own placement (runs/route_txs_bank_l8.rst,
  runs/route_txs_top_l8.rst).
* One Makefile builds both products, the derivative into build/l8 and the
  shared filter once; the four-lane bank's and filter's synthesized
  netlists and final DEFs, and the ECO bank's DEF, are byte-identical to
  release 1.0.1's (runs/products.rst).
* The late change's script follows victim_next through the buffers and
  inverters that synthesis puts after it, which the eight-lane bank has;
  the four-lane ECO result is unchanged (runs/eco_txs_bank.rst). The ECO
  stages follow the RTL patch, the scripts and the base database alone, so
  a bench or proof change no longer rebuilds the ECO bank.
* The top's constraints are read again after the scan swap, so floorplan
  and placement keep every crossing bound and exception, and every stage
  of the top fails if its SDC lost one (make check-sdc-kept-LEVEL); the
  scan_en delays are added per clock; every constraint warning in the logs
  is explained at its constraint (runs/constraints.rst).
* The top's repairs keep 30 ps of setup margin. The release 1.0.1 top fell
  to +45.0 ps because the repair after the tree sized the paths that met
  down to 20 to 30 ps once one output failed; the four-lane top now reads
  +128.0 ps of setup and +5.9 ps of hold (route-17, runs/route_txs_top.rst).
  Both tops take the fixes, so the four-lane top's layout and its ECO GDS
  are new; the banks and the filter are not.
* The landing check runs both products side by side (Use, below).

Release 1.0.1 stays buildable from its commit, in a work tree of its own
beside this checkout:

    git worktree add ../roseroot-1.0.1 4cdb33f && cd ../roseroot-1.0.1
    make signoff SIGNOFF_ARGS="-j 5 --release"

Its lock check compares the checkout with today's locked files, which now
also hold the derivative's limits, so that one check fails there; every
other check runs as it did for the release.

## Build folder

Every result goes to build/ in the checkout, which make creates on first
use. A stage is redone when the content of its inputs changes, not when the
commit does, so one build folder serves one checkout. To share results
between checkouts of one commit, for example a second clone for a long
sign-off run, replace build/ by a link to a folder of your own before the
first make (`ln -s /var/cache/NAME build`). Checkouts at different commits
must never share one, since each overwrites the other's databases. A
rebuild from a clean checkout, such as the release run above, starts with
an empty build/. The eight-lane derivative's own levels go to build/l8/,
and the filter, which both products share, is built once in
build/txs_filter.

## Targets and results

Runs are named as in runs/runs.csv, which gives each run's commit; their
records are in runs/. Sign-off figures are those of runs/signoff.csv,
recorded at the release commit's layouts (the four-lane partitions at
cb47e6d, unchanged since; both tops and the derivative on 25 December), and
the release run gave the same within the record's 2%. Own checks are from
make signoff-checks, -eco, -l8 and -eco-l8 on the same layouts.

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

## Status

Open, and what is known about it:

* The sign-off command's equivalence check is not a full proof at the
  filter and the tops: its comparison of the final netlist with the RTL
  notes in the release run that 240 of 2,365 compare points of txs_filter
  rest on 20,000 random cycles (horizontal_row0[10] and others), and 184 of
  18,271 of the four-lane top and 179 of 18,271 of the derivative's top
  (u_sample.u_chroma.lkp_addr[100] and others), in both revisions. Our own equivalence runs on the final
  netlists prove every compare point of the filter and of each revision's
  top of both products, taken unit by unit (the top's own netlist against
  the whole RTL with the partitions as boxes, each partition against its
  own RTL). A flat proof of the whole top gave no answer in 13 minutes
  (runs/checks.rst).
* The four-lane partitions' hold delays rest on the arrivals of top
  route-12, and the derivative's banks' on those of its top route-3; the
  later tops moved some arrivals (the derivative's rst\_n keeps 48 of its
  65 ps allowance on route-5). Flat hold at FF passes on the released
  layouts of both products, which is the proof.
* The four-lane top's hold buffers rose from 172 (route-15) to 537
  (route-17) with the constraints kept through the stages and the setup
  margin; trials of the margin gave 267 to 537. The cause was not traced.
* The partitions' floorplan and placement stages go without the setup cut
  at the scan data pins, which their constraints can name only once the
  scan flops exist, and only the top's stages fail on a lost exception;
  reading the partitions' constraints again would change the four-lane
  layouts, which stay as released (runs/constraints.rst).
* In the derivative's bank the SRAM clock pins lead the registers by 32 to
  34 ps, not the planned 50 ps, which leaves 59 hold buffers at the luma
  macros' pins; the compare region ends at 24% density against 27% in the
  rest of the bank (runs/route_txs_bank_l8.rst). The derivative's top
  overflow after the first global route rose to 242 edges on route-6 (all
  with free tracks, and no router violation at the end); not traced.
* The earlier mutant survivors' proofs ran at four lanes only, and the
  derivative's revision with the late change got no mutant draw of its own
  (runs/bench.rst). The three faults of the registered write that change no
  port (a pending bit kept, the sweep not clearing it, the read address kept
  at held edges) are now proved equivalent at the bank's ports, with free
  data words (runs/checks.rst).
* The late change's stale-way rule takes precedence over an invalid way
  (design review DW-2). One directed case in each plane checks it at four
  and eight lanes (make stale-rank); no proof covers every tag word.
* The reset proof of survivor 99 splits every reset into an edge run and a
  window run; that the two cover every case is argued in the bench record,
  not checked by a tool. The edge run's own bad input was not run on the
  patched copy.
* The decoder run drives bank 0, and bank 1 for the case of two banks; its
  reset check fails on its bad input only from a zero start (runs/bench.rst).
* Most of the power at the typical corner rests on assumed SRAM figures
  (the kit's placeholder macros and the specification's addition), as the
  integration notes split it.
* The platform has one set of RC rules, so one SPEF serves every corner.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench, reference package, macro models |
| model/ | the Python reference model and its vector generator |
| constraints/ | SDC by level and mode |
| eco/ | the late change as patches to the RTL, the reference model and the bench |
| designs/ | design descriptions of each sign-off configuration |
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

One Makefile builds two products. Each level is named as its design
description and sign-off configuration, and takes its decoder lane count
from that description (rtl/txs_lanes.svh holds the default of four).

| Product | Levels (base revision, late change) | Lanes | Results |
|---|---|---|---|
| l4, release 1.0.1 | txs_bank, txs_filter, txs_top; txs_bank_eco, txs_top_eco | 4 | build/txs_bank, build/txs_top, ... |
| l8, derivative | txs_bank_l8, txs_filter, txs_top_l8; txs_bank_l8_eco, txs_top_l8_eco | 8 | build/l8/txs_bank, build/l8/txs_top, ... |

`PRODUCTS=l4` or `PRODUCTS=l8` narrows synthesis and its equivalence, place, route, views,
layout, signoff, handoff, report-cells, report-power and ci to one product;
by default they cover both. A single level is built by its own target, such
as `make route-txs_bank_l8`. Targets of a whole product without a level in
their name, such as eco-layout, signoff-checks or sim-xcheck, are the
four-lane product's, and the derivative's end in -l8. Each outline is
sized for its lane count, and the layout stops at another count.

    make help        # every target
    make synth       # synthesis of every level of both products
    make route PRODUCTS=l4                        # the four-lane product through routing
    make synth PRODUCTS=l8                        # the derivative's levels synthesized
    make layout      # floorplan and placement of every level, with checks
    make signoff     # both revisions of both products to GDS, the sign-off command on all nine configurations, the own checks of each
    make signoff SIGNOFF_ARGS="-j 8 --record"   # the same, renewing runs/signoff.csv (runs one at a time)
    make signoff SIGNOFF_PARALLEL=5 SIGNOFF_ARGS="-j 3 --release"  # the same under the release bars, five runs side by side
    make signoff-checks signoff-checks-eco      # the own checks alone, on each revision (check-scan-data among them)
    make signoff-checks-l8 signoff-checks-eco-l8   # the same on the derivative
    make equiv-final-txs_filter equiv-final-txs_top equiv-final-txs_top_eco   # the final netlists proved against the RTL, part of those checks
    make report-hold-classes report-input-arrivals report-cells report-scan-ports   # figures for the run records
    make check-sdc-kept-txs_top   # each saved stage SDC against the constraints (the top's stages run it themselves)
    make report-power   # power of the whole sampler by part, from the last sign-off runs (integration notes)
    make handoff     # views of both revisions for integration in build/handoff/ (build/l8/handoff/), as the integration notes describe
    make handoff-base   # those of the four-lane base revision alone, while the ECO layout is not built
    make sim-verilator sim-fourstate sim-xcheck   # the bench on the RTL at four lanes
    make sim-verilator-l8 sim-xcheck-l8           # the same at the derivative's eight, in build/l8/tb
    make sim-lanes   # every bench run at 2, 4 and 8 decoder lanes (record: Decoder lane counts)
    make decode-bad  # the decoder run on RTL with the faults of tests/cases/decode_*.sed
    make eco-sim eco-fourstate eco-xcheck         # the same with the late change (record: Bench of the late change)
    make eco-src-bad # a bench patch that edits the RTL, which the patched copy must refuse
    make mutant-proofs       # formal proofs of the mutant survivors, and their bad inputs, about 25 min (runs/bench.rst)
    make mutant-proofs-eco   # the same on the copy with the late change, into build/proofs/eco
    make write-miter write-miter-eco write-miter-bad   # registered against direct write of the data SRAMs at eight lanes, and its faults (record: Registered write at eight lanes)
    make write-proofs write-proofs-eco    # the registered write's rules proved, with the same faults as bad inputs
    make write-equivalent write-equivalent-eco   # the write faults that change no port proved equivalent, about 2 min 20 s each (runs/checks.rst)
    make stale-rank stale-rank-bad   # allocation under a stale match with the other way invalid, patched RTL at 4 and 8 lanes, and with the invalid way first

The test command, which CI runs from a clean checkout:

    make ci

For both products, side by side, it runs the bench, mutants and coverage on
both revisions, the write miter, the write rules proof and the stale rank
test, each bank and the filter through global placement with the floorplan
and placement checks and the banks' equivalence proofs, the stage
constraints check on its bad input, and early sign-off of every level, in
its own build folder. On a
clean clone of 4d148f3 with an empty HOME and an empty build folder it
passed in 11 min 41 s, while the release run's last sign-off runs shared
the machine (runs/products.rst gives the earlier times).
