Integration notes
=================

These notes are for the team that places txs_top in the texture unit. The
ports and their timing are in the interface document, the function in the
specification. The sampler comes as two products with the same module,
port, clock and mode names: the released one with four decoder lanes in
every bank, and the eight-lane derivative, which decodes a full block in
one cycle. Each is delivered in two revisions:

* **base**, the frozen RTL as routed, with spare cells in every level
  (run scan-1, every level of both products).
* **eco**, the late change of the specification (section Late change),
  made by a script on the routed bank database from the bank's spare
  cells, in metal and via layers alone (runs eco-5 and eco-l8-4). The bank
  changes inside and keeps every port, pin and cell. The filter and the
  top's own layout are those of the base revision, and the top's GDS is
  merged again with the ECO bank.

These notes give the layouts and views of run scan-1 (hand-off run
handoff-6, on the layouts that the record runs of scan-1 signed off)
unless a section says otherwise. They differ from release 1.2's in the
scan enable's timing (section Test) and the eight-lane bank's hand-off
SDC, which now holds its own minimum input delays.

The two products have the same outline and the same pins on the west edge,
but the derivative's wider bank columns move some pins of the other edges
(table below), so a floorplan made for one needs its north, east and south
pins checked against the other's pin files.

Views
-----

``make handoff`` builds both revisions of both products, the four-lane
product's under ``build/handoff/base`` and ``build/handoff/eco`` and the
derivative's under ``build/l8/handoff``; ``make handoff-base`` builds the
four-lane base revision alone (``HANDOFF_PRODUCT=l8`` for the derivative's).
Each revision holds the same files for every level (txs_bank, txs_filter,
txs_top), and ``SHA256SUMS`` lists them with their checksums.

============  =====================================  ===============================
Folder        Content                                One file for
============  =====================================  ===============================
``gds``       layout; the top's holds the four       each level
              banks and the filter
``lef``       abstract                               each level
``lib``       timing model                           each level and corner
``netlist``   final netlist, without physical-only   each level
              cells
``spef``      extracted parasitics                   each level, for every corner
``sdc``       constraints, ``_func`` and ``_shift``  each level and mode
``pins``      pin order (next section)               each level
``reports``   clock arrival at the registers         the top
============  =====================================  ===============================

The integrator needs only the top's files. The partitions' files are those
the top was built and timed against, for a flat check or a look inside.

Corners
~~~~~~~

========  ==================  ===============
Corner    Cells               Liberty file
========  ==================  ===============
slow      SS, 0.63 V, 100 C   ``_slow.lib``
typical   TT, 0.70 V, 25 C    ``_typical.lib``
fast      FF, 0.77 V, 0 C     ``_fast.lib``
========  ==================  ===============

The SRAM macros have a typical view only, which stands in at every corner,
so figures that rest on them are estimates. Each Liberty view is written in
a session of its own with only that corner loaded, because with several
corners loaded the fast view took the slow clock-to-output. The views are
written from the functional constraints without ``set_driving_cell``,
because the model would otherwise count the clock port's driver into every
arc, and without on-chip variation derates, which the integrator applies.
The top's model stands for the partitions by their own views of the same
revision.

The model leaves out the exceptions that use ``-through`` or ``-to``. At the
top these are the bounds on the two reset inputs and on ring_rst_n to
ring_out, so the model times those ports tighter than the SDC does. The
crossings between clk and ring_clk are inside the block and are not part of
the model.

Parasitics
~~~~~~~~~~

There is one set of parasitics, not one a corner. The extraction rules of
the layout flow's ASAP7 platform hold a single RC model, and the router
refuses a request for a second (``RCX-0575 ... has no model 1``). Each level's SPEF is the final
extraction of its routed layout with those rules, and it is used at every
corner. RC variation between corners is therefore not modelled in any
figure of this design.

Constraints
~~~~~~~~~~~

The SDC of each level and mode is written by the timer from the project's
constraints, after it has read the routed layout with its parasitics at the
slow and fast corners and propagated the clocks. The project's constraints
compute their port budgets from the mean clock arrival with a shared
script. The written SDC holds the result as plain commands and sources no
file. Times are in ps and loads in fF.

Two things follow from how it is written. Each port delay names, with
``-reference_pin``, the clock pin of the register whose arrival is nearest
the mean, so the SDC must be read with the block's netlist and not against
its Liberty model. The driving cells name the slow corner's library, so a
session that reads the SDC must load the slow libraries.

Pin order
---------

``pins/LEVEL.csv`` lists every signal pin of a level: its edge, its place
along the edge, its layer and the centre of its shape in um from the
block's origin. West and east pins are counted from south to north, north
and south pins from west to east. The supply pins (VDD, VSS) are straps
over the whole block and stand on no edge, so they are left out. The table
is written from the routed DEF and compared with the abstract: a signal pin
that reaches no edge or sits in a corner, a pin that only one of the two
files has, or a layer on which they disagree stops the build.

The top's signal pins by edge, the same in both revisions of a product
(run handoff-6, both products). The pin placer places them again with each
layout of the top, so the spans and the order within an edge moved against
release 1.1's (handoff-4: north from x 152.75, east from y 67.69, south
from x 126.16 with four lanes); the edges, layers and port groups did not:

