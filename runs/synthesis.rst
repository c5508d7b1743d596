First synthesis
===============

The three levels were synthesized on 2026-12-23 from commit ea89a15, which
holds the RTL of commit 3ff032f, with the constraints and synthesis scripts
of this change (``make synth lanes``, then the equivalence targets).
Synthesis maps to the slow corner (SS) of the kit in RVT and LVT, with the
macros' typical Liberty. Registers keep their names and polarity, flops
without a scan twin are barred, the clock gates of the RTL stay, and the two
partitions are black boxes at the top. tools/ says which tool ran each step.

Cell counts
-----------

Cells include the four SRAM macros of a bank and the five partition
instances of the top, and the area includes the macros (3,390 um2 in a
bank).

=========== ======= ======= ===== ======== ======= ============
Level       Planned Cells   Flops Clock    LVT     Area (um2)
                                  gates    cells
=========== ======= ======= ===== ======== ======= ============
txs_bank    20,000  10,095  1,578 12       25%     4,642.5
txs_filter  20,000  5,987   777   9        38%     846.8
txs_top     12,000  15,536  5,540 11       11%     2,632.1
=========== ======= ======= ===== ======== ======= ============

No SLVT cell is used, so the SLVT share is 0% at every level.

The bank and the filter come out far below the plan. In the top, the
staging registers, the two snapshot buffers and the configuration copy take
4,312 of the 5,540 flops, which puts it 29% over its plan.

Decoder lanes
-------------

txs_bank was synthesized with DECODER_LANES given at read time. The RTL
itself was not changed and still holds 4.

============= ======= ===== ========== ================= ===========
DECODER_LANES Cells   Flops Area (um2) Estimated slack   Worst
                                       of the layout     report (ps)
============= ======= ===== ========== ================= ===========
2             9,441   1,651 4,601.1    -22 ps            -217.7
4             10,095  1,578 4,642.5    -11 ps            -192.8
8             14,207  1,545 5,048.2    -11 ps            -195.0
============= ======= ===== ========== ================= ===========

DECODER_LANES = 8 brings txs_bank nearest 20,000 cells, still 5,800 short.
It costs 406 um2 of logic over 4 lanes and no slack. The bank's planned size
and outline then need correcting to about 14,200 cells (1,660 um2 of
standard cells), and the filter's to about 6,000.

Timing
------

Two figures are given for each level. The estimate of the layout counts
wires, the clock tree and the buffers that placement adds; the worst report
times the netlist as written, with ideal clocks and no buffering, so nets of
high fan-out look far slower there than after placement.

=========== ============ ============ =======================================
Level       Estimate     Worst report Worst path (start, end)
                         (TNS, ps)
=========== ============ ============ =======================================
txs_bank    -11 ps       -192.8       report: fill_data[61] to
                         (-61,458)    u_decoder.g_shared.operand[2][3][17];
                                      estimate: miss_hold flop to miss_hold
txs_filter  -25 ps       -160.2       report: res_ready to
                         (-11,006)    u_result.g_entry[1].stored[0];
                                      estimate: rst_n to res_valid
txs_top     -7 ps        -29.9        report: u_sample.u_chroma.tile_y[3] to
                         (-551)       u_sample.u_chroma.lkp_addr[19];
                                      estimate: u_config.commit_ack to
                                      u_ack_sync.stage1
=========== ============ ============ =======================================

In the bank, the fill beat is unpacked and dequantized on its way into the
operand registers. By the estimate that path has 12.7 ps to spare from the
400 ps input budget; the report's miss comes from the unbuffered fan-out of
fill_data. The estimate's worst, miss_hold to its port, counts the depth of
the clock tree against the output, which the mean-arrival budget of
sign-off takes back::

   Path from fill_data[63] to u_decoder.g_shared.operand[0][2][14]$_DFF_P_/D:
     starts at 197.945, arrives at 946.407, is needed at 959.110, slack 12.703

In the filter, res_valid is gated by rst_n, so rst_n to res_valid is a path
from port to port. The budgets of 300 ps in and 600 ps out leave it 70 ps,
which the estimate, with its tree depth, finds 25 ps short. The pop select
behind res_ready has 35.6 ps by the estimate. Registering the reset in the
filter, or taking res_valid from a flop that reset clears, would remove the
port-to-port path.

In the top, the estimate's worst ends at the reset gate of the acknowledge
synchroniser, where the raw ring reset arrives through the test-mode
bypass; that path exists only in test mode, under its own bound of 5 ns.
The lookup address sums (tile row times pitch plus base) are the real worst,
30 ps short before buffering.

Equivalence
-----------

Each synthesized netlist was proved equal to its RTL with scan_en held at 0,
the SRAM macros and the partitions compared at their pins. All three
proofs ended with a pass.

Not checked
-----------

Synthesis does not time hold, so the partitions' early input budget of
-65 ps is first tried at placement. Scan is inserted after placement, so
scan_out is still tied low and scan_in unread. The top was timed with the
partitions as black boxes whose pin times are guesses; its paths into and
out of them wait for the placed views.
