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

Eight-lane derivative
---------------------

The derivative's plan was read against the released records before its RTL,
and the registered write of the data SRAMs was then reviewed from the
requirements, the plan and the specification alone, by working cycle-by-cycle
cases through it: a lookup of the new block right after the store, fills of
one plane back to back, a second plane's fill while a word waits, holds from
another bank or the filter around the write, sweeps and resets with a word
unwritten, scan shift, and the late change. Rows DD-1 to DD-5 come from the
first reading and DW-1 to DW-3 from the second. Every case that the second
reading found safe is listed after the table, with the test that runs it.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DD-1
     - Moving the row pass into the beat load: the fill\_ inputs arrive
       430 ps into the cycle, the eight-lane trial's beat load had 11.9 ps
       at a 400 ps budget, and one lane pass costs about 114 ps, so the load
       misses by about 100 ps.
     - high
     - Struck. The decoded word ends at the bypass register on the normal
       clock leaves, and the data SRAM is written from it at a later held
       edge, with forwarding to lookups of that {set, way}.
     - The derivative bank's timing at SS in RVT and LVT alone (bank
       route-6: +23.4 ps at placement, +25.7 ps in sign-off, 0% SLVT); the
       locked bench's decode run at eight lanes.
   * - DD-2
     - Splitting a full pair's two cycles between the beat load and the
       decoder needs twelve lanes, about 570 um2 more placed cells and a
       wider beat register: a die of about 12,940 um2 at 50%, over the goal
       of 12,400.
     - medium
     - The same as DD-1: the registered write adds 30 registers and no lane.
     - Utilization check (bank route-6: 49.8% on the final layout) and the
       sign-off die area goal of txs_bank_l8 (11,112 um2).
   * - DD-3
     - The plan's floorplan put the filter between the bank columns, which
       leaves 65 um between the columns against the 12 um channel limit.
     - medium
     - The plan follows the released arrangement: both columns face one
       channel and the filter stands east of column B. The derivative keeps
       it with wider columns and a narrower west strip.
     - Channel check on txs_top_l8 (11.54 um at most, top route-5).
   * - DD-4
     - The eight-lane logic is built only at eight lanes, so it needs its
       own bench, mutants and coverage; run after the released product's,
       they add about 12 minutes to the landing check.
     - medium
     - The landing check runs both products side by side.
     - The landing check's time on a clean clone with an empty build
       folder: 10 min 17 s for both products at 07948a1, beside two
       sign-off runs of tops.
   * - DD-5
     - The plan's bank power density matched no released outline, and the
       derivative's size of about 111,000 cells holds only when counted as
       the released 95,145 is (taps, tree and hold buffers included).
     - low
     - The figures name their count; the specification gives the measured
       ones.
     - make report-cells on the derivative's final layouts: 105,821 cells
       with taps, tree and hold buffers, 90,815 without them, and 16
       macros (bank and top route-6).
   * - DW-1
     - Read from the specification's wording: a lookup that missed luma
       while a flat chroma pair also decodes has its luma word written to
       the SRAM at the held edge after the luma store, which clears the
       pending bit; if the texel select then read the SRAM, the release
       would show the unknown output of a write edge. The same follows from
       a second bank's miss or a full result buffer holding one edge longer.
     - high as worded, none in the design
     - The texel select takes a plane that missed from the bypass register
       whatever the pending bit says, which the RTL already did; the
       specification now says so, and that the first edge that is not held
       (not the next edge) restarts the pipeline.
     - Write miter (registered against direct write on one bank at eight
       lanes, four million random cycles on each revision, holds by other
       banks and by the filter at the release: 3,376 and 1,218 luma writes
       on seed 1), and the write rules proof.
   * - DW-2
     - Late change: after a sweep, block X fills way 0 under one select; a
       lookup of X under the other select finds way 0 stale and way 1
       invalid. The specification ranked the stale rule only above the
       not-recently-used bit, so the invalid way could be read as the
       victim and X would sit in both ways.
     - low
     - The specification ranks the stale way above the invalid-way choice
       too, as the late change's RTL already does (its victim is the stale
       way whenever one matched).
     - Stale rank test on the patched RTL at four and eight lanes: an
       allocation under a stale match in way 0 with way 1 invalid replaces
       way 0 in the tag word and the data SRAM, and the test fails with the
       invalid way ranked first (bench record, Stale way before an invalid
       way).
   * - DW-3
     - After scan shift every register and SRAM word holds shifted data;
       with eight lanes a pending bit and its {set, way} would write scan
       data into a data word at the first held edge, and a hit there would
       be forwarded.
     - low
     - The specification states that scan shift leaves all state undefined
       and that a core reset of its minimum length, with its sweep, must
       come before functional traffic. The reset clears the pending bits.
     - Scan shift simulation through every chain, then the four-state
       reset check.

