Late change on the routed bank
==============================

The late change (each tag way keeps the quantizer select of its fill in the
spare bit, a lookup hits only on an equal select, and a way whose tag
matches with the other select is the next victim) goes into the routed bank
as an ECO, not as a new layout. Since release 1.1 it is made in metal and
via layers alone, from the spare cells of the base layout: runs eco-5 (four
lanes) and eco-l8-4 (eight lanes), on the banks of run scan-1, come first
below, then eco-4 and eco-l8-3 on the banks of spares-5. Up to release 1.1 the patch added 48 cells (50 with eight lanes);
those runs (eco-3 and eco-l8-1, then eco-2 and eco-1) follow, and their
script is kept at release 1.1's commit. ``make eco-layout`` (``-l8``)
builds the revision; the ECO bank's equivalence target (in tools/), ``make
signoff-checks-eco``, ``make eco-compare-paths`` and ``make mask-diff``
check it.

Runs eco-5 and eco-l8-4: on the banks of scan-1
-----------------------------------------------

The banks were laid out again with the scan enable's hold pass (scan
enable record), and the script ran on them unchanged but for one step
(commit 225fc80): once routed it times the worst setup path through its
own cells and through the driver of every net that it loaded or rerouted,
and a far load group of an inverter on that path can go to a spare
inverter as one of a buffer goes to a spare BUFx4f. On eco-l8-4 the first
timing read -20.9 ps, from tag_lookup_addr[5] through an INVxp33 of the
base, which two stale-compare gates of the patch loaded from 15 um away,
to miss_hold; through the patch's own cells alone it read +0.9 ps. Three
splits followed: +0.3, +0.6 and +24.3 ps. eco-5 read +17.8 ps and split
nothing.