=====  =====  =====  ====================  ====================  ==================================
Edge   Pins   Layer  Span, four lanes      Span, eight lanes     Ports
=====  =====  =====  ====================  ====================  ==================================
west   239    M4     y 0.78 to 200.08      the same              rst_n, req_*, fill_req_*,
                                                                 fill_rsp_*
north  21     M5     x 151.50 to 324.20    x 139.12 to 317.68    clk, ring_clk, ring_rst_n,
                                                                 ring_in_*, ring_out_*
east   34     M4     y 65.87 to 120.68     y 84.01 to 120.68     res_valid, res_ready, res_data
south  58     M5     x 125.00 to 494.80    x 110.12 to 494.80    scan_en, test_mode, scan_in,
                                                                 scan_out
=====  =====  =====  ====================  ====================  ==================================

The pin placer chose the order within each edge, so the bits of a bus are
not in bit order and the buses of the west edge are interleaved. Each pin
is looked up by name. The first rows of the east edge:

::

  pin,direction,edge,order,layer,x_um,y_um
  res_valid,output,east,1,M4,502.158,65.868
  res_ready,input,east,2,M4,502.158,117.612
  res_data[9],output,east,3,M4,502.158,117.708

Placement and routing
---------------------

The outline is 502.2 x 200.88 um. Requests and both fill ports are on the
west edge, toward the address unit and the L1, results on the east edge,
toward the shader return path, the ring and both clocks on the north edge
and scan on the south edge. clk enters above the channel between the bank
columns, at x = 324.2 um with four lanes and 317.7 um with eight, and
ring_clk above the own logic, at x = 152.7 um and 138.9 um. The block routes up to M7; M8 and M9 carry its power mesh and
take the SoC's feed. Signals of the surrounding design should not cross the
block below M8. The abstract blocks every layer that the block uses over
its whole area.

Clocks and resets
-----------------

