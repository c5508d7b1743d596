Handoff views
=============

The sampler goes to the texture unit as GDS, abstracts, Liberty at three
corners, final netlists, parasitics, plain SDC of both modes and pin orders,
for every level and for both revisions. ``make handoff-base`` builds the
base revision from the routed layouts and the partitions' views, ``make
handoff-eco`` the ECO revision from the ECO bank (after ``make eco-layout``),
and ``make handoff`` both. The rules are in ``tools/handoff.mk``, the scripts
in ``flow/`` (``handoff_views.tcl``, ``handoff_sdc.tcl``,
``handoff_clock.tcl``, ``pin_order.py``). The ECO's input paths are the make
variables ``ECO_BANK_RESULTS``, ``ECO_BANK_VIEWS`` and ``ECO_TOP_GDS``. The
integration notes say what the files are and how to use them.

Every step reruns when the content of its inputs changes, as the layout
stages do. The copies follow a stamp of the level's routed files, the SDC,
the top's views and the clock report each follow a stamp of their own
inputs and script, and the pin order follows the DEF and the handed-off
abstract.

Run handoff-1
-------------

``make handoff-base`` at commit 8c9d400 on bank route-9, filter route-5 and
top route-8 took 58 s (wall clock) from an empty ``build/handoff``. The
layout stages it depends on were up to date and did not run. A second call
took 2 s and rebuilt nothing. In a copy of the build, a change to
``flow/handoff_clock.tcl`` reran only the clock report, in 9 s.

It built these 31 files in ``build/handoff/base``, and ``SHA256SUMS``
beside them:

