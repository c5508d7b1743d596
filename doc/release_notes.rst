Release notes
=============

A release of the sampler is a commit at which the release run passed:
``make signoff`` with ``--release`` on a clean clone and an empty build
folder, which synthesizes, lays out and routes every level from the
committed files and then runs the sign-off command under the release bars
and every own check. Only its SIGNOFF PASS counts as signed off. Each
release below gives that run, the layouts it signed off, what changed from
the release before and how to build that one again.

On main after release 1.2
------------------------

Main is not a release: the release bars (``make signoff`` with
``--release`` on a clean clone) have not been run on it. Every level of
both products and both revisions was laid out again (run scan-1, the late
change in runs eco-5 and eco-l8-4) and signed off by the sign-off command
in record runs (``signoff run signoff/NAME.toml --record -j 3`` for each of
the nine configurations on the main build of commit 225fc80, the five
partitions side by side, then the tops two at a time), which renewed
runs/signoff.csv. A record run applies neither the lock check nor the
record check; the lock check alone (``--only lock``) passes on every
configuration at commit d58a9c2, and no run has applied the record check to
these figures. The verdicts::

    SIGNOFF PASS txs_filter: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txs_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txs_bank_l8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txs_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txs_bank_l8_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txs_top_l8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS txs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS txs_top_l8_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS txs_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The tops ran at commit 2c277f5, which adds their test-mode crossing entry
(scan enable record, section Sign-off of scan-1); their first record runs
failed crossings without it. The tops with the late change ran at -j 6.

What changed from release 1.2 (scan enable record):

* scan_en is timed in the shift mode of every level. Both modes held it by
  case analysis, so no path to its 12,819 SE pins was timed anywhere; under
  the shift mode with it free, release 1.2's layouts missed hold by up to
  68 ps in the bank, 67 ps in the filter and 54 ps flat. The layout, which
  reads the functional mode, now repairs hold on the tree in a pass of its
  own after the clock tree (and the top again after its slew repair on the
  global routes); the timing views carry its arcs; ``make
  check-scan-enable`` times every SE pin in shift mode, in each partition
  and flat, and fails the shift mode of before.
* The bank's constraints stop when the lane count is not given. Release
  1.2's sign-off of txs_bank_l8_eco, and the derivative's hand-off SDC of
  the bank in both revisions, used the four-lane minimum input delays
  (lkp_ 25, fill_ 25, rst_n 95, scan_ -46 ps against 10, 45, 85 and
  -45 ps); its +12.4 ps of hold rested on them. Every bank configuration
  now gives the count in both modes, ``make check-lane-budgets`` holds
  their port rows to it (landing check), and the hand-off checks hold each
  written bank SDC to it.
* The ECO script times the worst path through the driver of every net that
  the patch touched as well as through its own cells, and can hand an
  inverter's far loads to a spare inverter: on the eight-lane bank of
  scan-1 a base path slowed by the patch's loads read -20.9 ps flat and
  +24.3 ps after three splits, 0 cells added.
* The locked limits of a 1.1 GHz grade are copied into signoff/ unchanged;
  no configuration includes them yet.

Figures of main (record runs and own checks on scan-1) stand in the
README's tables; the setup margins of the filter (+14.7 ps) and the
flat sampler (+14.7 ps at both lane counts) are lower than release 1.2's
(+31.9 and +32.4 / +22.4 ps), from the filter's repair on the global
routes (scan enable record).

Release 1.2
-----------

**Release 1.2 is declared at commit 0073371.** Both products are signed
off there in both revisions. ``make signoff SIGNOFF_PARALLEL=5
SIGNOFF_ARGS="-j 3 --release"`` on a clean clone of that commit, with an
empty build folder, synthesized, laid out and routed every level of both
products and both revisions from the committed files, ran the sign-off
command under the release bars on all nine configurations, at most
two tops side by side as the memory schedule allowed, and every own
check of the four revisions, in 150 min 52 s on 15 cores. The verdicts::

    SIGNOFF PASS txs_filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_bank_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_bank_l8_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txs_top_l8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txs_top_l8_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and record checks passed in each, and the own checks of all four
