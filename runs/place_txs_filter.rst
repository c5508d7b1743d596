Filter placement
================

The filter was floorplanned and placed through detailed placement from the
synthesized netlist (6,089 cells, 777 flops), with the same flow and hooks
as the bank (``make place-txs_filter check-floorplan-txs_filter``). It has
no macro, so its floorplan is the outline and the pins.

Outline
-------

The filter stands between the two bank columns and is as tall as one: two
banks of 93.96 um and the 2.16 um gap between them, 190.08 um. Its width
follows from 58% utilization. The first placement took 1,002 um2 of cells
(taps, scan flops and repair buffers included), which at 58% needs
1,728 um2 of core, 9.2 um across 189 um of rows.

============ ================ =================
Outline      Die (um)         Core (um)
============ ================ =================
txs_filter   10.314 x 190.08  9.234 x 189.00
============ ================ =================

The specification's 23 um assumed 20,000 cells, and the filter has under a
third of that.

Pins go where their partners are at the top. The north banks (u_bank0 in
column A, west; u_bank2 in column B, east) have their pins at the top of
the column and the south banks at the bottom, so each bank's texels take
the upper or lower third of the west or east edge. Side data, matrix, hold
flags, clock and reset take the middle of the west edge, towards the top's
own logic, and the result the middle of the east edge. The scan ports are
on the south edge, and the chains run north from there and back.

Results
-------

================================ =========================================
Utilization                      58.3% (1,018 um2 over 1,745 um2)
Setup WNS / TNS at SS, func      +19.5 ps / 0
Cells                            8,482 (1,400 taps, 777 scan flops),
                                 RVT 5,335, LVT 2,312, SLVT 835
Scan                             4 chains of 195, 195, 195, 192 flops;
                                 scan_en tree of 64 nets, fanout 45 at most
Trial global route (M2 to M5)    699 gcell edges over the adjusted capacity
                                 by 1,125 tracks, none over the real one
================================ =========================================

In RVT and LVT alone the filter missed by 120 ps: the vertical blend and
the matrix products are 21 to 25 cells deep, and the offsets come in at
300 ps on mat_offset. Repair may use SLVT here, which brought it to
+19.5 ps with 835 SLVT cells.

======= ====== ========================== ============================
Slack   Cells  Start                      End
======= ====== ========================== ============================
19.5    21     vertical_value[17]         product[2][15]
21.2    23     gather_luma[0]             horizontal_row0[15]
21.3    24     gather_luma[0]             horizontal_row0[14]
21.6    20     vertical_value[9]          product[1][19]
22.3    6      scan_en (port)             coef[21]
======= ====== ========================== ============================

Open points
-----------

* Routing is tight. In a column 9.2 um wide the vertical layers carry the
  texels of the north and south banks to the gather stage: M3 and M5 are
  66% used, and 16% of the die asks for more than detailed routing can fill
  (131% at the worst). If detailed routing fails, the filter needs a wider
  column at a lower utilization than 58%, which the specification sets.
* 835 SLVT cells, for the leakage count.

.. image:: place_txs_filter.png