==========================  ==========  ==========================================
File                        Bytes       Source
==========================  ==========  ==========================================
gds/txs_bank.gds            22,165,930  copy of the routed layout
gds/txs_filter.gds          9,081,170   copy of the routed layout
gds/txs_top.gds             89,903,640  copy of the routed layout, partitions merged
lef/txs_bank.lef            71,684      partition's view
lef/txs_filter.lef          94,410      partition's view
lef/txs_top.lef             56,365      written (slow corner's session)
lib/txs_bank_slow.lib       1,151,825   partition's view
lib/txs_bank_typical.lib    1,132,629   partition's view
lib/txs_bank_fast.lib       1,143,511   partition's view
lib/txs_filter_slow.lib     1,706,609   partition's view
lib/txs_filter_typical.lib  1,637,681   partition's view
lib/txs_filter_fast.lib     1,583,355   partition's view
lib/txs_top_slow.lib        956,655     written, one session a corner
lib/txs_top_typical.lib     960,150     written, one session a corner
lib/txs_top_fast.lib        957,070     written, one session a corner
netlist/txs_bank.v          1,632,072   copy of the final netlist
netlist/txs_filter.v        870,510     copy of the final netlist
netlist/txs_top.v           3,403,372   copy of the final netlist
spef/txs_bank.spef          17,760,655  copy of the final extraction
spef/txs_filter.spef        6,038,745   copy of the final extraction
spef/txs_top.spef           43,657,562  copy of the final extraction
sdc/txs_bank_func.sdc       196,024     written by the timer
sdc/txs_bank_shift.sdc      196,025     written by the timer
sdc/txs_filter_func.sdc     296,740     written by the timer
sdc/txs_filter_shift.sdc    296,741     written by the timer
sdc/txs_top_func.sdc        2,602,233   written by the timer
sdc/txs_top_shift.sdc       2,602,565   written by the timer
pins/txs_bank.csv           20,939      pin order
pins/txs_filter.csv         28,266      pin order
pins/txs_top.csv            16,753      pin order
reports/clock_arrival.rpt   744         flat clock arrival, slow corner
==========================  ==========  ==========================================

The top's SDC is large because the timer writes the reset and crossing
exceptions out pin by pin.

What the target checks
----------------------

Each written SDC is searched for a ``source`` line, and none of the six has
one. Each is then read into a fresh session with the routed layout and its
parasitics at the slow and fast corners. The read must give no warning or
error and the same worst slack and total negative slack, setup and hold, as
the session that wrote it from the project's constraints. All six did:

==========  =====  =============  ============  =========
Level       Mode   Worst setup    Worst hold    TNS
==========  =====  =============  ============  =========
txs_bank    func   +10.396 ps     +6.038 ps     0 and 0
txs_bank    shift  +9,010.396 ps  +6.038 ps     0 and 0
txs_filter  func   +3.101 ps      +6.541 ps     0 and 0
txs_filter  shift  +9,003.102 ps  +6.541 ps     0 and 0
txs_top     func   +27.929 ps     +16.183 ps    0 and 0
txs_top     shift  +635.722 ps    +16.183 ps    0 and 0
==========  =====  =============  ============  =========

These are the router's timer on one level with two corners loaded, not
sign-off's figures (runs/signoff.csv), whose setup slack is +8.8, +5.1 and
+45.1 ps on the same layouts.

The pin order of every level was written from the DEF, and its signal pins
are exactly those of the abstract, on the same layers:

==========  ===========  ====  =====  ====  =====
Level       Signal pins  West  North  East  South
==========  ===========  ====  =====  ====  =====
txs_bank    416          0     0      416   0
txs_filter  608          384   181    34    9
txs_top     352          240   20     34    58
==========  ===========  ====  =====  ====  =====

The SDC that the top's views are written from must keep no
``set_driving_cell`` line, and every session must end without error.

Checked once by hand
--------------------

* ``flow/handoff_views.tcl`` on the base bank with its own constraints gave
  the three Liberty views and the abstract byte for byte as the partition's
  view step had written them, so the top's views are written as the
  partitions' are.
* The three GDS files are identical to the routed layouts. The top's holds
  the bank cell placed four times and the filter once, and each of the
  nine Liberty files reads into a session without error.
* Extraction on the routed filter with model 0 of the platform's rules gave
  the flow's SPEF up to the order of a few nodes; models 1 and 2 were
  refused (``RCX-0575``). There is one RC set.
* In a copy of the build, with the base bank copied to the ECO paths and an
  empty ``eco-layout`` target, ``make handoff`` built both revisions; the ECO
  files were identical to the base ones and the pin comparison passed. That
  tried the ECO's rules, not an ECO.

Bad inputs
----------

``make handoff-checks-bad`` took 2 s, and each check failed as it should.

=====================  ==========================================  ==============================================
Check                  Case                                        Failure
=====================  ==========================================  ==============================================
pin order              tests/cases/pin_order_bad: a pin inside     four faults, FAIL
                       the die, one in a corner, one on another
                       layer than in the LEF, one missing
no source line         base bank SDC with a ``source`` line        ``sources a file``
read-back              base bank SDC with a delay on a port the    STA-0366 while the SDC was read
                       bank lacks
=====================  ==========================================  ==============================================

Run handoff-2
-------------

``make handoff`` at commit 4adacd8 on bank route-13, filter route-10, top
route-13 and the ECO bank of eco-2 (48 cells added) built both revisions in
2 min 5 s (wall clock), 31 files each in ``build/handoff/base`` and
``build/handoff/eco``, with ``SHA256SUMS`` beside them:

============  ==============  ==============
Folder        base (bytes)    eco (bytes)
============  ==============  ==============
gds           114,332,504     112,474,490
lef           223,018         223,018
lib           10,673,605      10,674,272
netlist       5,046,308       5,055,162
spef          67,635,162      67,739,817
sdc           6,185,130       6,185,130
pins          66,242          66,242
reports       744             744
============  ==============  ==============

Every SDC had no ``source`` line and read back with the same slacks
(router's timer, one level, two corners loaded):

==========  =====  ======================  =====================
Level       Mode   base setup / hold       eco setup / hold
==========  =====  ======================  =====================
txs_bank    func   +11.805 / +3.340 ps     +11.819 / +3.338 ps
txs_bank    shift  +9,011.806 / +3.340 ps  +9,011.819 / +3.338 ps
txs_filter  func   +23.374 / +8.197 ps     the same
txs_filter  shift  +9,023.374 / +8.197 ps  the same
txs_top     func   +108.241 / +4.609 ps    the same
txs_top     shift  +779.027 / +4.609 ps    the same
==========  =====  ======================  =====================

The pin orders of both revisions are identical at every level (the ECO's
pin comparison passed): txs_bank 416 pins on the east edge, txs_filter 608
(west 384, north 181, east 34, south 9), txs_top 352 (west 239, north 21,
east 34, south 58). The flat clock arrival report gives clk 288.1 ps of
insertion and 255.5 ps of mean arrival in both revisions, ring_clk 203.8 ps
(doc/integration.rst has the table).

Run handoff-3
-------------

``make handoff`` on bank route-15, filter route-12, top route-15 and the ECO
bank of eco-3 (the layouts of release 1.0.1, commit cb47e6d and later)
built both revisions in 3 min 22 s (wall clock), with the ECO layout built
again on the way, 31 files each:

============  ==============  ==============
Folder        base (bytes)    eco (bytes)
============  ==============  ==============
gds           115,658,976     113,796,446
lef           223,018         223,018
lib           10,675,483      10,677,048
netlist       5,136,373       5,145,227
spef          67,788,778      67,914,820
sdc           6,671,237       6,671,353
pins          66,242          66,242
reports       744             744
============  ==============  ==============

Every SDC had no ``source`` line and read back with the same slacks:

==========  =====  ======================  =====================
Level       Mode   base setup / hold       eco setup / hold
==========  =====  ======================  =====================
txs_bank    func   +18.733 / +13.649 ps    +19.127 / +13.648 ps
txs_bank    shift  +5,377.204 / +13.649    +5,377.558 / +13.648
txs_filter  func   +21.154 / +10.611 ps    the same
txs_filter  shift  +5,406.917 / +10.611    the same
txs_top     func   +32.929 / +9.390 ps     the same
txs_top     shift  +783.866 / +9.390 ps    the same
==========  =====  ======================  =====================

The shift slacks of the partitions are smaller than in handoff-2, since the
scan ports now take the top's shift budget (4250 ps). The pin counts by edge,
and the top's spans, are those of handoff-2; the ECO's pin comparison passed. The
flat clock arrival report gives clk 285.6 ps of insertion and 255.1 ps of
mean arrival in both revisions, ring_clk 210.4 ps.

Run handoff-4
-------------

``make handoff`` on the layouts of commit 4d1348c (main
build) built both revisions of both products in 4 min 48 s (wall clock),
one product after the other: the four-lane product on bank route-15,
filter route-12, top route-17 and eco-3 into ``build/handoff``, and the
derivative on bank route-6 and top route-6 of its eight-lane levels, the
same filter and eco-l8-1 into ``build/l8/handoff``, 31 files in each
revision. The pin order of each ECO revision equals its base revision's.
The flat clock arrival reports give clk 285.5 ps of insertion and 255.3 ps
of mean arrival with four lanes, 277.7 ps and 244.8 ps with eight, and
ring_clk 210.0 ps and 208.6 ps. The derivative's top pins on the west edge
are where the four-lane top has them; its wider columns move the pin
spans of the north, east and south edges (integration notes, Pin order).

Run handoff-5
-------------

``make handoff`` on the layouts of commit 0073371 (main build) built both
revisions of both products in 5 min 36 s (wall clock), and laid the two
tops out again first, since a comment in their clock trunk script had
changed; their final DEFs came out the same. The four-lane product is the
bank and filter of spares-5 under the top of spares-6 with eco-4, in
``build/handoff``; the derivative is the eight-lane bank of spares-5 under
its top of spares-6 with eco-l8-3, in ``build/l8/handoff``; 31 files in
each revision. Every level's final DEF in that build has the sha256 of the
same level in the clean build of release 1.2's release run, so these are
the views of the signed-off layouts. The pin order of each ECO revision
equals its base revision's; against handoff-4 the top's pins moved within
their edges (integration notes, Pin order). The flat clock arrival reports
give clk 297.1 ps of insertion and 258.2 ps of mean arrival with four
lanes, 284.3 ps and 251.6 ps with eight (284.8 ps in the eight-lane ECO
revision), and ring_clk 208.6 ps and 209.1 ps. Each written SDC read back
with the slacks of the session that wrote it, as the target checks.

Run handoff-6
-------------

``make handoff`` on the layouts of run scan-1 (main build, with the
layout inputs of commit 225fc80) built both revisions of
both products in 5 min 2 s (wall clock): the four-lane product with eco-5
in ``build/handoff``, the derivative with eco-l8-4 in
``build/l8/handoff``, 31 files in each revision. Two things changed in the
views. The partitions' views and the top's Liberty are written with scan_en
free, so each now has setup and hold arcs at scan_en for clk (and for
ring_clk at the top), which the shift mode times; the functional SDC still
holds it low. The hand-off SDC of each bank is written with its product's
lane count, and each written bank SDC is checked against that count's
minimum input delays (four lanes PASS in both revisions, eight lanes PASS
in both); the derivative's bank SDC of handoff-5 held the four-lane
figures. ``make handoff-checks-bad`` fails a four-lane bank SDC against the
eight-lane table and the reverse. The pin files of both tops equal
handoff-5's spans and edges. The flat clock arrival reports give clk
293.6 ps of insertion and 258.2 ps of mean arrival with four lanes, 283.8
ps and 250.6 ps with eight (285.1 ps in the eight-lane ECO revision), and
ring_clk 209.0 ps and 212.0 ps. Each written SDC read back with the slacks
of the session that wrote it.

Not done
--------

* The sign-off command was not run on the handed-off files, and the top's
  Liberty models were not compared with flat timing. The models leave out
  the exceptions with ``-through`` or ``-to`` (the reset and ring_rst_n
  bounds), which the writer reports as a warning in each of the three
  sessions.
* The parasitics are one RC set for every corner; the platform has no
  other.
* The abstracts were not checked against the GDS beyond their pins, and the
  typical corner is used nowhere else in the project.