revisions passed in the same run. Its final DEFs equal those of the main
build from which the hand-off views (run handoff-5) were taken. The record
check compared each run with runs/signoff.csv as committed at 0073371,
which held the whole record runs of spares-5; after the release, record
runs on the release run's own build renewed the rows of the five
configurations whose figures had moved (txs_bank_l8_eco whole, and the
four tops with the timing, layout, power, levels and bench checks); the
four other partitions' rows equal the release run's figures to the
digits the table keeps.

The layouts are run spares-6: for the four-lane product the banks and the
filter of spares-5 with the top of spares-6, and the ECO run eco-4; for
the derivative the eight-lane bank of spares-5 with its top of spares-6,
the same filter, and the ECO run eco-l8-3. Each revision with the late
change uses spare cells alone: 0 cells added, moved, resized or removed
(48 spares used with four lanes, 51 with eight).

What changed from release 1.1 (4d1348c):

* Spare cells (specification, section Spare cells; spare cells record):
  clusters of one full type set with their own tie on a grid over each
  level, about 1% of its cells; the banks' compare regions hold the late
  change's types twice over, with two flops on each plane's data stage
  clock; the top's ring node has a cluster on ring_clk. They go in at the
  first global placement, before the chains. The floorplan check counts
  them and fails on a bank with a missing type or an untied input
  (``make check-floorplan-spares-bad``). Utilization with and without them
  is in the spare cells record (bank 49.9%, filter 58.9% final).
* The spare flops are clock sinks of the tree like every register. Spread
  over the four-lane bank's core they draw its balanced tree out by about
  17 ps, and on spares-5 the flat clk insertion at the two southern banks
  came to 300.8 and 300.3 ps against 300 ps. What put the southern banks
  over was the top's trunk: their clock pins hung 38 um further down the
  one trunk net than the northern ones', and came 7 ps later. In spares-6 each row of banks has a
  trunk buffer of its own, and the branch buffers stand in the north
  margin at both lane counts: 297.1 ps at most (top record, Spares-6).
* The late change maps into free spares (ECO record, runs eco-4 and
  eco-l8-3): 0 cells added, moved, resized or removed, base_layers kept in
  [frozen] on both ECO banks, the final banks proved equal to the patched
  RTL. A weak gate with a far load takes a stronger spare of its function,
  a nearer spare of its cell or a spare buffer. Once routed, the worst
  path through the patch is timed on the flow's extraction, and a buffer
  on it whose loads stand far apart gives the far group to a spare
  BUFx4f: at eight lanes that raised the flat setup through the patch
  from -3.6 ps (eco-l8-2) to +19.6 ps. ``make mask-diff`` finds M1 to M5
  and their vias alone different between the revisions' GDS, and fails on
  a moved cell (``make mask-diff-bad``). The ECO tops' own layout is the
  base one, and the sign-off command refuses a [frozen] table whose start
  is the final layout, so the mask comparison of the top GDS stands in
  (pending 'tool:' rows). The cell-adding ECO script of release 1.1 is not
  on main; it is built from that release's commit (below).
* Every level reads its constraints again after the scan swap and after the
  spares, and every stage of every level fails where its SDC lost a clock,
  case analysis or exception; the partitions' floorplan and placement now
  have the setup cut at the scan data pins.
* The tops' repair on the global routes no longer pads ends that meet the
  hold margin, and the ring inputs get 20 ps more hold margin in the flow's
  copy of the constraints: the four-lane top's hold buffers fell from 537
  in release 1.1 to 61 in spares-6 (top record, section Hold buffers traced).
* The eight-lane bank's SRAM clocks go through a tap buffer and a pin
  buffer; the luma SRAMs lead by 47 to 62 ps instead of 32 to 34, and 3
  hold buffers stand at SRAM inputs instead of 63 (eight-lane bank record,
  route-7).