Sign-off (``signoff run signoff/NAME.toml --record -j 3`` on the main
build of commit 225fc80, each SIGNOFF PASS, 28 checks passed, [frozen]
with base_layers among its seven items). The eight-lane configuration now
gives both modes the eight-lane lane count and port rows (scan enable
record, section The bank's lane count); eco-l8-3's hold of +12.4 ps in the
table further below was timed with the four-lane minimum input delays, so
it and its base bank's +10.9 ps rest on different budgets.

==============================  ==================  ==================
Figure                          eco-5               eco-l8-4
==============================  ==================  ==================
cells added, moved, resized,    0, 0, 0, 0          0, 0, 0, 0
removed
spares used                     48                  53
nets routed again               122                 136
setup, hold (sign-off)          +21.2 / +13.5 ps    +23.7 / +8.3 ps
base bank's setup, hold         +22.3 / +13.5 ps    +23.6 / +7.8 ps
flat setup at SS (own check)    +14.7 ps            +14.7 ps
equivalence with the patched    equivalent          equivalent
RTL (ECO bank's target)
masks that differ from the      M1, V1, M2 to M5    M1, V1, M2 to M5
base (bank and top GDS)
==============================  ==================  ==================

The flat worst path of both revisions is now the filter's own. Tag compare
paths, slack at SS (``make eco-compare-paths``, ``-l8``, each bank with its
own sign-off parasitics):

=================================  =========  =========  =========  =========
Path group                         base 4     eco-5      base 8     eco-l8-4
=================================  =========  =========  =========  =========
data SRAM way bit                  328.8 ps   239.0 ps   205.7 ps   176.5 ps
way, hit and stale registers       358.7 ps   166.2 ps   311.7 ps   133.7 ps
miss logic                         231.0 ps   113.7 ps   175.9 ps   98.5 ps
tag SRAM write data                344.7 ps   258.0 ps   331.6 ps   221.3 ps
victim and not-recently-used bits  434.1 ps   350.4 ps   482.7 ps   364.3 ps
=================================  =========  =========  =========  =========

Runs eco-4 and eco-l8-3: metal and via layers alone
---------------------------------------------------

The ECO script (``flow/txs_bank_eco/eco.tcl``) finds the compare cone, the
victim and merge logic and the tag select as before, and maps every gate of
the patch into a free spare instead of a new cell. Runs eco-4 (four lanes,
the script at c701c01) and eco-l8-3 (eight lanes, the script at 856bd26)
are on the banks of run spares-5 (spare cells record); the script at
856bd26 gives the four-lane bank the same final DEF as eco-4 (sha256
a07a958b3f1f288b...), since its last step finds nothing to do there:

* Each gate takes the free spare of its own cell nearest the placed pins of
  its input nets, or one of the same function where none of its cell is
  left (a copy of a compare cone gate that the repair resized). The spares'
  inputs leave their tie nets.
* With the whole patch connected, a gate moves to a free spare of its cell
  that lies nearer the centre of all its pins, three rounds at most (11, 4
  and 1 gates moved in eco-4, 8, 3 and 0 in eco-l8-2 and eco-l8-3).
* A weak gate (drive x1 or less) with a load more than 15 um away takes a
  free spare of its function with a stronger drive, if one stands within
  5 um of its own distance from its pins' centre; failing that, the free
  spare of its own cell that brings its farthest load 5 um nearer or more;
  and if a load is still far and it has two or more, a free BUFx4f within
  5 um of it drives the loads.
* Each plane's new register is the spare flop of the compare region under
  the clock gate of that plane's data_way, nearest to data_way. Its D pin
  leaves its tie, and its place in the chain stays, so its output is
  already the next flop's scan data.
* The touched nets lose their wires and are routed again incrementally;
  every cell and the fill stay where the base has them.
* Once routed, the worst setup path through any cell of the patch is timed
  at SS on the flow's own extraction, which is the one that the flat
  timing check reads. While it keeps less than 10 ps, a buffer on it whose
  loads stand in two groups at least 5 um apart gives the group farther
  from it to the free spare BUFx4f nearest that group, if that spare
  stands at least 5 um nearer the group than the buffer; the spare takes
  the buffer's input net. The changed nets are routed again and timed, and
  a split that does not raise the slack is undone; three rounds at most.
  The 10 ps cover what the top's clock adds in flat timing.

Three attempts led there, each judged by sign-off's setup at SS:

=========================================  ==============  ==============
Attempt                                    four lanes      eight lanes
=========================================  ==============  ==============
1, nearest spare of the function, on       +24.5 ps        +20.6 ps
spares-1 (4ff4b9b)
2, own cell first, and a spare BUFx4f      +31.8 ps        +5.6 ps
for weak gates with a far load, on         (spares-3)      (spares-3),
spares-3 and spares-4 (e19a6ce)                            -5.8 ps
                                                           (spares-4)
3, a stronger spare of the function        +27.4 ps        +25.4 ps
first, a buffer only for two or more       (spares-4),     (spares-4),
loads (1d8e41a)                            +31.7 ps        +9.1 ps
                                           (spares-5)      (spares-5),
                                                           flat -3.9 ps
4, the complement of victim_next from an   +31.7 ps        -49.5 ps
inverter on the new victim_next instead
of an AOI21 (not kept)
5, then a spare of the gate's own cell     +31.8 ps        +15.7 ps,
that brings its loads nearer (c701c01,                     flat -3.6 ps
eco-4 and eco-l8-2)
6, then the worst path through the patch   +31.8 ps        +17.2 ps,
timed once routed, and the far group of    (no split,      flat +19.6 ps
a buffer's loads on a spare BUFx4f         the same DEF)
(856bd26, eco-4 again and eco-l8-3, the
runs of record)
=========================================  ==============  ==============

The first attempt mapped by function alone, so the two victim_next AO21x2
of four lanes took AO21x1 spares. On spares-3 without buffers the
eight-lane revision missed by 5.3 ps into the chroma tag's write data: at
eight lanes synthesis drives the merge and NRU gates from an inverted
victim_next, and those loads move to the patch's AOI21x1, a compare region
spare 20 to 30 um north-west of them::

  -0.005341 ns, u_chroma.data_lookup_addr[0]$_SDFF_PP0_/QN to u_chroma_tag.u_macro/wd_in[34]
      0.0829  0.7509 ^ spare_cmp_aoi21x1_25/Y (AOI21x1_ASAP7_75t_R)   slew 141 ps, 3 loads, 8.5 fF

A BUFx4f beside it mended that (+5.6 ps). On spares-4 the luma spare bit's
AO21x1 drove the luma tag's write pin 20 um away in 68 ps, with or without
a buffer, and the path from the data stage's lookup address missed by
5.8 ps; an AO21x2 spare of the compare region in its place gave +25.4 ps.
On spares-5, whose banks equal spares-3's, the eight-lane revision signed
off at +9.1 ps but our flat timing check read -3.9 ps on the same path. An
inverter for the complement left a weak INVx1 with no free buffer beside
it (-49.5 ps), and was not kept. Moving the AOI21x1 to the cluster spare
beside the merge gates, whose late input comes from there, gave +15.7 ps
in the bank and -3.6 ps flat, which stood in signoff/pending.

The flat check read this path 19 ps worse than the bank's sign-off did.
Stage by stage the difference lies in the wires, most of it on the nets
that the patch rerouted: the flow's extraction, which the flat check uses,
put 4.64 fF on the AOI21x1's output net where sign-off's extraction put
4.02 fF, and the AOI21x1's stage took 70.0 ps flat against 64.7 ps in
sign-off. The path is not a tag compare path: it starts at the data
stage's lookup address (``u_chroma.data_lookup_addr[0]``), runs through
the compare cone to the AOI21x1, then through the merged tag word's AND2x2
and its buffer ``rebuffer957`` (BUFx3, 23 loads, 15.5 fF, 75.9 ps) to an
AO32x1 that drives ``wd_in[34]``. The buffer's loads stand in two groups,
ten west of the chroma tag macro and twelve east of it beside the buffer,
10.3 um apart. The script's compare path report had not seen the path,
since it groups only paths from the tag SRAMs, and the choice of spares
above is by distance alone.

Attempt 6 times the patch once routed. On the eight-lane bank the worst
path through the patch read -3.8 ps on the flow's extraction (flat check:
-3.6 ps), so the ten west loads and the patch's one load beside them went
to the compare region's free BUFx4f ``spare_cmp_bufx4f_29``, 2.3 um from
their centre, driven from the AND2x2's output like ``rebuffer957``. The
script then read +19.4 ps (worst end ``wd_in[21]``), the flat check
+19.6 ps. On the four-lane bank the worst path through the patch read
+18.5 ps, so nothing was split. In the release run's sign-off the
eight-lane ECO bank reads +17.2 ps of setup on the base bank's worst path
(fill_data[63] into the decoder's operand register, +17.3 ps in the base
bank), so the patch no longer sets the bank's worst path.

Spares used, by cell (the script's log)::

  cell        four lanes   eight lanes
  AND2x2      8            8
  AO21x1      4            5
  AO21x2      4            4
  XOR2x1      4            4
  XNOR2x1     4            4
  AND5x1      4            4
  AND4x1      1            3
  AND3x1      3            3
  AO32x1      2            1
  AO33x2      2            2
  OA21x2      2            2
  AOI21x1     2            2
  NOR2x1      2            2
  INVx1       3            3
  BUFx4f      1            2
  SDFHx1      2            2
  total       48           51

At four lanes 47 of them stand in the compare region and 1 in cluster c06,
at eight lanes 48 and 3 (cluster c06). Of the compare region's 111 spare
gates and 6 spare flops, 66 gates (65 at eight lanes) and 4 flops stay
free.

Sign-off, with [frozen] holding base_layers, placement and the clock tree
against the base bank: eco-4 and eco-l8-2 from ``signoff run
signoff/txs_bank_eco.toml --record -j 3`` and the same for
txs_bank_l8_eco, eco-l8-3 from the release run of release 1.2, each
SIGNOFF PASS:

==============================  ==================  ==================  ==================
Figure                          eco-4               eco-l8-2            eco-l8-3
==============================  ==================  ==================  ==================
cells added, moved, resized,    0, 0, 0, 0          0, 0, 0, 0          0, 0, 0, 0
removed
nets routed again               210                 260                 261
setup, hold (sign-off)          +31.8 / +14.0 ps    +15.7 / +12.4 ps    +17.2 / +12.4 ps
base bank's setup, hold         +31.8 / +14.0 ps    +17.3 / +10.9 ps    +17.3 / +10.9 ps
flat setup at SS (own check)    +18.5 ps            -3.6 ps             +19.6 ps
equivalence with the patched    equivalent          equivalent          equivalent
RTL (ECO bank's target)
masks that differ from the      M1, V1, M2 to M5    M1, V1, M2 to M5    M1, V1, M2 to M5
base (bank and top GDS)
==============================  ==================  ==================  ==================

The router draws the new connections on M1 to M5 and the via layers
between them, and moves some neighbouring wires; ``make mask-diff``
compares the two revisions' GDS cell by cell and finds every mask below M1
the same (well, fin, gate, active, select, local interconnect, V0, the Vt
layers and the cell boundaries) in the bank's GDS and in the top's::

  l4 bank: masks that differ: M1 V1 M2 V2 M3 V3 M4 V4 M5
  PASS  every mask below M1 is the same

M1 differs through the V1 via cells that carry its landing pads. ``make
mask-diff-bad`` moves one AND2x2 of the base bank by a site, and the check
names the base layers that differ.

Tag compare paths, slack at SS (``make eco-compare-paths``, each bank with
its own sign-off parasitics):

=================================  =========  =========  =========  =========  =========
Path group                         base 4     eco-4      base 8     eco-l8-2   eco-l8-3
=================================  =========  =========  =========  =========  =========
data SRAM way bit                  324.6 ps   257.8 ps   205.9 ps   176.5 ps   176.5 ps
way, hit and stale registers       356.5 ps   195.9 ps   325.1 ps   144.4 ps   146.2 ps
miss logic                         230.3 ps   141.3 ps   189.9 ps   119.0 ps   120.8 ps
tag SRAM write data                339.3 ps   263.0 ps   314.6 ps   211.2 ps   215.9 ps
victim and not-recently-used bits  431.8 ps   349.1 ps   482.1 ps   372.4 ps   372.2 ps
=================================  =========  =========  =========  =========  =========

The cell-adding revision of release 1.1 kept 180.6 ps on the worst compare
path (miss logic, eco-3); from the spares the miss logic keeps 141.3 ps,
since they stand where the floorplan put them and not beside the gates
they feed. The bank's worst paths lie elsewhere. At eight lanes the
revision's worst path is the merged tag word above, which starts at the
data stage's lookup address and is not a compare path as the report groups
them.

Run eco-3 on bank route-15
--------------------------

The base bank changed only in its repair margins and scan timing (the scan
timing record). The ECO stage ran unchanged on it: 48 cells added, none
moved or resized, 113 nets routed again. The tag compare paths keep
180.6 ps of setup at SS at worst (miss logic; 256.0 ps on the base bank),
``make eco-compare-paths``.

Sign-off (make signoff --record started at cb47e6d)::

  PASS  slack        setup +20.7 ps, hold +13.4 ps
  SIGNOFF PASS txs_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txs_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================  ================  ================
Figure                  Base (route-15)   ECO (eco-3)
======================  ================  ================
setup slack, SS         +21.1 ps          +20.7 ps
hold slack, FF          +13.4 ps          +13.4 ps
cell area               1,712.1 um2       1,717.9 um2
wire length             105,766 um        106,364 um
power (sign-off)        28.299 mW         28.305 mW
static IR drop          0.40%             0.40%
clock skew              11.0 ps           11.0 ps
changed cells (goal)    -                 48 of at most 200
======================  ================  ================

The own checks of the revision (``make signoff-checks-eco``) passed in the
same run, with the top's final netlist over the ECO bank proved equal to
the patched RTL at every compare point.


Eight-lane bank, run eco-l8-1
-----------------------------

The same eco/rtl.patch applies to the eight-lane RTL unchanged. The ECO
script as released (41f5bd1) ran on the eight-lane bank of the build, laid
out by the committed flow of 41f5bd1, and added 50 cells, but the
equivalence run found its final netlist different from the patched
eight-lane RTL, first at the chroma tag's write data
(u_chroma_tag.u_macro.wd_in[1], 1,478 compare points apart). The base bank
proves equal to its own RTL, so the fault lay in the netlist edit.

**Cause.** Synthesis builds the chroma plane's victim_next another way at
eight lanes. The merge selects each bit of the tag word with two terms,
victim_next and !victim_next, each ANDed with the sweep's complement. At
four lanes both planes take victim_next straight from an AO332, and every
gate that uses it (the victim register, the merge's victim_next term and
an inverter for the other term, the NRU update) hangs on that one net. In
the eight-lane synthesized netlist the chroma gate (an AO21) makes
!victim_next, and an inverter turns it into victim_next for the victim
register and the merge's victim_next term. The merge's other term and the
NRU update read !victim_next ahead of the inverter. The script took
victim_next from the victim register's D gate and moved the loads of that
net only, so after a stale compare the chroma word was merged with the two
terms disagreeing and the NRU bit was written for the old victim. The luma
plane has the four-lane shape at both lane counts.

The inverter comes from synthesis, so every layout of this netlist has it.
In the build's layout the repair had put an INVx2 (rebuffer981) in place
of it and left two loads on !victim_next. In a second layout (below) it kept the
INVx1 for the register and added a second inverter on !victim_next for the
merge's victim_next term, which gave four loads there.

**Fix.** From the net at the victim register's D gate the script now walks
up through buffers and inverters to the gate that makes victim_next. On
each net of that chain, every load but the next chain cell moves to the new
victim_next of the net's polarity, that is the AO21x2 or the AOI21x1 that
the patch adds anyway. The chain keeps carrying the old value into those
two gates, so no cell is added for it. The ECO log gives the chain::

  ECO chroma: victim_next also on _02935_ (polarity -1), 2 loads moved

On the four-lane bank the D gate's net comes from the AO332 itself, the
walk stops at once and the edit is the released one. We reran ``make
eco-layout`` for four lanes and the final DEF is byte-identical to eco-3
(``cmp``, sha256 a1cf1565d1bd6eea), so eco-3 stands.

The script also stops now where a gate of the compare cone reads nothing
but valid bits and has a load outside the cone. The edit gates the valid
bits at the cone's inputs, and such a load (victim logic or merge reading a
shared valid buffer) would get the gated bit where the patch keeps the raw
one. Neither lane count has such a gate. tests/cases/eco_shared_valid
builds one from the base database, and ``make eco-layout-bad`` (or
``eco-layout-bad-l8``) shows the script stopping on it::

  luma: bad_shared_valid0 in the compare cone passes a raw valid bit to _14948_ outside it

Equivalence of the final netlist with the patched RTL of its lane count
(the ECO bank's equivalence target, tools/eco_l8_equivalence.txt has the
eight-lane lines):

=========================================  ======================  ================
Base bank                                  Released script         Mended script
=========================================  ======================  ================
four lanes, route-15                       proved, 731 of 731      proved, 731 of 731
eight lanes, build's layout (41f5bd1)      different, wd_in[1]     proved, 731 of 731
eight lanes, second layout                 different, wd_in[0]     proved, 731 of 731
=========================================  ======================  ================

The second layout is the same synthesized netlist laid out by the same
flow with a placement density of 0.64 instead of 0.62, in a build folder of
its own, with base parasitics from sign-off on a copy of the bank's
sign-off configuration that points at it. It was made only for this test
and is not committed. The bad input of the eight-lane equivalence target
(the base bank against the patched RTL) is still found different, as it
must be.

Cells of the patch at eight lanes, 50 in all, none moved or resized:

==============================  ======  ========
Cells                           Luma    Chroma
==============================  ======  ========
select match and mismatch       4       4
gated valid bits                4       4
copied compare cone             6       6
data stage and data_stale       4       4
victim_next                     3       3
tag write data                  3       3
data_qsel inverter, shared      1
tag select buffer, shared       1
==============================  ======  ========

The luma compare cone has 6 gates at eight lanes against 4 at four. The
detailed router converged from 75 violations to none in 6 iterations; no
antenna violation was found; the largest legalizing move was 2.7 um.

Sign-off of the logic, timing and layout groups on eco-l8-1 (``signoff run
signoff/txs_bank_l8_eco.toml --only logic,timing,layout -j 4``, 3 min), and
the same groups of signoff/txs_bank_l8.toml on the base bank for the left
column (4 min)::

  PASS  frozen       7 of 7 items passed, 30 s
        note: clock_tree: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed, 58 s
  PASS  rtl          6 of 6 items passed, 86 s
  PASS  slack        36 of 36 items passed, 86 s
  SIGNOFF PARTIAL txs_bank_l8_eco (not signed off): 20 passed; not applicable: antenna;
    not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels,
    goals, faults, record

======================  ================  ================
Figure                  Base              ECO (eco-l8-1)
======================  ================  ================
setup slack, SS         +25.7 ps          +26.0 ps
hold slack, FF          +12.1 ps          +12.1 ps
cell area               1,987.8 um2       1,993.8 um2
utilization             49.77%            49.82%
wire length             111,238 um        112,096 um
power (sign-off)        29.456 mW         29.480 mW
static IR drop          0.40%             0.40%
clock skew              12.9 ps           15.5 ps
registers               1,575             1,577
cells added             -                 50
cells moved, resized    -                 0, 0
======================  ================  ================

The goals group was not among the groups run, so the goal
``eco_cells_changed`` was not judged. Its three figures come from the same
run and add up to 50 against at most 200. The clock skew rises by 2.6 ps
and stays within the 30 ps of a level. The two data_stale registers are
the only new sinks of the tree, and we have not traced the rise further.
The last edit of the script after this run changed a comment only, and
the ECO stage run again with it gave the same final DEF.

Tag compare paths at SS with each layout's sign-off parasitics (``make
eco-compare-paths-l8``):

==================================  ==========  ==========  ==========
Ends                                Base        ECO         Change
==================================  ==========  ==========  ==========
data SRAM way bit (addr_in[0])      223.1 ps    212.5 ps    -10.6 ps
way, hit and stale registers        326.9 ps    193.0 ps    -133.9 ps
miss logic                          206.8 ps    161.4 ps    -45.4 ps
tag SRAM write data                 371.5 ps    282.0 ps    -89.5 ps
victim and not-recently-used bits   452.2 ps    401.3 ps    -50.9 ps
==================================  ==========  ==========  ==========

At FF the same ends keep 451.3 ps or more.

Not run on eco-l8-1: the drc and lvs groups, the bench, coverage, mutant
and gate-level groups, the own checks of the revision (``make
signoff-checks-eco-l8``, with the scan shift check of the new registers),
the eight-lane top with the late change and so a full SIGNOFF PASS. The
second layout got the ECO and the equivalence proof only. The eight-lane
layout may still change, and the script, its ECO and these figures then
have to be run again on the new one.

The patch
---------

The compare of each plane ANDs the valid bit of a way with the equality of
its tag bits. We gate each valid bit with the select match
(``spare == tag_qsel``) before it enters that cone. The select compare runs
beside the tag compare, so no gate is added in series on the 30-bit compare,
and the cone's hit and way nets become the new hit and way.

For ``stale`` and ``stale_way`` we need the same compare with the other
select. The cells on the paths from the two valid bits to the hit and way
nets (4 in luma, 6 in chroma) are copied, and the copies take the valid bits
gated with the select mismatch. Their other inputs are the tag compare's own
nets, so the copy of the hit node is ``stale`` and the copy of the way node
is ``stale_way``. This is exact for any structure of the cone, since it only
substitutes the valid bits.

The rest follows the RTL:

==========================  ===================================================
Signal                      Cells
==========================  ===================================================
data_way input              ``way | (stale_way & !hit)`` ahead of the base reset gate
data_stale register         SDFHx1, D = ``rst_n & !hit & stale``, on the clock
                            leaf net of its plane's data_way
victim_next                 ``data_stale ? data_way : victim_next``, in both
                            polarities, driving every old load, also those
                            ahead of a buffer or inverter on the way to the
                            victim register
tag write data, spare bits  the old bit ORed with ``data_qsel`` under the select of
                            the way that is written
tag write data, valid bits  way 1 takes the new victim_next instead of valid0; way 0
                            gets ``!sweep & (!victim_next | valid0)``
==========================  ===================================================

The last row is needed because synthesis simplified the base word: the old
victim was always a valid way 0, so it wrote valid bit 0 as ``!sweep`` and
valid bit 1 from the two read valid bits. With the stale way as victim that
no longer holds.

Every net is found from the registers, SRAM pins and ports that the RTL
names (``u_luma_tag.u_macro/rd_out``, ``u_luma.data_way``, ``tag_qsel`` and
so on), never by a generated net name, and the script stops with a message
where the base netlist is not shaped as the patch expects.

Cells of the patch (cell count from the ECO log, the rest from sign-off's
frozen check):

==============================  ======  ========
Cells                           Luma    Chroma
==============================  ======  ========
select match and mismatch       4       4
gated valid bits                4       4
copied compare cone             4       6
data stage and data_stale       4       4
victim_next                     3       3
tag write data                  3       3
data_qsel inverter, shared      1
tag select buffer, shared       1
added in all                    48
==============================  ======  ========

No cell was moved, resized or removed.

Layout
------

``flow/txs_bank_eco/eco.tcl`` runs in the stock flow's environment on the
base ``6_final.odb`` with sign-off's parasitics of the base layout at SS and
FF (``signoff run signoff/txs_bank.toml --only parasitics``). It removes the
fillers, starts an incremental global route, makes the edits, and places
each new cell at the middle of what it connects to. Cells go into the
compare region between the tag SRAMs' keep-outs (x 52.98 to 60.98 um, y
71.86 to 92.42 um). The copies of the compare cone load the cone's inner
nets, so they go beside the gates they copy, east of the chroma tag for the
chroma plane. The detailed placer then legalizes the new cells with every
other cell LOCKED (set back to PLACED after it), and with the density region
lifted, since the placer would otherwise empty it. The largest move was
1.5 um.

The tag select reaches eight new compare gates in the region, far from its
register. In the first patch on bank route-13 they hung on the register's
own net, and sign-off's electrical check found 11 pins over the 320 ps slew
limit at SS (356 ps at eco_chroma_match1/B). One BUFx4f in the region now
drives them, and the check passes.

The wires of the 113 nets that the edits touched are destroyed, the
incremental global route ends, and the detailed router converged from 76
violations to none in 5 iterations, in under a second. No antenna violation
was found. Fillers go back in, and the stock flow's last stage (fill, final
report with SPEF and netlist, GDS) and the views, one corner a session, run
on the result as on the base. The top's GDS takes the new bank cell with
``flow/txs_bank_eco/replace_cell.py`` (KLayout), which leaves the top's own
wiring and the filter exactly as in the top's GDS.

