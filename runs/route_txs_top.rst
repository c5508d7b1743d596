Top clock tree and routing
==========================

The top was built from the routed partitions: each one's abstract LEF, its
GDS and a Liberty view for each corner, every view written in a session of
its own from the partition's constraints without ``set_driving_cell``
(``flow/write_views.tcl``, ``make views``). The top itself went through the
same stages as the partitions with ``make route-txs_top``, which also remakes
the views and the top's placement whenever a partition changes, and was
signed off with ``signoff run signoff/txs_top.toml --out
build/signoff/txs_top.full -j 8`` after both partitions.

The tree
--------

The top's tree balances its own registers against the partitions' registers,
which sit behind the partitions' own trees (about 200 ps in a bank and 165 ps
in the filter, from their views). The partitions' clock pins are reached at
about 290 ps, and the top's registers at about 460 ps on average at the slow
corner (sign-off reads 463 ps). That keeps the partitions' skew budget
across levels, and misses the specification's 300 ps of insertion by
163 ps. The tree has 421 buffers and 32 ps of skew among the top's
registers.

Scan enable across the clocks
-----------------------------

The first top, before the functional mode held scan_en low, missed setup by
188 ps on 4,265 SE pins. scan_en was constrained against both clocks, and the
ring clock's tree was 180 ps shorter than the core clock's, so its early
arrival, taken at the ring clock's mean, needed 160 ps of hold padding into
the core registers, and the same padding then broke setup against the core
clock. With scan_en held low in the functional mode (by the top's
constraints) the first sign-off passed setup and hold.

Power grid
----------

The first sign-off read 3.8% of static drop against the top's 2.5%, at the
banks of column B:

::

  fail drop/VDD: 3.5584 % (at most 2.5), 24.9 mV at u_bank3 (437.178, 52.404)
  fail drop/VSS: 3.8251 % (at most 2.5), 26.8 mV at u_bank2 (437.37, 148.5)

Sign-off feeds the top at its M9 straps, 50 um apart for the bump grid. Each
rail had an M8 strap every 50 um too, so the banks' current ran up to 25 um
along the 0.544 um M7 straps before it reached one. With an M8 strap of each
rail every 25 um the drop was 2.66%, and every 12.5 um it is 1.89% (VSS) and
1.76% (VDD). M8 carries no signal at the top, so the straps cost no tracks
(``flow/txs_top/pdn.tcl``).

Repair over the partitions
--------------------------

The router's repair also buffers the nets into and over hardened blocks
against crosstalk, which no limit asks for. In the first top that came to
8,000 buffers after global routing, and the clocks of the top's north margin
came out up to 73 ps after the registers' mean, against 50 ps for the port
registers:

::

  fail port_skew/func/SS/clk: 0.072654 ns (at most 0.05),
  u_fill.fill_req_data[39]$_DFFE_PP_/CLK at 0.5294, mean 0.4567; 73 of 408 port registers over

With the denser M8 straps the same repair took 10,500 buffers and global
routing gave up on the north margin (308% of its tracks). It is now turned
off before global routing, by a hook that ``tools/pnr.mk`` writes, and the
repair after global routing adds 39 buffers. The port registers then lie
within 20 ps of the mean. Without those buffers, though, 88 SE pins were
left over their 320 ps slew limit: both modes hold scan_en constant, and the
repair leaves the nets of a constant port alone. One repair on the global
routes with the constant lifted (``flow/txs_top/global_route_post.tcl``)
mends them.

Results
-------

===================== =========== =========== =========== =========== =========== ===========
Run                   route-1     route-2     route-3     route-4     route-5     route-6
===================== =========== =========== =========== =========== =========== ===========
Stage reached         6_final     6_final     6_final     6_final     6_final     6_final
Setup WNS, slow       -187.8 ps   +21.4 ps    +50.5 ps    +32.4 ps    +33.8 ps    +43.9 ps
TNS                               0           0           0           0           0
Worst hold            +7.5 ps     +7.1 ps     +10.6 ps    +2.9 ps     +4.2 ps     +4.1 ps
Gcell edges over                              82          200         625         1,246
Router violations     0           0           0           0           0           0
Static drop           not run     3.83%       2.66%       1.89%       1.89%       2.00%
Port register skew    not run     72.7 ps     21.9 ps     20.2 ps     14.7 ps     19.4 ps
Own cell area         not run     5,027 um2   4,490 um2   4,484 um2   4,497 um2   4,263 um2
===================== =========== =========== =========== =========== =========== ===========

route-1 is timed by the flow after routing, the others by sign-off. route-2
has scan_en held low in the functional mode, route-3 the M8 straps every
25 um and the crosstalk buffers off, route-4 the straps every 12.5 um and the
scan enable repaired on the global routes. route-5 is the same top on the
bank of its route-6, whose one cell swapped after routing changed its view.
route-6 is the top on the banks of their route-8 (four decoder lanes, 111.78
um wide), in the same floorplan. Cell area leaves out the partitions, taps
and fill. Every gcell edge over its adjusted capacity still had free tracks.

The route-6 sign-off, on ``build/signoff/txs_top``, with ``--record``, after
the whole runs of bank route-8 and filter route-4 had passed:

::

  figures: ... synth_cells=16456 die_area_um2=1.0088e+05 cell_area_um2=4263.3
    wire_length_um=4.2864e+05 power_mw=118.2 period_ns=1 setup_slack_ns=0.043887
    hold_slack_ns=0.004111 timed_endpoints=25520 ...
  SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

With this run all three levels passed sign-off on the same RTL and layouts.
The record check is not applicable in a run that writes the figures.

Open points
-----------

* Insertion is 489.5 ps for the top's clk registers and 467.9 ps for
  ring_clk in flat timing against 300 ps, and the clk registers have 32.0 ps
  of skew against 30 ps (clock tree check on route-6).

.. image:: route_txs_top.png