* The stale rank test allocates under a stale match with the other way
  invalid on the revision with the late change at both lane counts, and
  fails on the old ranking (``make stale-rank``, ``stale-rank-bad``).
* The three faults of the registered write that no run shows at a port are
  proved equivalent to the correct bank at its ports, on the base and the
  patched RTL, each proof with a bad input that fails (``make
  write-equivalent``, ``write-equivalent-eco``, about 2.5 minutes each).
* The README was cut to the design, the targets and the commands; these
  notes keep the releases and the open items.

A sign-off run of release 1.1 with four tops side by side, on a machine of
15 cores and 47 GB, ran out of memory. The kernel killed one routing-check
process of txs_top_l8_eco (``openroad exited with -9`` at 8.8 GB
resident), and that configuration failed. ``make signoff`` now measures
and schedules memory:

* Every sign-off run records the peak of the summed resident memory of its
  processes, its time and any OOM kill on the machine in
  ``build/signoff/NAME.memory``, and prints that line with its summary.
* A run is started only when the peaks of the runs going on plus its own
  fit in the memory that was available at the start, less 10%
  (``SIGNOFF_RESERVE``). The peaks come from ``runs/signoff_memory.csv``,
  and a configuration missing there takes its largest figure. Partitions
  still go before tops, ``SIGNOFF_PARALLEL`` still caps the runs side by
  side, and it still defaults to one at a time for a record run. A run that
  fits in no budget runs alone, so every configuration runs, and any failed
  run fails the target. A run killed for memory stays failed and is not
  started again.
* The table holds the peaks of the whole record runs of spares-5: 3.6 to
  6.0 GB for the partitions and 16.4 to 19.9 GB for the tops (txs_top's
  largest process, 11.0 GB, in the drc check).
  ``make signoff-memory-table SIGNOFF_MEMORY_RUN=NAME`` writes the peaks of
  a make signoff into it. It refuses a run that was cut short by a signal,
  ran beside an OOM kill or ran with ``--only`` or ``--early``.
* ``make signoff-schedule`` prints the plan for the memory available now,
  and ``make -n signoff`` prints it too. ``make signoff-schedule-bad`` and
  ``make peak-memory-bad`` are part of the landing check.

The release run of release 1.2 was the first whole make signoff through
the scheduler: with 46.1 GB available at its start (a budget of 41.5 GB)
it ran the five partitions side by side, then the tops two at a time, and
no run was killed. Its peaks, 3.5 to 6.3 GB for the partitions and 15.2 to
17.2 GB for the tops, are now the table's (``make signoff-memory-table
SIGNOFF_MEMORY_RUN=release-1.2``).

Release 1.1 stays buildable from its commit, in a work tree of its own
beside this checkout, and with it the cell-adding late change (its ECO
script adds 48 cells, 50 with eight lanes), which main no longer holds::

    git worktree add ../roseroot-1.1 4d1348c && cd ../roseroot-1.1
    make signoff SIGNOFF_PARALLEL=2 SIGNOFF_ARGS="-j 3 --release"
    make eco-layout eco-layout-l8     # the cell-adding revision alone

Its record and lock checks read that commit's own files, as its release
run did (this was not run again here). That commit's make signoff does not
schedule by memory, so SIGNOFF_PARALLEL=2 keeps two tops side by side,
about 40 GB.

Release 1.1
-----------

**Release 1.1 is declared at commit 4d1348c.** Both products are signed
off there in both revisions. ``make signoff SIGNOFF_PARALLEL=5
SIGNOFF_ARGS="-j 3 --release"`` on a clean clone of that commit, with an
empty build folder, synthesized, laid out and routed every level of both
products and both revisions from the committed files, ran the sign-off
command under the release bars on all nine configurations and every own
check of the four revisions, in 131 min 3 s. The verdicts::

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
revisions passed in the same run. Its final DEFs equal those of the build
from which the record was taken. The layouts are, for the four-lane
product, bank route-15, filter route-12 and top route-17, with the ECO run
eco-3 (48 cells added). For the derivative they are bank route-6 and top
route-6 of the eight-lane levels with the shared filter, and the ECO run
eco-l8-1 (50 cells added, none moved or resized, against a goal of at most
200).

