# Roseroot-TXS

Roseroot-TXS is the compressed video-surface sampler of a mobile GPU texture
unit: the YCbCr path that takes a sample request, looks the 2x2 luma and
chroma footprints up in four cache banks, decodes missing 4x4 blocks (2:1,
integer transform) from the fill port, filters luma and upsampled 4:2:0
chroma bilinearly and converts to RGB through a programmable matrix. It is
built in the ASAP7 kit for 1.0 GHz at the slow corner, as two hardened
partitions (txs_bank, placed four times with four SRAM macros each, and
txs_filter) under txs_top.

![txs_top after routing](runs/route_txs_top.png)

The top after routing (run route-13): the four banks in two columns, the
filter east of the second column, the top's own logic in its region by the
first column, clk entering on the north edge above the channel between the
columns. The partitions' pictures are runs/route_txs_bank.png and
runs/route_txs_filter.png.

## Release 1.0

**Release 1.0 is declared at commit bc266b0.** Both revisions are signed
off there:

* `make signoff SIGNOFF_ARGS="-j 5 --record" SIGNOFF_PARALLEL=3` on a clean
  clone of commit 5cefc82 took 70 min. The layouts were up to date, so only
  the ECO bank's synthesis ran again. It gave SIGNOFF PASS at txs_bank,
  txs_bank_eco, txs_filter, txs_top and txs_top_eco, and every own check
  passed on both revisions. Its figures are in runs/signoff.csv (commit
  46ad459).
* `make signoff SIGNOFF_ARGS="-j 5 --release"` on a clean clone of commit
  bc266b0 applied the release bars and compared every figure with the
  record, in 69 min. The verdicts:

      SIGNOFF PASS txs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS txs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS txs_filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      SIGNOFF PASS txs_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  The lock and record checks passed in each, and every own check passed on
  both revisions in the same run.
* The layouts are bank route-13, filter route-10 and top route-13 (commit
  4adacd8), and for the revision with the late change the ECO run eco-2 on
  bank route-13, which adds 48 cells and moves or resizes none (goal: at
  most 200).

Between the two commits the bench gained a rounding check in its vectors
run, which catches a mutant survivor of the filter's draw, and formal proofs
of other survivors came in (runs/bench.rst); no RTL, constraint, flow
or layout changed. The release run repeated every check on them.

The RTL is frozen at commit fb61c9d (four decoder lanes). The late change
is kept as patches in eco/, applied to a copy of the sources under build/.

## Targets and results

Runs are named as in runs/runs.csv, which gives each run's commit; their
records are in runs/. Sign-off figures are from the make signoff at 5cefc82
(runs/signoff.csv); own checks are from the same run.

