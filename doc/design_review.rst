Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault that a case showed, with the fix that the
specification now carries and the test or run that covers it. Rows R2-1 to
R2-5 come from a second reading of the plan and the requirements, in which
nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A request offered just before the first held edge is taken while the
       request register is held and is lost; the held result register shows
       one sample at every held edge, and back-pressure stops nothing.
     - high
     - Two-entry request buffer with a registered req_ready outside the held
       group; four-entry result buffer on the free-running clock whose full
       flag (stall_full) is a fifth hold input.
     - Bench run misses: streaming misses with random res_ready and
       fill_req_ready; the scoreboard checks every sample once and in order.
   * - DR-02
     - The global hold path came to about 1,025 ps with derate, uncertainty
       and skew.
     - high
     - The OR sits at each partition's hold\_ pins, the stage clock gates sit
       beside their flops; 800 ps, 840 ps derated, against 920 ps.
     - Flat timing of the hold\_ paths at the first top placement (+251.6 ps
       worst, run place-1); after routing, the flat timing check (+124.2 ps
       at SS on bank route-15, filter route-12, top route-15).
   * - DR-03
     - Writing the victim way without a mask overwrites the other way with
       another set's entry or zeros.
     - high
     - Allocation reads the missing set again, writes the merged word, then
       reads the waiting lookup's set again.
     - Bench run misses: directed and random evictions on one set, and a
       hit on the surviving way after a miss into a full set.
   * - DR-04
     - The macros' read ports do not hold through a hold, so held texels and
       tag words become unknown.
     - medium
     - While held, every macro not being written reads its waiting address
       on every edge; the project's macro models keep the read port unknown
       after an edge without a read.
     - Bench run misses: fill delays of 20 to 60 cycles while the other
       banks wait; the four-state reset check.
   * - DR-05
     - Tag valid bits power up unknown, and a reset during a miss leaves an
       allocated way valid over the old block's data.
     - high
     - A tag sweep after every core reset, on commit-invalidate and on a
       window change; the memory side is reset with the core.
     - Bench run reset: a core reset in the middle of a miss, memory
       rewritten, then the same block; the four-state reset check.
   * - DR-06
     - With a toggle handshake a reset of either side commits reset values
       or stale staging, and writes after a commit tear the copy.
     - high
     - Snapshot registers without reset, a four-phase handshake resetting
       to 0 on both sides, and a pending commit.
     - Bench run handshake: a core reset at every core-cycle offset of a
       commit, a ring reset at every ring offset, and a write after a commit
       while a miss holds the drain.
   * - DR-07
     - Chroma planes in different windows alias in the 21-bit chroma tags.
     - high
     - One chroma window for the unit and a tag sweep when it changes.
     - Bench run window: descriptors with equal chroma offsets, window
       changes quiet and under traffic, commit-invalidate.
   * - DR-08
     - Six lanes cannot decode a block in 8/6 cycles.
     - medium
     - DECODER_LANES is 2, 4 or 8.
     - Bench run timing: cycles from each fill beat to the result for flat
       and full luma and chroma fills.
   * - DR-09
     - At about 2.5 W/mm2 a point feed per bump drops about 4% at the top.
     - medium
     - Wide M8 and M9 straps, feeds along the straps under 16 um pads, the
       3% shared as 2.5% for the top and 0.5% for each partition.
     - Sign-off ir check at each level: bank 0.40%, filter 0.24%, top
       2.02% at the power of the sustained hits (bank route-15, filter
       route-12, top route-15, release run).
   * - DR-10
     - Each of a bank's 528 macro inputs needs 55 ps of hold at the fast
       corner, which would crowd 1,000 to 2,600 hold buffers in front of the
       densest pin band.
     - medium
     - Macro clock offset from the register tree (made early by R2-4), and a
       keep-out in front of that pin band sized for the buffers left.
     - Hold buffer count per bank after repair (route-15: 34, none in front
       of an SRAM input; hold buffer check).
   * - DR-11
     - A bank's tex\_ flop into the filter's gather flop is 20 to 28 ps short
       of hold at the fast corner on about 390 bits.
     - medium
     - Every partition input carries a minimum input delay of about 65 ps,
       later its sender's own (PC-1).
     - Flat hold timing at the fast corner: texel crossings +124.1 ps at
       worst (top route-15).
   * - R2-1
     - A second commit during a long drain only set a pending bit; later
       writes then changed staging, and the pending commit carried a mix of
       old and new fields.
     - high
     - Two snapshot buffers: a commit during a transfer copies staging into
       the other buffer at once, and a later commit replaces that copy.
     - Bench run commits: a drain held by res_ready, a second commit,
       later writes, and a third commit replacing the second.
   * - R2-2
     - A core reset while the ring holds its request high deadlocks: each
       side waits for the other to be idle.
     - high
     - The core serves a request that is high after its reset; only the
       ring waits for idle.
     - Bench runs handshake and commits: core resets of several lengths
       while the ring holds its request.
   * - R2-3
     - A ring reset during the core's drain lets the old acknowledge
       complete a new commit, which is then lost.
     - high
     - The core watches the synchronised request while it drains and drops
       the commit if it falls.
     - Bench runs handshake and commits: ring reset during a blocked
       drain, then a new commit with its own values.
   * - R2-4
     - Clocking the macros 50 ps after the registers adds 50 ps to the hold
       needed at every macro input.
     - medium
     - The macros are clocked about 50 ps before the register leaves, from
       an earlier point of the tree.
     - Clock tree stage and the hold buffer count per bank (not yet built).
   * - R2-5
     - With the later change, a block filled into both ways with different
       table selects returns stale texels after a second reallocation.
     - medium
     - The later change takes a way whose tag matches with the other select
       as the victim; blocks not looked up between two reallocations still
       need an invalidate.
     - Bench run qsel (case qsel_r25) on the revision with the change,
       which fails on the base RTL and on the change without its victim
       rule.
   * - PC-1
     - Every partition input carried one minimum input delay of -65 ps,
       which left out the sender's clock-to-output and the top's wire: 2,502
       hold buffers in each bank and 956 in the filter, and +207.8 ps of
       flat hold on the texel crossings.
     - high
     - Each input's minimum delay is its sender's earliest arrival at FF less
       the skew across levels and the clock OCV.
     - Hold buffers by class before and after, and flat hold at FF in both
       modes (bank route-15, filter route-12, top route-15: 34, 40 and 172
       hold buffers, flat hold +9.4 ps; the hold budget and scan timing
       records).
   * - PC-2
     - Clocking the macros after the registers adds to their 55 ps of hold.
     - high
     - The macros are clocked about 50 ps early (R2-4).
     - SRAM clock offsets and hold buffers at SRAM inputs in the bank's
       routing record (none at SRAM inputs in route-15).
   * - PC-3
     - The 30 ps skew and 300 ps insertion budgets of the core clock were
       applied to the 10 ns ring clock.
     - low
     - The ring clock takes the same shares of its period: 300 ps of skew
       and 3 ns of insertion.
     - Clock tree check (top route-15: 210.4 ps of insertion and 9.0 ps of
       skew).
   * - PC-4
     - The core clock port on the west edge was 350 to 540 um from the
       partitions' clock pins.
     - low
     - clk enters on the north edge above the channel between the bank
       columns and drives planned trunks.
     - Clock tree check, flat insertion and skew (top route-15: 278.1 ps
       and 10.0 ps at the top's registers, 279.5 to 285.7 ps in the banks).
   * - PC-5
     - Scan data was timed into the first flop of each chain at 1 GHz in
       the functional mode, where scan_en is low: the kit's SI checks
       include one without a condition on SE, which case analysis leaves.
       The bank's scan inputs kept about 15 ps between hold and setup and
       needed a 12 ps hold margin on every flop.
     - medium
     - The functional constraints cut setup at every SI pin and keep hold;
       the shift mode times scan data from the top's shift budget
       (4250 ps at a partition's scan ports). The margins went.
     - Scan data check (SE low at every cut pin, in each partition and
       flat) and the scan timing record (bank route-15: scan_in hold
       +25.9 ps at FF, was +3.4 ps).