What changed from release 1.0.1 (4cdb33f):

* The eight-lane derivative: txs_bank_l8, txs_top_l8 and their revisions
  with the late change, each taking its lane count from its design
  description (rtl/txs_lanes.svh keeps 4). With eight lanes the decoded
  word ends at the plane's bypass register, and the data SRAM is written
  from it at a later held edge on which the plane's data stage holds no
  hit, with forwarding to lookups of the waiting {set, way}
  (rtl/txs_bank_write.sv, specification section Registered write with
  eight lanes). The four-lane netlist does not change. The write path was
  reviewed before its RTL (design review rows DW-1 to DW-3). A write miter
  (registered against direct write on random ports, both revisions), a
  rules proof and eight faults cover what the locked bench does not show
  (record Bench, coverage and mutants on the RTL, section Registered write
  at eight lanes). The bank closes in RVT and LVT alone on a core
  117.18 um wide. The top keeps its outline, and the banks' hold delays
  come from its own placement (records Bank clock tree and routing, eight
  decoder lanes, and Top of the eight-lane derivative).
* One Makefile builds both products, the derivative into build/l8 and the
  shared filter once. The four-lane bank's and filter's synthesized
  netlists and final DEFs, and the ECO bank's DEF, are byte-identical to
  release 1.0.1's (record Two products in one build).
* The late change's script follows victim_next through the buffers and
  inverters that synthesis puts after it, which the eight-lane bank has.
  The four-lane ECO result is unchanged (record Late change on the routed
  bank). The ECO stages follow the RTL patch, the scripts and the base
  database alone, so a bench or proof change no longer rebuilds the ECO
  bank.
* The top's constraints are read again after the scan swap, so floorplan
  and placement keep every crossing bound and exception, and every stage
  of the top fails if its SDC lost one (``make check-sdc-kept-LEVEL``). The
  scan_en delays are added per clock, and every constraint warning in the
  logs is explained at its constraint (record Constraint warnings).
* The top's repairs keep 30 ps of setup margin. The release 1.0.1 top fell
  to +45.0 ps because the repair after the tree sized the paths that met
  down to 20 to 30 ps once one output failed. The four-lane top now reads
  +128.0 ps of setup and +5.9 ps of hold (route-17, record Top clock tree
  and routing).
  Both tops take the fixes, so the four-lane top's layout and its ECO GDS
  are new. The banks and the filter are not.
* The landing check runs both products side by side.

Release 1.0.1 stays buildable from its commit, in a work tree of its own
beside this checkout::

    git worktree add ../roseroot-1.0.1 4cdb33f && cd ../roseroot-1.0.1
    make signoff SIGNOFF_ARGS="-j 5 --release"

Its lock check compares the checkout with today's locked files, which now
also hold the derivative's limits, so that one check fails there. Every
other check runs as it did for the release.

Release 1.0.1
-------------

**Release 1.0.1 is declared at commit 4cdb33f.** Both revisions are
signed off there. ``make signoff SIGNOFF_ARGS="-j 5 --release"`` on a clean
clone of that commit, with an empty build folder, synthesized, laid out and
routed every level of both revisions from the committed files and ran the
sign-off command under the release bars and every own check, in
74 min 38 s. The verdicts::

    SIGNOFF PASS txs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS txs_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and record checks passed in each, and every own check passed on
both revisions in the same run. The layouts are bank route-15, filter
route-12 and top route-15, and for the revision with the late change the
ECO run eco-3 on bank route-15 (48 cells added, none moved or resized,
against a goal of at most 200).

What changed from release 1.0 (bc266b0):

* build/ is the checkout's own folder. Release 1.0 linked it to one folder
  under /var/cache that every checkout shared.