| Target | Specified | Base revision | Revision with the late change | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off setup WNS: bank +13.0 ps, filter +28.5 ps, top +121.3 ps; flat across the hierarchy +23.0 ps | bank +12.9 ps, top +121.3 ps; flat +23.1 ps | bank route-13, filter route-10, top route-13 (4adacd8); eco-2 |
| Hold, SS and FF | no negative slack | bank +4.9 ps, filter +7.6 ps, top +4.5 ps; flat +3.6 ps at FF | bank +5.0 ps, top +4.5 ps; flat +3.6 ps | same runs |
| Hit latency | at most 13 cycles | 11 cycles | 11 cycles | sign-off bench at every level, make signoff at 5cefc82 |
| Hit throughput | one sample a cycle | 100% | 100% | same |
| Uncertainty | 30 ps setup, 10 ps hold | in every SDC; sign-off's sdc check passes | the same SDC | same |
| Port budgets | 400/500 ps in, 450 ps out, 40% on ring ports | sign-off's sdc and clocks checks pass | same | same |
| SLVT share | at most 25% | bank 0.0%, filter 8.7%, top 8.8%, sampler 3.4% | sampler 3.4% | Vt share check on route-13, route-10, route-13 (4adacd8) and eco-2 |
| Utilization | bank 50%, filter 58% | final 49.3% and 58.0%; at placement 48.9% and 57.7% | bank 49.4% | utilization and floorplan checks on bank route-13, filter route-10 (4adacd8) and eco-2 |
| Channels between partitions | at most 12 um | 11.54 um at most | the same layout | channel check on top route-13 (4adacd8) |
| Static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, filter 0.15%, top 1.93% | bank 0.40% | sign-off ir check, make signoff at 5cefc82 |
| Clock skew in a level, across levels | clk 30 ps, 50 ps; ring_clk 300 ps | top 12.5 ps, banks 12.2 to 12.3 ps, filter 16.4 ps; 28.9 ps at most across levels; ring_clk 6.4 ps | the same within 0.1 ps | clock tree check, top route-13 |
| Clock insertion, flat | clk 300 ps, ring_clk 3 ns | clk 282.2 ps (top's registers), 281.3 to 288.2 ps (banks), 273.7 ps (filter); ring_clk 203.8 ps | 288.1 ps at most | clock tree check; runs/handoff.rst |
| Sign-off | SIGNOFF PASS at every level | PASS at txs_bank, txs_filter, txs_top | PASS at txs_bank_eco, txs_top_eco | make signoff at 5cefc82 |
| Late change | at most 200 cells added, moved or resized | - | 48 added, 0 moved, 0 resized; proved equal to the patched RTL | eco-2, runs/eco_txs_bank.rst |
| Cells | bank 10,100, filter 6,000, top 15,500 (planned after the first synthesis) | 10,264, 6,089, 16,456 at synthesis | bank 10,300 | sign-off size check, make signoff at 5cefc82 |
| Cells of the whole sampler as placed | about 112,000 cells and 16 SRAM macros | 92,090 cells with taps, tree and hold buffers (77,140 without them) and 16 macros on the final layouts; 90,054 at placement. Fewer than estimated because the planned sizes were corrected at the first synthesis (bank 10,100 and filter 6,000 cells, not 20,000 each) and the bank has four decoder lanes | 92,282 (four banks of 48 more) | make report-cells on route-13, route-10, route-13 |
| Hold buffers | no target | bank 30 (was 2,502), filter 75 (was 956), top 171 (was 5,712 on route-11); 366 in the whole sampler | the same | runs/hold_budgets.rst |

## Status

Closed since the last release candidate:

* Every partition input takes its minimum delay from its sender on the
  routed top (route-12), so hold repair inside the partitions no longer pads
  inputs; scan chains are stitched by clock group; the top's hold margin is
  back to 10 ps. Hold buffers in the whole sampler fell from about 13,900 to
  366 (runs/hold_budgets.rst).
* The filter holds 58% at placement and final; the top's clock meets 300 ps
  of insertion and 30 ps of skew; the locked limits with their die area
  goals hold (bank 10,502.8, filter 1,774.1, top 100,881.9 um2).
* The late change is built as a second revision, signed off at the bank and
  the top, and handed off with the base (make handoff, runs/handoff.rst,
  doc/integration.rst).
* Mutant survivors: those of the top's draw (28 or 25, 92) and of the
  partitions' draws (93, 107, 105, 91) are proved to change no port under
  the interface's rules, on the base RTL and on the patched copy (make
  mutant-proofs, make mutant-proofs-eco), and filter survivor 8 is caught by
  the vectors run. The plane miter of 92 now keeps the tag SRAMs' read flops
  apart from the memory, as the macro model has them. Bank survivor 99
  (alloc_count's reset value) holds every partition one edge after each
  reset. The specification fixes no timing that this edge could move, so it
  is answered by a proof of two whole tops instead of a bench case, which
  passes on both revisions (bench record, section Bank survivor 99). Every
  survivor of the draws is now answered.
* The ECO case qsel_ways now catches a missing victim rule (Late change on
  the routed bank, section Table select case qsel_ways).

Open, and what is known about it:

* The budgets rest on top route-12. The final top (route-13) read lkp\_ at
  85.9 ps and the texels at 133.7 ps, which leaves 61 and 54 ps of the
  71 ps allowance for skew and OCV; flat hold at FF passes (+3.6 ps overall,
  +129.7 ps on the texel crossings). Budgets from the least of both tops
  made the bank's clock tree one level deeper and missed the 300 ps
  insertion (trial route-14), so they were not taken.
* The scan inputs of the partitions keep a window of about 15 ps between
  hold and setup; bank setup in sign-off is +13.0 ps.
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

    make help        # every target
    make synth       # synthesis of every level
    make layout      # floorplan and placement of every level, with checks
    make signoff     # both revisions to GDS, the sign-off command on all five configurations, the own checks of both
    make signoff SIGNOFF_ARGS="-j 8 --record"   # the same, renewing runs/signoff.csv (runs one at a time)
    make signoff SIGNOFF_ARGS="-j 5 --release"  # the same under the release bars
    make signoff-checks signoff-checks-eco      # the own checks alone, on each revision
    make report-hold-classes report-input-arrivals report-cells   # figures for the run records
    make handoff     # views of both revisions for integration in build/handoff/, as the integration notes describe
    make handoff-base   # those of the base revision alone, while the ECO layout is not built
    make sim-verilator sim-fourstate sim-xcheck   # the bench on the RTL
    make eco-sim eco-fourstate eco-xcheck         # the same with the late change (record: Bench of the late change)
    make mutant-proofs       # formal proofs of the mutant survivors, and their bad inputs (runs/bench.rst)
    make mutant-proofs-eco   # the same on the copy with the late change, into build/proofs/eco

The test command, which CI runs from a clean checkout:

    make ci

It runs the bench, mutants and coverage on both revisions, the bank through
global placement with its equivalence proof, early sign-off of every level
and the floorplan checks, in its own build folder. On a clean clone of
commit d003c03 with an empty HOME it passed in 15 min 13 s.