clk runs at 1.0 GHz and ring_clk at 100 MHz, asynchronous to each other. In
shift mode both run at 100 MHz. The block's port budgets count from the
mean arrival of each clock at its registers, so the clock at the block's
clock pins should be balanced to that arrival. The arrivals below were
measured by ``make handoff`` (run handoff-6, on the layouts of each
product's base revision named above): all three levels' final netlists and
parasitics read flat, the functional constraints, propagated clocks, slow
corner. Mean is the mean over the registers of the middle of early and late
arrival; latest is the latest late arrival, which is the insertion delay.

==========  ========  ============  =========  ========  ========  ========
Product     Clock     Registers of  Registers  Earliest  Mean      Latest
==========  ========  ============  =========  ========  ========  ========
four lanes  clk       top           2,292      228.8 ps  255.8 ps  285.6 ps
four lanes  clk       each bank     1,600      230.9 to  255.5 to  280.3 to
                                               242.4 ps  267.9 ps  293.6 ps
four lanes  clk       filter        785        211.1 ps  236.8 ps  268.7 ps
four lanes  clk       all           9,477      211.1 ps  258.2 ps  293.6 ps
four lanes  ring_clk  top           3,274      171.8 ps  189.3 ps  209.0 ps
eight       clk       top           2,292      222.5 ps  247.8 ps  274.3 ps
eight       clk       each bank     1,597      224.1 to  252.1 to  279.8 to
                                               227.3 ps  255.7 ps  283.8 ps
eight       clk       filter        785        207.9 ps  232.7 ps  263.7 ps
eight       clk       all           9,465      207.9 ps  250.6 ps  283.8 ps
eight       ring_clk  top           3,274      174.8 ps  192.5 ps  212.0 ps
==========  ========  ============  =========  ========  ========  ========

The register counts include the spare flops (16 in each bank's grid and 6
in its compare region, 24 in the top's grid, 2 at the ring node, 8 in the
filter). The banks of the northern row (u_bank0, u_bank2) and of the
southern row (u_bank1, u_bank3) have trunk buffers of their own in the
four-lane top, and the southern row comes about 12 ps later. The 16 SRAM
clock pins are clocked on purpose ahead of the registers, at 215.6 ps on
average with four lanes and 200.9 ps with eight. The insertion delay of
clk is 293.6 ps and 283.8 ps, within the specification's 300 ps; for the
chip's clock budget, the block's clk pin should be taken as about 258 ps
(four lanes) or 251 ps (eight lanes) ahead of its registers' mean arrival.
In the ECO revisions the figures are the same within 1.3 ps (the late
change's routing passes beside the banks' clock wires).
``reports/clock_arrival.rpt`` of each revision holds these figures for
that revision.

Both resets are asynchronous and active low, and are synchronised inside.
Their minimum lengths are in the interface document. At power-up both are
asserted together, and rst_n must be released no earlier than ring_rst_n,
because the ring's commit request is unknown until the ring reset has acted.
A core reset must also reset the memory side of the fill ports, so that no
fill response for a request made before the reset arrives after it.

Configuration
-------------

Descriptors, the colour matrix and the chroma window are written only
through the ring, as packets addressed by hop count, and take effect at a
commit. After a core reset the block's configuration reads 0 until the next
commit, so the driver commits again after any core reset. Every chroma plane
must lie inside the one chroma window; changing the window sweeps the tags.

Power
-----

The four-lane block draws 129.6 mW and the eight-lane block 130.4 mW at
the typical corner (TT, 0.70 V, 25 C) over the workload's sustained hits,
with clk at 1.0 GHz and ring_clk at about 100 MHz, in the functional mode.
The figures are the sign-off power checks of the record runs of scan-1,
split by part with ``make report-power``.

==========================  ==========  ==========  ==========  ============
Four lanes, mW              Top's own   Each bank   Filter      Whole block
==========================  ==========  ==========  ==========  ============
SRAMs, Liberty (assumed)    -           11.40       -           45.60
SRAMs, added (assumed)      -           16.00       -           64.00
Logic                       7.22        1.48        3.48        16.62
Clock tree                  0.77        0.56        0.40        3.41
Total                       7.99        29.44       3.87        129.62
Leakage, in the above       0.04        0.52        0.01        2.14
Leakage of the SRAMs        -           0.52        -           2.06
==========================  ==========  ==========  ==========  ============

==========================  ==========  ==========  ==========  ============
Eight lanes, mW             Top's own   Each bank   Filter      Whole block
==========================  ==========  ==========  ==========  ============
SRAMs, Liberty (assumed)    -           11.39       -           45.56
SRAMs, added (assumed)      -           16.00       -           64.00
Logic                       7.24        1.70        3.48        17.53
Clock tree                  0.86        0.52        0.40        3.33
Total                       8.09        29.61       3.87        130.42
Leakage, in the above       0.03        0.53        0.01        2.16
Leakage of the SRAMs        -           0.52        -           2.06
==========================  ==========  ==========  ==========  ============

The two SRAM rows, about 109.6 mW or 85% of the total, rest on assumed figures:
the memories' Liberty power (the placeholder macros of the kit, typical view
only) and the 6 mW for each data macro and 2 mW for each tag macro that the
specification adds on top of it (section Power grid). Only the logic and the
clock tree, 20.0 and 20.9 mW, come from characterized cells. Leakage is part of the
rows above, and nearly all of it is the SRAMs' Liberty figure.

The activity is that of the bench's workload run, simulated on the final
netlists without cell delays, so glitch power is left out. Power is
averaged over the sustained part of the run only, from 8,152 to 10,165 ns
with four lanes and from 7,744 to 9,757 ns with eight:
2,000 samples taken at one a cycle, all hits, after the configuration and
a warm-up of 512 requests with 640 fills, which the bench marks with two
figures. Each bank counts with the activity of u_bank0, which its own
sign-off run simulates. Loads and drivers are those of the functional
constraints, and the parasitics those of the single RC set. The ECO
revisions draw 129.74 and 130.57 mW, about 0.1 mW more, nearly all in
the banks' logic.

At this power the static drop is budgeted as 2.5% for the top's grid and
0.5% for each partition's, with the top fed along its M9 straps under 16 um
bump pads on a 50 um grid for each rail. Sign-off read 2.01% at the
four-lane top and 1.94% at the eight-lane one, 0.40% in either bank and
0.26% in the filter (record runs of scan-1).