eco-2 has no overflow figure in the run table. Its global route is the
incremental one around the touched nets, which keeps no congestion markers
of its own and prints no count of gcell edges over capacity
(``tools/global_route_overflow.txt``). The base layout under it, bank
route-13, ends its global route stage with 50 edges over, all with free
tracks. The 4 of eco-1 was written when that run ended. Its log is gone, so
what it counted is not known.

The new data_stale registers follow their plane's data_way in its scan
chain. In luma the chain reached the next scan input through buffers that
the flow had added, so the script follows buffers and inverters to the next
SI pin or scan_out port and puts the new register in front of it. The scan
shift check (``make signoff-checks-eco``) passes with all 1,580 flops on the
four chains of 395:

::

  1580 scan flops, 1580 on 4 chains
  chain  3  clk        395 flops  inverted  0 of 256 bits wrong
  SCAN PASS: 4 chains of txs_bank

Tag compare paths
-----------------

Worst setup slack from the tag SRAM outputs, at SS with the constraints of
the bank, propagated clocks and each layout's own sign-off parasitics
(``make eco-compare-paths``, eco-2 on bank route-13):

==================================  ==========  ==========  ==========
Ends                                Base        ECO         Change
==================================  ==========  ==========  ==========
data SRAM way bit (addr_in[0])      326.2 ps    277.9 ps    -48.3 ps
way, hit and stale registers        364.0 ps    224.3 ps    -139.7 ps
miss logic                          246.7 ps    180.1 ps    -66.6 ps
tag SRAM write data                 412.9 ps    342.9 ps    -70.0 ps
victim and not-recently-used bits   432.6 ps    377.1 ps    -55.5 ps
==================================  ==========  ==========  ==========