* Scan data is timed in shift mode. The kit's SI checks include one with no
  condition on SE, which case analysis on scan_en left in place, so the
  functional constraints now cut setup at every SI pin and keep hold. The
  scan ports take the top's shift budget in shift mode, and the bank's
  12 ps hold margin and the last repair's 2 ps setup margin went. A new own
  check proves SE low at every cut pin. This gave new layouts of every level
  (record Scan data in shift mode).
* The decoder lane count has one source, rtl/txs_lanes.svh, which the RTL,
  the bench, synthesis and the layout's outline check read. The outlines
  are sized for four lanes and the layout stops at another count. The bench
  gained a decoder run (decode timing of every fill kind at the build's
  lane count, back-to-back fills into one bank, resets and holds around a
  decode) and passes unedited at 2, 4 and 8 lanes (record Bench, coverage
  and mutants on the RTL, section Decoder lane counts). The RTL is
  otherwise as frozen at fb61c9d.
* Every mutant survivor of the draws is answered on both revisions. Bank
  survivor 99 (alloc_count's reset value, one more held edge after each
  reset) is proved harmless by a proof over two whole tops, since the
  specification fixes no timing that this edge could move. The survivor
  proofs run on the patched copy too (``make mutant-proofs-eco``), and the
  plane miter of survivor 92 keeps the tag SRAMs' read flops apart from the
  memory, as the macro model has them (record Bench, coverage and mutants
  on the RTL).
* The ECO case qsel_ways catches a missing victim rule (``make
  eco-qsel-bad``, record Late change on the routed bank).
* The final netlists of the filter and of both tops are proved equal to the
  RTL at every compare point by our own equivalence runs, part of the own
  checks of both revisions (record Checks beside sign-off).
* Power is reported over the workload's sustained hits, which the bench now
  marks, and the integration notes split it by part.
* The run table's overflow column is filled where a global route log
  remains, and each record says why a run has none.

Release 1.0 stays buildable from its commit, in a work tree of its own
beside this checkout. Its Makefile links a missing build/ to
/var/cache/roseroot-build, shared by every checkout, so make the folder
first::

    git worktree add ../roseroot-1.0 bc266b0 && cd ../roseroot-1.0
    mkdir build && make signoff SIGNOFF_ARGS="-j 5 --release"

Release 1.0
-----------

**Release 1.0 is declared at commit bc266b0.** Both revisions are signed
off there, by two runs:

* ``make signoff SIGNOFF_ARGS="-j 5 --record" SIGNOFF_PARALLEL=3`` on a
  clean clone of commit 5cefc82 took 70 min. The layouts were up to date,
  so only the ECO bank's synthesis ran again. It gave SIGNOFF PASS at
  txs_bank, txs_bank_eco, txs_filter, txs_top and txs_top_eco, and every
  own check passed on both revisions. Its figures are in runs/signoff.csv
  (commit 46ad459).
* ``make signoff SIGNOFF_ARGS="-j 5 --release"`` on a clean clone of commit
  bc266b0 applied the release bars and compared every figure with the
  record, in 69 min. The lock and record checks passed in each
  configuration, and every own check passed on both revisions in the same
  run. The verdicts::

      SIGNOFF PASS txs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS txs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS txs_filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      SIGNOFF PASS txs_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts are bank route-13, filter route-10 and top route-13 (commit
4adacd8), and for the revision with the late change the ECO run eco-2 on
bank route-13, which adds 48 cells and moves or resizes none (goal: at most
200). Between the two commits the bench gained a rounding check in its
vectors run, which catches a mutant survivor of the filter's draw, and
formal proofs of other survivors came in (record Bench, coverage and
mutants on the RTL). No RTL, constraint, flow or layout changed, and the
release run repeated every check on them. The RTL is frozen at commit
fb61c9d (four decoder lanes). The late change is kept as patches in eco/,
applied to a copy of the sources under build/.

Open items
----------

These are open on main (run scan-1, after release 1.2), with what is
known about each.