Test
----

The block has full scan in 28 chains, each with its own scan_in and
scan_out bit: four in each bank, four in the filter, and four in each clock
domain of the top (bits in the interface document, section Scan). test_mode
is a static strap, high in every test mode, where it bypasses the reset
synchronisers so that the tester controls the resets. scan_en enables shift
and the clock gates' test input. Shift runs at 100 MHz on both clocks and
is timed by the ``_shift`` SDC, where scan_en is an input of both clocks
and its tree to every SE pin is timed; the functional SDC holds it low.
Chains of this kit's scan flops invert along their length, so a chain's
scan_out shows each bit true or inverted as the netlist's chain order says.

The shift SDC lets scan_en change from 0 to 4.0 ns after an edge of clk or
ring_clk as it reaches the registers (the mean arrival above). Its tree
holds up to about 30 buffers between the port and the farthest clock gate,
so the tester must let a change of scan_en reach the port at least 2.2 ns
(four lanes) or 2.0 ns (eight lanes) before the next edge reaches the
registers, setup of that gate included, and not before the edge that it
follows has reached them. The 4.0 ns budget leaves 3.9 ns and 4.0 ns of the
period to spare (flat shift timing at the slow corner, ``make
check-scan-enable`` on the layouts of run scan-1); hold at the fast corner
holds at every SE pin with 29.8 ps and 13.2 ps to spare.

Spare cells
-----------

Every level carries spare cells for fixes after the base layers have gone
out: clusters of 17 cells (two INVx1, BUFx4f, HB1xp67, NAND2x1, NOR2x1,
AND2x2, AOI21x1, OAI21x1, AO21x1, OA21x2, AO22x1, XOR2x1, XNOR2x1, two SDFHx1
and their TIELOx1) on a grid, about 1% of each level's cells: eight in each
bank, four in the filter, twelve in the top's own logic and one at the ring
node. Each bank also holds 111 spare gates and six spare flops in its
compare region beside the tag macros, two of which the late change leaves
free in each plane. The specification (section Spare cells) gives the
types, places and distances.

A spare's inputs are tied low through its cluster's tie cell and its output
is open. Gates and ties are dont_touch. The spare flops are scan flops in
the chains like every flop, with the data input tied low, so they shift
like any other flop and read 0 at capture, and the netlist's chain order
includes them. The grid's spare flops, the ring node's and the compare
region's two on clk are sinks of their clock's tree, balanced like every
register; the compare region's other four are on their planes' data stage
clocks, behind those stages' clock gates. None of them affects a function
port, which the equivalence proofs of the final netlists confirm.

The ECO revision
----------------

In the ECO revision each tag way stores the surface's quantizer table
select (qsel) in its spare bit when it is filled. A lookup hits only if
that bit equals lkp_qsel. A way whose tag matches but whose bit holds the
other select is taken as the victim, so one block never sits in both ways
of a set. No port changes, at the bank or at the top.

The change is made in metal and via layers alone, from spare cells of the
base layout (next section): no cell is added, moved, resized or removed,
and the two revisions share every mask below M1. Of the bank's GDS and the
top's, the masks that differ are M1 to M5 and the vias V1 to V4 between
them (``make mask-diff``); well, fin, gate, active, select, local
interconnect, V0, the Vt layers and the cell boundaries are the same.

================  ===========================================================
Files             Change from the base revision
================  ===========================================================
bank GDS          M1 to M5 and V1 to V4 only
bank netlist,     the ECO bank's: the used spares connected, their ties
parasitics,       taken off, the changed nets routed again
views, SDC
top GDS           merged with the ECO bank; the same masks differ
top Liberty       written with the ECO bank's views
clock arrival     measured with the ECO bank's netlist and parasitics
filter, all       none
top netlist,      none, since the bank's ports are unchanged and the top's own
SPEF, LEF, SDC,   layout is the base one
pins
================  ===========================================================

The build compares each level's pin order with the base revision's and
stops if a pin has moved.

Software still needs an invalidate after a reallocation. The select bit
tells apart only blocks decoded with different tables. When a surface's
memory is reallocated and refilled with a surface of the same table,
blocks of the old surface that were not looked up in between still carry
matching tags and a matching bit, and would hit. The driver must therefore
send a commit-invalidate after such a reallocation; it sweeps the tags, and
req_ready stays low for the 128 cycles of the sweep.
