Integration notes
=================

These notes are for the team that places txs_top in the texture unit. The
ports and their timing are in the interface document; the function is in
the specification.

Views
-----

``make`` builds each level from this repository. The views that an
integrator uses are those of the top, txs_top: its netlist, LEF abstract,
a Liberty view for each corner, SPEF and GDS, and the SDC of each mode
(``constraints/txs_top.sdc`` with ``txs_top_func.sdc`` or
``txs_top_shift.sdc``). The partitions' views (txs_bank, txs_filter) are
inputs of the top's own build and need not be handled apart. Figures that
rest on the SRAM macros' typical-only Liberty are estimates.

Placement and routing
---------------------

The outline is 502.2 x 200.88 um. Requests and both fill ports are on the
west edge, toward the address unit and the L1, results on the east edge,
toward the shader return path, the ring and both clocks on the north edge
and scan on the south edge. clk enters at x = 322.6 um, above the channel
between the bank columns, and ring_clk at x = 151.1 um, above the own
logic. The block routes up to M7; M8 and M9 carry its power mesh and
take the SoC's feed. Signals of the surrounding design should not cross the
block below M8.

Clocks and resets
-----------------

clk runs at 1.0 GHz and ring_clk at 100 MHz, asynchronous to each other. In
shift mode both run at 100 MHz. The block's port budgets count from the
mean arrival of each clock at its registers, so the clock at the block's
clock pins should be balanced to that arrival. The clock tree check on the
top's run route-9 (commit 862e4ef) gives these insertion delays from the
clk pin, the latest arrival at the slow corner in flat timing:

==========================  ==========  =========
Registers                   Insertion   Skew
==========================  ==========  =========
top's own                   286.3 ps    12.9 ps
each bank                   276.8 ps    15.0 ps
filter                      274.7 ps    13.0 ps
==========================  ==========  =========

The widest gap between registers of two levels is 29.9 ps. ring_clk has
210.8 ps of insertion and 9.5 ps of skew. The sign-off command's clock check
on the same run puts the mean arrival of clk at its port registers at
265 ps, with every port register within 9.1 ps of it.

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

The static drop is shared as 2.5% for the top's grid and 0.5% for each
partition's, with the top fed along its M9 straps under 16 um bump pads on
a 50 um grid for each rail. Each data macro draws 6 mW and each tag macro
2 mW on top of its Liberty figure.

Test
----

Full scan with 28 chains (scan_in and scan_out bits in the interface
document). test_mode is static and high in every test mode; scan_en enables
shift and the clock gates' test input. Chains of this kit's scan flops
invert along their length.