At FF the same ends keep 475.6 ps or more. On eco-1 (bank route-9) the way
bit went from 358.7 to 285.1 ps.

The other address bits take no path from the tag SRAMs. Every worst path
starts at the chroma tag SRAM. In chroma the valid bits enter the compare cone at its
first level, beside the tag bits' XORs, so the select compare and its AND
are one level deeper than the tag bits. The inner nets also carry the
copies, and the data_way input has one gate more (the way and stale_way
select). The paths stay met by 180 ps or more, and the bank's worst setup
and hold are elsewhere (scan input and decoder paths). In a trial before
commit 87cfeb9 that kept the copied cone in the compare region too, the way
bit had about 10 ps less (on the flow's own extraction).

Sign-off
--------

``make signoff SIGNOFF_ARGS="-j 5 --record"`` on a clean clone of commit
5cefc82 ran ``signoff run signoff/txs_bank_eco.toml`` on eco-2 beside the
base levels, in 11 min 28 s:

::

  PASS  frozen       7 of 7 items passed, 51 s
        note: clock_tree: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  rtl          6 of 6 items passed, 316 s
  PASS  electrical   13 of 13 items passed, 382 s
  PASS  slack        36 of 36 items passed, 382 s
  PASS  bench        13 of 13 items passed, 483 s
  PASS  gatesim      20 of 20 items passed, 587 s
  PASS  drc          3 of 3 items passed, 671 s
  PASS  mutants      2 of 2 items passed, 688 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS txs_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt,
    levels, faults, record

The lock check had no locked files beside the clone to compare against, and
the record was written, not compared.

======================  ================  ================
Figure                  Base (route-13)   ECO (eco-2)
======================  ================  ================
setup slack, SS         +13.0 ps          +12.9 ps
hold slack, FF          +4.9 ps           +5.0 ps
cell area               1,644.9 um2       1,650.7 um2
utilization             49.33%            49.39%
wire length             103,968 um        104,588 um
power (sign-off)        28.287 mW         28.293 mW
static IR drop          0.40%             0.40%
clock skew              11.1 ps           11.0 ps
registers               1,578             1,580
======================  ================  ================

The goal ``eco_cells_changed`` (cells added, moved and resized) reads 48
against at most 200. The frozen check keeps the ports, pins, pin order,
outline, clock tree and placement of the base routed DEF, and excepts the
two data_stale registers as new sinks of the tree. The bench, gate-level
simulation, coverage and mutant draw run on the patched sources under
build/, the bench with the table select run among the others.

The top of this revision (signoff/txs_top_eco.toml: the top's own layout,
its GDS merged with the ECO bank, the ECO bank's views in all four
positions) passed in the same make signoff (runs/route_txs_top.rst), its
levels check reading this run. Every own check passed on the revision as
well (``make signoff-checks-eco``: flat setup +23.1 ps and hold +3.6 ps,
scan shift on all 28 chains, clock tree, utilization 49.4%, Vt share).

The equivalence flow proves the ECO bank's final netlist equal to the
patched RTL, with scan held off and scan_out taken off both sides (run at
commit 4b2ecd9 on eco-2): every compare point is proved, exit 0. The same
job on the base bank's netlist finds them different and ends with exit 1,
as it must (the bad-input target beside it in tools/).

Sign-off of eco-1 (bank route-9)
--------------------------------

``signoff run signoff/txs_bank_eco.toml -j 4 --record --out
build/signoff/txs_bank_eco`` on eco-1 took 10 min 21 s:

::

  PASS  frozen       7 of 7 items passed, 50 s
        note: clock_tree: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed, 80 s
  PASS  rtl          6 of 6 items passed, 89 s
  PASS  slack        36 of 36 items passed, 104 s
  PASS  routing      5 of 5 items passed, 271 s
  PASS  drc          3 of 3 items passed, 616 s
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  bench        10 of 12 items passed, 380 s
  ERROR coverage     1 of 2 items passed, 393 s
  ERROR mutants      0 of 1 items passed, 546 s
  FAIL  gatesim      14 of 18 items passed, 564 s
  SIGNOFF FAIL txs_bank_eco (not signed off): 25 passed; failed: bench, coverage,
  mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

======================  ================  ================
Figure                  Base (route-9)    ECO (eco-1)
======================  ================  ================
setup slack, SS         +8.8 ps           +9.8 ps
hold slack, FF          +5.6 ps           +9.8 ps
cell area               1,843.9 um2       1,849.6 um2
utilization             51.27%            51.33%
wire length             109,851 um        110,635 um
static IR drop          0.40%             0.40%
clock skew              15.3 ps           17.1 ps
registers               1,578             1,580
======================  ================  ================

The ECO's hold slack is read with the bank's constraints after the merge of
the main line, whose minimum input delays come from the senders, and the
base's with the earlier ones, so the two hold figures do not compare.
Before that merge the same ECO layout read +5.6 ps of hold, as the base
(sign-off at commit 1228dac). The
goal ``eco_cells_changed`` (cells added, moved and resized) reads 47 against
at most 200. The frozen check keeps the ports, pins, pin order, outline,
clock tree and placement of the base routed DEF, and excepts the two
data_stale registers as new sinks of the tree. The 16 figures went into
runs/signoff.csv.

The equivalence flow proves the ECO bank's final netlist equal to the
patched RTL, with scan held off and scan_out taken off both sides: every
compare point is proved, exit 0. The same job on the base bank's netlist
finds them different and ends with exit 1, as it must (the bad-input target
beside it in tools/).

Run times
---------

On four threads, from an empty folder: sign-off's base parasitics 78 s, the
ECO script 5 s, the last stage 10 s, the three views 15 s, the top's GDS
10 s, about 2 min in all. The equivalence proof takes 6 s, the scan shift
check under a minute with its cell models, sign-off 10 to 12 min.

What failed on the way
----------------------

- The density region of the floorplan is not in the final database, so the
  compare region is taken from the keep-out blockages of the two tag SRAMs.
- The ECO scripts first sat in ``flow/txs_bank``, which the base layout's
  placement stamp reads in full, so they would have rerun the base layout.
  They are in ``flow/txs_bank_eco``.
- The first stitch took the SI pin on data_way's own output net. In luma a
  buffer stands between them, so the chain branched and the scan check
  found 121 flops on no chain. The script now follows buffers and inverters.
- With every new cell in the compare region, the copies of the chroma
  compare cone sat 12 um from the gates they copy and the way bit lost
  another 10 ps. They now go beside those gates.
- The top's GDS was first merged anew from the top's DEF, which takes the
  filter's current GDS; while this ran, the main line's filter was being
  routed again, and the merge picked up a GDS newer than the top's. The top's
  GDS now keeps everything but the bank cell.

Table select case qsel_ways
---------------------------

The ways case put P under table 0 in way 0 and Q under table 1 in way 1,
swapped their tables and had a third block Z evict Q. Without the victim
rule each swapped block takes the way that the bit names instead of its own
stale way, but the two blocks then only trade ways, and every later sample
hits or misses as before, so the case passed on the design without the rule.

The case now ends with Q back under table 1, after Q's last allocation
left the bit naming P's way. With the rule Q replaces its own stale way and
P still hits. Without it Q evicts P and keeps its stale copy, so P misses
and its result differs. The change is in eco/tb.patch; the bench of the
base revision is unchanged.

``make eco-qsel-bad`` (11 min 17 s, two bench builds) now expects qsel_ways
to fail on the design without the victim rule, and passed:

==========  =================  =======================
Case        Base RTL           Without the victim rule
==========  =================  =======================
other       fails              fails
r25         fails              fails
same        passes (expected)  passes (expected)
ways        fails              fails (was: passes)
alternate   fails              fails
==========  =================  =======================

Without the rule the ways case fails in the new samples::

   BENCH FAIL: qsel_ways: cycle 4857 (ring cycle 485): result 85ff1fff for request 8528000ed0000d42 (accepted at edge 4831), expected one of gen4=8500dbff

The trace shows a luma and a chroma fill request for that sample of P,
which should have hit. The same bench built with the earlier eco/tb.patch
still passes qsel_ways on that design, so the new samples are what catch
it. On the patched RTL ``make eco-sim`` passed all ten runs (3.69 s of
runs), and qsel_ways alone passed (140 requests, 56 fills, 112 hits at 11
cycles, 5056 cycles). Sign-off's bench was not run again on this revision.

Open
----

- The eight-lane ECO bank (eco-l8-1) has passed sign-off's logic, timing
  and layout groups only. The bench, gate-level, coverage and mutant
  groups, drc and lvs, the own checks of the revision and the eight-lane
  top with the late change have not run on it, and the eight-lane layout
  is still being closed.

- The first eco-1 run failed in the bench groups because the reference
  model did not know the late change yet; eco/model.patch and eco/tb.patch
  closed that, and on eco-2 the bench, coverage, the mutant draw and the
  gate-level runs of the synthesized and the final netlist pass with the
  patched reference.
- The partition draw on this revision leaves the same four survivors as on
  the base bank (91, 93, 99 and 107, in control logic outside the change).
  The bench record (section Proofs on the revision with the late change)
  gives their proofs on the patched RTL.