* The sign-off command refuses a [frozen] table on the tops with the late
  change, whose own layout is the base one ('tool:' rows in
  signoff/pending, tried again with signoff 1.6d); the mask comparison of
  the top GDS stands in.
* Main is not a release: no release run (``--release``) has run on it,
  and its sign-off runs were record runs, in which the sign-off command
  applies neither the lock check nor the record check; the lock check was
  run alone on every configuration.
* The four-lane flat clk insertion keeps 6.4 ps to the 300 ps limit
  (293.6 ps at u_bank3 on scan-1). The banks' trees are 17 ps deeper with
  their spare flops, and the trunk to the southern row of banks is 38 um
  longer than to the northern one.
* The filter's setup margin fell from +31.9 ps (release 1.2) to +14.7 ps
  on scan-1, and the flat sampler's to +14.7 ps at both lane counts: built
  from the same commit without the scan enable's hold pass, the filter
  started its repair on the global routes at the same +13.1 ps and ended at
  +30.1 ps, with the pass at +11.3 ps. Why that repair's last step ends so
  differently from the same start was not traced.
* The scan enable's tree runs through about 30 buffers from the top's port
  to the farthest clock gate (1.94 ns at SS), most of them from the
  placement repair; the shift mode times it with 3.9 ns to spare. The
  layout's hold pass on the tree cuts its setup inside that one session,
  since the functional period there would ask for what no mode needs; the
  shift mode's sign-off and ``make check-scan-enable`` time that setup.
  The top's own flow read +52 ps of hold on the tree where flat timing read
  +13.2 ps (eight lanes, ring flop); flat timing is the judge, and the
  difference was not traced.
* The locked limits of the 1.1 GHz grade are in signoff/ but no
  configuration includes them yet; that grade is neither laid out nor
  signed off.
* The top's clock trunks carry a non-default rule of twice the width and
  spacing, but the router lays them at the layers' own width (TAPER in
  every DEF); the rule was meant to halve their resistance.
* The flow's extraction, which the flat timing check and the ECO script
  read, gives some rerouted nets more capacitance than sign-off's does
  (4.64 against 4.02 fF on the eight-lane patch's AOI21x1 output); the
  cause was not traced.
* The ECO script times the paths through the patch and through the
  drivers of the nets it touched after routing, and splits far loads of a
  buffer or an inverter on the worst one; other fixes by spares (a nearer
  or stronger spare on the worst path) are not tried once routed. Where it
  undoes a split, the nets that the undo reroutes are left out of its
  count of nets touched (no run has undone one yet).
* The sign-off command's RTL check is not a full proof at the filter and
  the tops: in the record runs of scan-1 240 of 2,368 compare points of
  txs_filter, 228 of 18,279 of the four-lane top and 228 of 18,277 of the
  derivative's top (178 and 179 with the late change) rested on random
  cycles (its equiv check against the
  synthesized netlists proved every point). Our own equivalence runs prove
  every compare point unit by unit; a flat proof of the whole top gave no
  answer in 13 minutes.
* The partitions' hold delays rest on the arrivals of earlier tops (route-12
  of the four-lane top, route-3 of the derivative's); flat hold at FF passes
  on scan-1 (+8.9 ps with four lanes, +10.1 ps with eight, in both modes),
  which is the proof.
* The earlier mutant survivors' proofs ran at four lanes only, and the
  derivative's revision with the late change got no mutant draw of its own.
  The three faults of the registered write that change no port in any run
  are now proved to change none (make write-equivalent, runs/checks.rst),
  with registers starting at zero and scan_en low, on the RTL only.
* The reset proof of survivor 99 splits every reset into an edge run and a
  window run; that the two cover every case is argued, not checked by a
  tool.
* The decoder run drives bank 0, and bank 1 for the case of two banks.
* Most of the power at the typical corner rests on assumed SRAM figures.
* The platform has one set of RC rules, so one SPEF serves every corner.
* The derivative top's overflow after the first global route and the
  eight-lane bank's setup fall from +25.7 to +17.3 ps were not traced.
