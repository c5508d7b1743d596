Bank placement
==============

The bank was floorplanned and placed through detailed placement from the
synthesized netlist with eight decoder lanes (14,207 cells with its four
SRAMs). ``make layout`` ran it with the rest; ``make place-txs_bank
check-floorplan-txs_bank`` repeats the bank alone. The flow is the stock
one on the router, with the hooks in ``flow/common`` and ``flow/txs_bank``:
timing-driven global placement at the slow and fast corners, scan flops
swapped after the floorplan and stitched after the first global placement,
and two rounds of setup repair with a legalization between them. Hold is
left to the clock tree.

Outline
-------

The height is the 84 um luma data macro with 4.32 um (16 rows) above and
below it, rounded up to 344 rows (92.88 um), plus a 0.54 um margin all
round. The width was set from a first placement of this netlist, whose
cells (with taps, scan flops and repair buffers) took 1,971 um2. With the
macros' 3,390 um2 that needs 10,940 um2 of core at 49%, which leaves a point
for the clock tree and hold buffers.

============ ================ =================
Outline      Die (um)         Core (um)
============ ================ =================
txs_bank     118.80 x 93.96   117.72 x 92.88
============ ================ =================

The macros are found by their master and placed from the core's edges, the
macro sizes and these margins (``flow/txs_bank/macros.tcl``):

================ ====== ======================== ==========================
Macro            Orient Place                    Keep-out in front of pins
================ ====== ======================== ==========================
fakeram_256x128  MY     west edge, centred       3 um
fakeram7_64x256  R0     south-east corner        5 um, 8 um over wd_in
fakeram7_128x64  MY     north edge, 12 um of     3 um
                        logic east of the luma
                        data keep-out
fakeram_32x46    R0     north edge, 16 um east   3 um
                        of the luma tag
================ ====== ======================== ==========================

Every macro also has a 0.54 um halo, where the rows are cut. The 64x256 has
all 512 data pins on consecutive M4 tracks, so its keep-out is the deepest,
and deepest of all over the write band. The two tags face each other across
the compare logic, and the region between them (8 x 28.6 um) has a density
limit of 40%. The detailed placer takes such a limit for a hard blockage and
empties the region, so the region is lifted around it and put back after.
Its cells end at 4% density against 27% in the rest of the free core.

All 416 pins are on M4 on the east edge, above the chroma data macro
(48.4 to 93.0 um).

Results
-------

================================ =========================================
Utilization (cells with taps,    49.9% (2,071 + 3,390 um2 over 10,934 um2)
macros, over the core)
Setup WNS / TNS at SS, func      +10.8 ps / 0
Cells                            17,371 (1,330 taps, 1,545 scan flops),
                                 RVT 7,240, LVT 10,131
Scan                             4 chains of 387, 387, 387, 384 flops;
                                 scan_en tree of 181 nets, fanout 48 at most
Trial global route (M2 to M5)    4 gcell edges over the adjusted capacity,
                                 none over the real one
================================ =========================================

The worst paths, from ``build/txs_bank/pnr/reports/.../worst_paths.rpt``:

======= ====== ========================================== ====================
Slack   Cells  Start                                      End
======= ====== ========================================== ====================
10.8    28     u_decoder.g_chained.operand[13][2]         u_luma_data.u_macro
11.9    14     fill_data[127]                             u_decoder.cr_terms[72]
14.7    27     u_decoder.g_chained.operand[14][1]         u_chroma_data.u_macro
14.8    28     u_decoder.g_chained.operand[7][0]          u_decoder.luma_bypass[85]
======= ====== ========================================== ====================

They are the decoder's last lane stage into the data macros' write pins. The
tag compare, the bank's named critical path, has 346 ps of slack into the
luma data macro and 316 ps into the chroma data macro at this stage (240 ps
of tag clock-to-output, five gates, the address pin).

With SLVT cells allowed in repair the bank reached +42 ps, but with 4,593
SLVT cells. We keep RVT and LVT, since the bank is placed four times.

Open points
-----------

* 124 PDN-0110 warnings: the M5 straps that end on the east edge of the
  luma data macro and of the chroma tag overlap their M4 stripes by 40 nm,
  too little for a via. The other straps over each macro are joined.
* The decoder's writes into the data macros have 10.8 ps, and the macros'
  clock is to come 50 ps early, which takes those 50 ps from them. They need
  about 40 ps more: a shorter last lane stage in the RTL, or the early macro
  clock in the SDC (a clock latency on the macro clock pins) so that
  placement and repair aim at it.

.. image:: place_txs_bank.png