Cases of the second reading that hold as specified. Each is run by the
write miter (the registered against the direct write on random ports) and
its rules are proved by the write rules proof (bench record, registered
write at eight lanes), unless another test is named:

* A lookup behind the missing one hits the new block at the first unheld
  edge, reads the stale word and is forwarded; with another bank holding
  from that edge, its hit blocks the write and it is forwarded at the
  release.
* Two luma misses in a row in one bank, into the same set and the other
  way: the second miss's own hold gives the held edge that writes the first
  word, long before the second beat can load.
* The same block twice: the second lookup hits after the allocation's tag
  read and is forwarded. With the late change and the other select it
  misses, and the old word is written one edge before the tag write.
* A word of one plane pending while the other plane decodes: the planes
  have their own bypass registers and SRAMs.
* A full chroma pair's Cb step, which loads half of the bypass register one
  edge before the store, comes at least two edges after the miss, whose
  first held edge has written any older chroma word.
* The storing edge is always held, by the bank's own miss_hold; a store
  never meets a pending word.
* A hold that ends at the next edge with a hit waiting leaves that edge to
  the read.
* A sweep or a core reset with a word unwritten: the pending bit clears,
  every tag is invalid, and the stale SRAM word is never reached.
* An SRAM word read before its first write after power-up is forwarded or
  belongs to a miss.
* The path from the hold\_ pins to the data SRAM's write enable and address
  is timed like every path from those pins, from their 400 ps input budget.

Spare cells and the metal-only late change
------------------------------------------

The plan for spare cells in every level, and for the late change made from
them in metal and via layers alone, was read against the requirements and
the released records before the spare insertion and the ECO script were
written. The compare region (about 165 um2) holds the compare logic, the
spare gates with their ties and the spare flops; the new registers on the
data stage's gated clock are consistent with scan shift, the clock gate's
test enable and the held fill write; unused spares are outside every compare
point of the equivalence proofs. Five faults:

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC-1
     - The plan named no configuration for the four-lane top with the late
       change, so a metal-only claim for the top would rest on nothing.
     - medium
     - txs_top_eco and txs_top_l8_eco are signed off as configurations of
       their own. Their top DEF is the base one, so a [frozen] table there
       would compare the base layout with itself, which the sign-off
       command refuses; the ECO banks keep base_layers in theirs.
     - Sign-off of txs_bank_eco and txs_bank_l8_eco with base_layers in
       [frozen], and of both ECO tops; make mask-diff on each product's bank
       and top GDS (every mask below M1 the same, M1 to M5 differ). The
       tops' [frozen] check is a pending 'tool:' row.
   * - SC-2
     - Spares inserted after the first global placement would miss the
       chains, the floorplan check and the landing check's placed design:
       a chain at 997 flops there goes over 1,000 at sign-off, and the scan
       shift simulation's chain list no longer matches the layout.
     - medium
     - Spares are inserted at the first global placement, before the chains
       are stitched, and the constraints are read again after them.
     - The floorplan check in the landing check (spares, ties, types and
       clocks of every cluster and of the compare region, every flop on a
       chain of at most 1,000), check-floorplan-spares-bad, and the scan
       shift simulation on the final layouts.
   * - SC-3
     - Spares in the filter and the tops serve no requested change and open
       the shared filter and both tops again.
     - low
     - Not taken. A level without spares needs a full mask set for any fix
       after the base has gone out, the tops are laid out again over the
       new banks anyway, and the filter's spares take 8.8 um2.
     - Utilization check (the filter at 58.2% at placement, 57.7% without
       its spares) and the filter's sign-off.
   * - SC-4
     - A 1% spread cannot keep a spare of every type within 20 um: the top
       strip would get under two spares a cluster of about twelve types,
       and no ring_clk spare flop would exist for a fix in the ring domain.
     - low
     - A cluster is one full type set with its tie; the grid pitch follows
       from the number of clusters, and the specification gives the
       distances that result. The ring node gets a cluster with ring_clk
       flops.
     - The floorplan check's count of clusters, types and flop clocks in
       each level, and its distances from the logic cells to the nearest
       spare of each type (specification, section Spare cells).
   * - SC-5
     - The derivative's plan gave a bank 121 to 127 um wide, which within
       the fixed 502.2 um outline would push the channels past 12 um.
     - low
     - The derivative was built 117.18 um wide with a 194.08 um strip and
       11.5 um channels, and the plan gives those figures.
     - Channel check on txs_top_l8.
