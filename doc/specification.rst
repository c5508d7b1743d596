Roseroot-TXS specification
==========================

Roseroot-TXS is the YCbCr sampling path of one GPU texture unit. It takes a
sample request with a descriptor index and luma coordinates u, v, finds the
2x2 luma and 2x2 chroma footprints, looks their blocks up in four cache
banks, decodes missing blocks from the fill port, filters luma and
upsampled chroma bilinearly and converts the result to RGB with a
programmable matrix. Hits flow at one sample per cycle. A miss in any bank
holds the whole pipeline until its block is decoded.

The design is built in the ASAP7 kit for a 1.0 GHz core clock at the slow
corner (0.63 V, 100 C). Ports and registers are listed in the interface
document; this document says what happens behind them. The reference model
in ``model/txs_model.py`` implements every rule below bit for bit.

Levels
------

============  ======================  ======  =====================  =========
Level         Module                  Copies  Macros in each copy    Clocks
============  ======================  ======  =====================  =========
bank          txs_bank                4       4 SRAMs                clk
filter        txs_filter              1       none                   clk
top           txs_top                 1       the five partitions    clk,
                                                                     ring_clk
============  ======================  ======  =====================  =========

The sizes were first planned at 20,000 cells for each bank and for the
filter and 12,000 for the top's own logic, about 112,000 in all. The first
synthesis (runs/, synthesis record) gave about 10,100 cells for a bank with
four decoder lanes, 6,000 for the filter and 15,500 for the top's own logic
(4,312 of its flops hold the configuration three times: staging, the two
snapshot buffers and the core's copy), about 62,000 in all with the 16 SRAM
macros. These are now the planned sizes. The decoder lane count
DECODER_LANES (2, 4 or 8) is the parameter that moves the bank's size. Eight
lanes (14,200 cells) were built first and routed, and their last stage, two
chained transforms and the clamp ahead of the data SRAM's write pins, needed
SLVT cells in 37% of the bank under the early SRAM clock. Four lanes halve
that stage. Each partition has one clock. The ring clock domain, the
ring node and the only clock-domain crossings are in the top's own logic.

Surfaces and blocks
-------------------

A surface has a luma plane and two chroma planes (Cb and Cr) of half the
width and height (4:2:0). Each plane is stored as 4x4 blocks of 8-bit
samples, each compressed to 64 bits (2:1). Blocks are grouped in tiles of
2x2 blocks. The luma width and height are multiples of 16 texels, so the
chroma planes are whole tiles too.

The tile index of a tile is ``base + ty * pitch + tx`` for tile column tx
and tile row ty, with the descriptor's base and pitch of that plane; luma
tile indices are 37 bits and chroma tile indices 26 bits, both modulo their
width. Within a tile, block (bx, by) has the bank number
``{by[0], bx[0]}``. The luma block address is ``{tile, bank}`` (39 bits) and
the chroma pair address ``{tile, bank}`` (28 bits) inside the chroma
window. Because the two low bits of every block address are
``{by[0], bx[0]}``, the blocks of any 2x2 footprint lie in four different
banks, also where the footprint wraps round or is clamped at a surface edge.
Each bank therefore looks up at most one luma block and one chroma pair for
each sample.

All chroma planes lie in one 4 GB chroma window, set by a register of the
unit. A chroma pair address holds 28 bits: the chroma tag keeps 21 of them,
the set and the bank the other 7, so there is no room for more, and two
windows would alias in the tags. A change of window therefore sweeps the
tags.

Block format
~~~~~~~~~~~~

A compressed block is 64 bits. Bit 63 selects the mode.

=======  ==========  ===========================================
Bits     Flat (0)    Full (1)
=======  ==========  ===========================================
63       0           1
62:59    ignored     qp, quantizer index
58:51    ignored     DC, unsigned
50:36    ignored     coefficients z1 to z3, 5 bits each, signed
35:12    ignored     coefficients z4 to z9, 4 bits each, signed
11:0     [7:0] is    coefficients z10 to z13, 3 bits each, signed
         the value
=======  ==========  ===========================================

The signed coefficients are two's complement, z1 in the highest field
(bits 50:46) down to z13 in bits 2:0. Coefficients z14 and z15 are zero. A
flat block decodes to its value in all 16 samples.

A full block is decoded in four steps.

1. Unpack: coefficient zk goes to frequency position (r, c) by the zigzag
   order (0,0) (0,1) (1,0) (2,0) (1,1) (0,2) (0,3) (1,2) (2,1) (3,0) (3,1)
   (2,2) (1,3) (2,3) (3,2) (3,3), where r is the vertical and c the
   horizontal frequency.
2. Dequantize: ``W[0][0] = DC * 64``; every other ``W[r][c] = z * step``,
   with step taken from the surface's table (qsel) at index qp:

   =====  ===============================================================
   qsel   step for qp = 0 to 15
   =====  ===============================================================
   0      1 2 3 4 5 6 7 8 10 12 14 16 20 24 28 32
   1      2 4 6 8 10 12 14 16 20 24 28 32 40 48 56 64
   =====  ===============================================================

3. Inverse transform: a row pass takes each row W[r][0..3] to H[r][0..3],
   then a column pass takes each column H[0..3][x] to Y[0..3][x], both with
   the four-point transform below (``>>>`` is an arithmetic shift, rounding
   towards minus infinity).

   ::

      e = a + c          f = a - c
      g = (b >>> 1) - d  h = b + (d >>> 1)
      out = (e + h, f + g, f - g, e - h)

4. Round and clamp: sample (x, y) is ``clamp((Y[y][x] + 32) >>> 6, 0, 255)``.

Dequantized values fit 16 signed bits, row results 18 and column results 20,
so no step overflows at those widths. A decoded block is 128 bits with
sample (x, y) in byte ``4y + x``. A decoded chroma pair is 256 bits, Cb in
the lower half and Cr in the upper.

Sampling
--------

Footprint
~~~~~~~~~

For a request (u, v) on descriptor d, with u and v unsigned 16.8:

* luma: ``xs = u - 128`` (signed), ``x0 = xs >>> 8``, ``x1 = x0 + 1``,
  weight ``wx = xs[7:0]``; y0, y1 and wy likewise from v.
* chroma: the same with ``u >> 1`` and ``v >> 1`` in place of u and v,
  giving cx0, cx1, cwx, cy0, cy1 and cwy in chroma texels.

Each coordinate is then brought inside its plane of size N texels
(N = 16*(width16_m1+1) for luma x, half that for chroma x; heights alike):

* clamp: below 0 gives 0, N or above gives N-1.
* wrap: -1 gives N-1; N or above gives the value minus N, and N-1 if that is
  still N or above.

Wrap is a true repeat for coordinates below N. The four positions of a
footprint are p = 0 (x0, y0), 1 (x1, y0), 2 (x0, y1), 3 (x1, y1). Position p
of a plane is texel index ``4*(y & 3) + (x & 3)`` of block
``(x >> 2, y >> 2)``, looked up in bank ``{by[0], bx[0]}``.

Filter and colour conversion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each plane (Y with wx, wy; Cb and Cr with cwx, cwy) and its texels
t0 to t3 at positions 0 to 3:

::

   h0 = t0 * (256 - wx) + t1 * wx
   h1 = t2 * (256 - wx) + t3 * wx
   value = (h0 * (256 - wy) + h1 * wy + 32768) >> 16

The matrix ports are registered on entry to the filter. The colour
conversion takes ``d = (Y - off0, Cb - off1, Cr - off2)`` as
9-bit signed values, and for each output r (R, G, B):

::

   s = coef[r][0]*d0 + coef[r][1]*d1 + coef[r][2]*d2 + 128
   out = clamp(s >>> 8, 0, 255)

with the signed 12-bit coefficients and 8-bit offsets of the registers. The
result is ``{tag, R, G, B}``.

Pipeline and hit latency
------------------------

Edge 0 is the clk edge at which req_valid and req_ready are both high. On a
hit with no hold, each edge loads these registers:

====  =======  ==========================================================
Edge  Level    Registers loaded
====  =======  ==========================================================
0     top      request register
1     top      descriptor read; per plane the tile rows and columns of the
                footprint after wrap and clamp, sorted by block parity, the
                low three bits of each texel coordinate, base, pitch and
                three times the pitch; weights, tag and qsel
2     top      tile indices (base + ty * pitch + tx, two bits of ty at a
                time) and bank steering into the lookup registers (lkp\_),
                side data of the sample
3     bank     tag SRAMs read, lookup in the tag stage
4     bank     tag compare and way select done, data SRAMs read, miss flags
5     bank     texel select into tex_luma and tex_chroma
6     filter   gather from the four banks
7     filter   horizontal sums h0, h1 of Y, Cb and Cr
8     filter   vertical sums, rounded
9     filter   matrix products
10    filter   sums, rounding and clamp
11    filter   head of the result buffer: res_valid, res_data
====  =======  ==========================================================

The hit latency is therefore 11 cycles against the bound of 13. The request
buffer and the result buffer are bypassed when empty. A request that waits
in the request buffer (after a hold) adds one cycle for each edge that it
waits there; a result that waits in the result buffer adds the cycles that
res_ready is low. The side data of a sample (tag, four weights, valid) goes
from the top's lookup stage through three more registers in the top
(edges 3 to 5) to the filter's smp\_ ports, so it meets its texels at
edge 6.

The critical path of the bank is the tag compare in the tag read cycle: tag
SRAM clock-to-output (218 ps, 240 ps with its 10% derate), two compares and
the way select, the data SRAM address mux, the wire to the data macro and
its setup (50 ps, 55 ps derated), against 1,000 ps less 30 ps of
uncertainty and the 5% late derate on cells and nets. Both ends are macros
on one clock.

Cache banks
-----------

Each bank has four single-port SRAMs, each behind a wrapper module.

============  ================  =========  ==================================
Use           Macro             Words x    Word
                                bits
============  ================  =========  ==================================
luma tags     fakeram7_128x64   128 x 64   way 0 [31:0], way 1 [63:32]
chroma tags   fakeram_32x46     32 x 46    way 0 [22:0], way 1 [45:23]
luma data     fakeram_256x128   256 x 128  decoded block, index {set, way}
chroma data   fakeram7_64x256   64 x 256   decoded pair, index {set, way}
============  ================  =========  ==================================

A luma way is {valid[31], spare[30], tag[29:0]} and a chroma way
{valid[22], spare[21], tag[20:0]}. Luma sets are tile index bits 6:0 and
tags bits 36:7; chroma sets are bits 4:0 and tags bits 25:5. The spare bit
of each way is written 0 on every fill and is not read (it is kept for a
later change of the compare).

The macros have no bit mask, so every write is a whole word. Their read
port shows the addressed word after every edge with chip enable and write
enable low, and is unknown after any other edge. The design never relies on
a read port holding its value.

Lookup
~~~~~~

At edge 3 the tag SRAMs read the sets named on the lkp\_ ports and the
lookup enters the tag stage. At edge 4 each valid plane compares both ways
(valid and tag equal); a hit reads the data SRAM at {set, way} and moves the
lookup into the data stage. At edge 5 the texel select takes, for each
enabled position p, byte ``pos_idx[p]`` of the decoded block (Cb and Cr
from the two halves of the pair) onto tex\_; disabled positions and planes
give 0. The filter ORs the four banks' tex\_ buses per position, since
exactly one bank serves each position of a valid sample.

Victims
~~~~~~~

Each set has a not-recently-used bit in flops, naming the way to evict
next. A hit on way w sets it to 1-w (written one edge after the compare,
from the data stage, which changes no victim choice because the next
allocation reads the bit at least two edges later); an allocation into way
w sets it to 1-w. The victim is way 0 if way 0 is invalid, else way 1 if way 1 is
invalid, else the way that the bit names. Reset and every sweep clear the
bits to 0.

Misses and the global hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

A plane that misses at edge 4 sets its outstanding flag (miss_luma or
miss_chroma, with its tile index on fill_luma_addr or fill_chroma_addr) and
the bank's miss_hold flop. miss_hold of the four banks and stall_full of the
filter reach the hold\_ ports of all five partitions in the next cycle, and
each partition and the top OR the five bits at those ports. The OR drives
the enables of the stage clock gates, which sit beside their flops. Edge 5
is the first held edge everywhere: the missing lookup waits in the data
stage and the one behind it in the tag stage. No hit is served under a
miss.

The bank allocates on the miss by a read, modify and write of the tag word:

======================  ===================================================
Held edge               Tag SRAM of the missing plane
======================  ===================================================
first                   reads the missing set again
second                  writes the word with the victim way replaced by
                        {valid 1, spare 0, tag}, the other way unchanged
third                   reads the set of the lookup in the tag stage
later                   reads that set again on every edge
======================  ===================================================

While the hold is up, every SRAM that is not being written reads its
waiting address again on every edge (the tag SRAMs the tag stage's set, the
data SRAMs the data stage's {set, way}), so each read port shows the
waiting word when the pipeline restarts. A data SRAM whose plane missed
reads its set and the way register, or the victim way at the storing edge,
and its output is not used. miss_hold stays high until the
allocation's three edges are done and every outstanding plane of the bank
is decoded.

Fills
~~~~~

The top serves the outstanding flags in order (bank 0 to 3, luma before
chroma) on fill_req, one request for each rising flag, and keeps a FIFO of
the (bank, plane) of each request. Each fill_rsp beat is registered in the
top and, at the next edge, taken by the named bank into the beat register of
that plane. The bank's decoder takes one block or pair at a time, in the
order the beats arrived, and needs these cycles from the edge that loads
the beat register to the edge that stores the decoded block:

==================================  ============================
Fill                                Cycles
==================================  ============================
flat luma block                     1
full luma block                     8 / DECODER_LANES
chroma pair, both blocks flat       1
chroma pair, either block full      16 / DECODER_LANES
==================================  ============================

Each beat is unpacked and dequantized as it is loaded into its beat
register (every step is 1, 3, 5 or 7 times a power of two, so this is a
shift and an add), which keeps the multiply off the path into the data SRAM.
A lane does one four-point inverse transform a cycle; the rows of a block
must finish before its columns, so DECODER_LANES is 2, 4 or 8. The design
uses 4 (runs/, bank routing record); a full luma block then takes two cycles
and a full pair four. The count is defined once for the RTL, the bench,
synthesis and the layout (TXS_DECODER_LANES in rtl/txs_lanes.svh). A beat that
waits for the decoder starts at the edge that stores the previous block,
and its decode time counts from there.

At the edge that stores the decoded block, the bank writes it to the data
SRAM at {set, victim way}, keeps it in a bypass register for the waiting
lookup, and clears the plane's flag; miss_hold falls at the same edge if
nothing else is outstanding. The first edge that is not held restarts the
pipeline, and the texel select takes that plane from the bypass register,
which keeps the block until the plane's next store. Each beat is
dequantized with the qsel of the lookup that waits in the data stage, which
is the lookup that missed. Counted at the
ports, a sample whose only miss is one luma block leaves on res_data
``8 + t`` cycles after the edge that accepted its fill beat, where t is the
decode time above (9 for a flat block), when the result buffer is empty and
res_ready is high.

Registered write with eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-lane derivative decodes a full block in one cycle, so the row
pass, the column pass and the clamp sit in one cycle. Ahead of the data
SRAM's write pins, which are clocked about 50 ps before the registers (see
Clock tree), that cycle needs SLVT cells in over a third of the bank. With
eight lanes the decoded word therefore ends at the plane's bypass register
on the normal clock leaves, and the data SRAM is written from that register
at a later edge. The bypass register is loaded at exactly the edges given
above, so the decode times, the fall of miss_hold and every port stay as
they are. With two or four lanes the design is built as described above,
without this logic.

Each plane keeps a pending bit and the {set, way} of the word in its bypass
register:

* The edge that stores a decoded block sets the pending bit and takes the
  {set, victim way} of the allocation. The SRAM only reads at that edge.
* The SRAM is written from the bypass register at the first held edge at
  which the pending bit is set and the plane's data stage does not hold a
  valid hit (a valid lookup whose compare hit in that plane; a lookup that
  missed never counts, even after its block is stored). The pending bit
  clears there. A hit waiting in the data stage
  needs the SRAM's output at the edge that releases the hold, which can be
  the very next edge, so that edge is left to the read. An edge that is not
  held is never used, because the lookup entering the data stage reads the
  SRAM at it.
* The bank keeps the address of the SRAM's last read, loaded at every edge
  that reads the SRAM and never reset. While the pending bit is set and
  that address is the pending {set, way}, the SRAM's output is stale, and
  the texel select takes the plane from the bypass register, as for a miss.
  A valid hit is always preceded by a read of its own {set, way}, at the
  edge where it entered the data stage or at a held edge since, so this
  covers every lookup that hits the new block before it is written.
* A plane that missed takes the bypass register whatever the pending bit
  says. Its own word may be written to the SRAM while the hold lasts (the
  chroma pair still decoding, or another bank or the filter holding), and
  the bypass register still holds it at the release.
* The pending bit, its {set, way} and the last read address are on the
  free-running clock, since they change at held edges.
* Reset and lkp_sweep clear the pending bit. Every tag is invalid after
  either, so the word is never needed again and is never forwarded.

A word never waits past the next miss of its plane in that bank. That miss
leaves its lookup waiting in the data stage without a hit in the plane, and
its first held edge (the allocation's read of the tag SRAM) is held by the
bank's own miss_hold, so the word is written there, before the miss's fill
beat can load. The next store of the plane, and with a full chroma pair the
Cb step that loads half of the bypass register a cycle earlier, therefore
never meet a pending word. A hold raised by another bank or by the filter
changes nothing in this: the rule looks only at the plane's own data stage.
The late change does not touch this logic either. Its victim rule and its
select bit act on the tag word, and a lookup that hits a way with the other
select is a miss, which writes any pending word before the allocation
replaces the tag.

Tag sweep
~~~~~~~~~

Tags power up unknown. After every core reset, and on lkp_sweep, each
bank writes all 128 luma and all 32 chroma sets with both ways invalid, one
set a cycle (128 cycles), and clears its not-recently-used bits; miss_sweep
is high throughout. After reset the writes take the first 128 edges out of
reset; after lkp_sweep, miss_sweep rises at the edge that samples the pulse
and the writes take the next 128 edges. The top pulses lkp_sweep when it
applies a commit-invalidate, or a commit whose chroma window differs from
the one in use, and keeps req_ready low while any bank sweeps and on the two
edges around the pulse.

Result buffer and back-pressure
-------------------------------

The result buffer has four entries on the free-running clock. It takes the
output of the sums stage at every edge that is not held. stall_full is a
flop set when the buffer will hold four entries after the edge, and holds
the pipeline like a miss from the next edge on. res_valid is the buffer's
head and is low in reset. A result written into an empty buffer appears on
res_data after the same edge.

Request buffer
--------------

The request buffer has two entries outside the held group. A request is
taken into the request register directly when the buffer is empty and the
pipeline advances, else into the buffer. req_ready is a flop, high after an
edge when the buffer holds at most one entry, the core is out of reset, no
bank sweeps and no commit is draining or copying.

Configuration commit
--------------------

Ring writes go to staging registers in the ring domain. Two snapshot
buffers, without reset, carry a commit to the core, so that writes that
follow a commit never reach it.

* A commit that arrives while the handshake is idle copies staging into the
  buffer not named by the select bit, flips the select bit and raises the
  request.
* A commit that arrives while a transfer is in progress copies staging into
  the other buffer at once and sets the pending bit; a later commit
  replaces that copy, which sweeps the tags when applied if the later commit
  or any that it replaced was a commit-invalidate. When the handshake is
  idle again the ring flips the select bit and raises the request for it.
* The handshake is four-phase. The ring raises the request only when its
  synchronised acknowledge is 0, and lowers it when the acknowledge is 1.
  The core, on seeing the synchronised request at 1, stops accepting
  requests, waits until the request buffer and every pipeline stage up to
  the sums stage are empty, copies the snapshot that the select bit names,
  raises the acknowledge and lowers it once it sees the request at 0. If
  the request falls while the core is draining, the core drops the commit
  without copying or acknowledging.
* Both synchronisers have two flops and reset to 0 with their own domain.

Resets of one domain:

* Core reset: the core's registers and the tags return to their reset state,
  outstanding fills are dropped (the memory side is reset with the core),
  and the tags are swept. A request that the ring holds high after the core
  reset is served as a new commit, since the snapshot is still stable.
  Configuration reads 0 until a commit is applied.
* Ring reset: the request, the pending bit and the packet parser clear;
  staging and snapshot data are kept. A commit that the core has not yet
  copied is dropped, because the core sees the request fall. One the core
  has copied is complete, and the ring waits for the acknowledge to fall
  before raising a new request.

At power-up the ring's request flop holds an unknown value until the ring
reset acts. The core cannot tell it from a request that stayed high through
a core reset alone (which it must serve), so the power-up sequence keeps
rst_n low until ring_rst_n is released (interface document, section Reset).

The minimum lengths (interface document, section Reset) cover the two
synchroniser stages and the reset pipeline of each domain, and a ring reset
of four ring_clk cycles holds the request low for about 40 core cycles, far
more than the two the core needs to see it.

Clocks, resets and modes
------------------------

=========  ========  =============================  ====================
Clock      Port      Period                         Where
=========  ========  =============================  ====================
clk        clk       1.0 ns (func), 10 ns (shift)   everywhere
ring_clk   ring_clk  10 ns                          top, ring node only
=========  ========  =============================  ====================

Uncertainty is 30 ps for setup and 10 ps for hold, in both modes. Setup is
signed off at the slow corner and hold at the slow and fast corners, with
extracted parasitics and 5% on-chip variation; the SRAM macros have only a
typical view and get 10%.

The partitions' port budgets follow from flat timing and stand, with their
derivations, in each partition's constraints. For hold, every partition
input has a minimum input delay of its own: the sender's earliest arrival at
the fast corner (the sending register's clock-to-output and the top's
shortest wire and repeaters to the pin, without the top's own hold buffers),
less 50 ps of skew across levels and 21 ps of clock OCV (5% of each of the
two clock arrivals, about 210 ps at the fast corner), rounded down to 5 ps
where the sender is a register and to 1 ps where it is a top port.
Flat hold timing at the fast corner in both modes proves them. The arrivals
were read from the routed top of run route-12, the least over the four
banks. The top laid out against these budgets (route-13) read lkp\_ at
85.9 ps and tex\_ at 133.7 ps, which leaves 61 and 54 ps of the 71 ps
allowance for skew and OCV on those inputs; flat hold passes there.

=============  ================================  ==========  ==========
Inputs         Sender                            Arrival     Min. delay
=============  ================================  ==========  ==========
bank hold\_    flag flop of a bank               67.8 ps     -5 ps
bank lkp\_     top lookup flop                   99.3 ps     25 ps
bank fill\_    top fill beat register            99.1 ps     25 ps
bank rst_n     top reset pipeline flop           169.1 ps    95 ps
bank scan\_    top port                          25.9 ps     -46 ps
filter hold\_  flag flop of the filter           75.8 ps     0 ps
filter tex\_   bank texel flop                   152.9 ps    80 ps
filter smp\_   top side-data flop                193.6 ps    120 ps
filter mat\_   top configuration flop            159.7 ps    85 ps
res_ready      top port                          13.2 ps     -58 ps
filter rst_n   top reset pipeline flop           183.3 ps    110 ps
filter scan\_  top port                          22.5 ps     -49 ps
=============  ================================  ==========  ==========

rst_n and ring_rst_n are asynchronous active-low inputs, each synchronised
by two flops in its own domain. The scan flops of this kit have no reset
pin, so every flop has a synchronous reset or none (snapshot and staging
data). The core reset goes through two more pipeline flops to every
partition and to the top's own logic, so all leave reset on one edge. In
test_mode the raw inputs bypass the synchronisers, so that the tester
controls the resets: ring_rst_n low clears ring_out at once and resets the
ring logic at the next ring_clk edge, and rst_n low reaches the core through
its two pipeline flops, so the core's ports fall after the second clk edge
and its logic resets at the third. Release is as in the functional mode.
The gating is an AND with an OR, since a mux can be built
with a consensus term that would leave the raw input live in func mode.

The modes are func and shift (scan shift at 100 MHz on both clocks, with
test_mode set by case analysis). scan_en is held low by case analysis in
func and is an input in shift, with the input delays of the other scan
inputs: 0 to 4000 ps at the top, and at each partition the top's earliest
arrival less skew and OCV (as in the table above) to 4250 ps. Setup and
hold of its tree, to every scan flop's SE pin and every clock gate's test
enable, are signed off there at both corners; this checks the switch
between shift and capture. The layout reads the func mode and repairs hold
on that tree in a pass of its own with the port free. Clock gates are the kit's
ICGx1 behind a wrapper, one per stage group, with scan_en on the test
enable. The clock tree step puts the stronger ICGx5 (same pins and
function) in its place.

Scan data is timed in shift mode, where the top gives each scan port 4000 ps
of the 10 ns period and a partition's scan ports take that and 250 ps of top
wire (4250 ps). In func mode SE is low, so setup at every SI pin is cut
there. The kit's scan flops carry an SI check with no condition on SE,
which case analysis alone leaves in place. Hold at SI is kept in func mode,
since it equals the shift mode's check and the layout repairs hold in func
mode only. The own checks confirm that SE is held low at every SI pin that
the cut names.

The crossings are: the commit request (ring to core) and acknowledge (core
to ring), each through a two-flop synchroniser; the snapshot buffers, the
select bit and the invalidate flags, which are held stable while the request
is high and are read by the core only after it has seen the request; and the
two reset inputs. In shift mode, where test_mode sends both resets around
their synchronisers and scan_en is free, the reset inputs reach registers
of their domains directly; the constraints bound those paths to half the
shift period, and the sign-off configurations list them as test-mode
crossings.

Scan
----

Full scan. Each partition declares four chains in its RTL; the top has four
chains in the core domain and four in the ring domain. Each chain stays in
one partition and one clock domain and holds at most 1,000 flops. The top
brings every chain to its own scan_in and scan_out bit.

Scan shift leaves every register and every SRAM word undefined, since the
clock gates are open and the SRAM enables come from flops being shifted.
A core reset of at least its minimum length, with the tag sweep that
follows it, must come before functional traffic. This holds for both lane
counts; with eight lanes it also clears the pending bits of the registered
write.

Floorplan
---------

The top is about 2.5 times as wide as tall. From west to east: the top's own
logic, bank column A (u_bank0 MX north, u_bank1 R0 south), bank column B
(u_bank2 R180 north, u_bank3 MY south) and the filter, a near-square block
one channel east of column B on the middle of its height. Both columns face
the channel between them with their pin edges, each bank's pins next to the
gap between the two banks of its column, so that the texel buses of both
columns cross column B on M6 beside that gap to the filter's west edge.
Channels between partitions are at most 12 um. A filter as tall as a bank
column cannot reach its 58% (at that figure it is 9.2 um wide and does not
route), which is why it stands apart from the columns.
Requests and both fill ports are on the west edge, results on the east
edge, the ring and the core clock on the north edge and scan on the south
edge. Partitions route up to M5; the top runs its fill and result buses
over them on M6 and M7.

In a bank (R0, pin edge east), the luma data macro stands on the west edge
mirrored so that its pins face east, the chroma data macro on the east
edge in the corner away from the bank's pins, pins facing west, and the two
tag macros on the north edge between them, pins toward the compare logic.
The decoder and the texel select fill the middle, so the 128-bit and
256-bit buses end in logic and not in a channel between two pin edges.
Each macro has a placement keep-out in front of its pin edge, deepest in
front of the chroma data macro's write pins, and a thin halo elsewhere. The
compare logic beside the tag macros is placed at lower density, to leave
room for a later change there.

Sizes, from the first placement of each level (runs/, placement records):

* Bank: the macros take 3,390 um2 (1,404 + 1,556 + 361 + 68), and with four
  decoder lanes the placed cells with taps and scan flops about 1,700 um2,
  which the tree and its hold buffers bring to about 1,760 um2. The 84 um
  luma data macro with 16 rows above and below it sets a core height of
  92.88 um, and a core width of 110.70 um gives 49.5% at placement and
  50.1% at the end (die 111.78 x 93.96 um).
* Filter: about 970 um2 of placed cells, and about 1,000 um2 after hold
  repair. The core of 41.04 x 41.04 um holds 57.7% at placement and 59.8%
  at the end (die 42.12 x 42.12 um).
* Top: two banks and the gap between them make about 190 um of height, so
  the 2.5:1 outline is 502.2 x 200.88 um; the west strip takes the 207 um
  that the columns and the filter leave. The channels between the columns
  and between column B and the filter are 11.5 um, the gap between the two
  banks of a column 2.14 um, and the filter stands 5.4 um from the east edge.

Eight-lane derivative
~~~~~~~~~~~~~~~~~~~~~

The derivative is the same sampler with eight decoder lanes in every bank
and the registered write described under Cache banks. Its configurations
are txs_bank_l8 and txs_top_l8, and txs_bank_l8_eco and txs_top_l8_eco
with the late change; the filter is the released one. Module, port, clock
and mode names are unchanged, so the hand-off views of the two products
replace one another. Hits are unchanged; a full luma block is stored one
cycle after its beat is loaded and a pair with a full block two.

* Bank: synthesis gives 13,523 cells, 1,575 of them registers (4,987.7 um2
  with the macros), against 10,264 with four lanes. The placed cells with
  taps and scan flops take about 2,020 um2, and about 2,030 um2 with the
  tree and hold buffers on the final layout. The 92.88 um core height
  stays, and a core width of 117.18 um gives 49.7% at placement and 49.8%
  at the end (die 118.26 x 93.96 um, 11,112 um2). The macros keep their
  places from the west and north edges, and the chroma data macro moves
  with the east edge. The bank closes in RVT and LVT cells alone.
* Top: the released outline and arrangement. Each column widens by
  6.48 um, so the west strip narrows to 194 um, and the channels stay at
  11.5 um. The clock branches to the top's own logic and to the filter turn
  in the north margin, and the filter's branch carries one more buffer.

The banks' minimum input delays for hold come from this top's own
placement (top route-3 of the derivative): the sender's earliest arrival at
FF less 65 ps (50 ps of skew across levels and 15 ps of clock OCV).

============  ============================  ==========  ==========
Bank input    Sender                        Arrival     Min delay
============  ============================  ==========  ==========
hold\_        flag flop of a bank           60.7 ps     -5 ps
lkp\_         top lookup flop               75.4 ps     10 ps
fill\_        top fill beat register        113.1 ps    45 ps
rst_n         top reset pipeline flop       151.3 ps    85 ps
scan\_        top port                      20.5 ps     -45 ps
============  ============================  ==========  ==========

Power grid
----------

Each partition has M1 and M2 followpins and M5 vertical straps, which also
cross the macros' M4 supply stripes; its supply pins are the M5 straps. The
top adds M6 horizontal straps over everything, landing on the partitions'
M5 straps, M7 vertical straps and wide M8 and M9 straps. Sign-off feeds the
top along its M9 straps under 16 um bump pads on a 50 um grid. The 3% static
drop is shared as 2.5% for the top and 0.5% for each partition. Each data
macro takes 6 mW and each tag macro 2 mW on top of its Liberty figure.

Clock tree
----------

Each partition builds its own tree. The SRAM clock pins hang on the register
tree and are clocked about 50 ps before the register leaves, from an earlier
point of the tree. Every macro input needs 50 ps of hold (55 ps derated), so
an early macro clock takes that from the data path instead of from hold
buffers in front of the densest pin edge; a late macro clock would add to
it. Setup into the macros loses the same 50 ps, which the paths from
registers into macro inputs can spare; the tag-to-data path has a macro at
each end and is unchanged. Clock trees use RVT and LVT cells.

The budgets apply at the slow corner. Skew in a level excludes the macro
offset above, and skew across levels is taken in flat timing. The ring
clock has the same shares of its 10 ns period as the core clock of its
1 ns. Its registers are all in the top, so its skew across levels has
nothing to compare.

=========  ===============  ==================  =========
Clock      Skew in a level  Skew across levels  Insertion
=========  ===============  ==================  =========
clk        30 ps            50 ps               300 ps
ring_clk   300 ps           500 ps              3 ns
=========  ===============  ==================  =========

At the top, clk enters on the north edge above the channel between the
bank columns, where the four banks' clock pins face each other. Buffers at
the port drive planned trunks on wide M6 and M7 wires: one straight down the
channel to the bank pins, one to the middle of the own logic and one to the
filter's clock pin. The tree builder builds the trees at the ends of the
last two and balances the filter against the own registers by the filter's
timing view. The bank trunk is kept off the tree builder's balance and is
made as short as the floorplan allows, because the banks' own trees (about
205 ps) are the longest. The own logic is placed in a square of about 87 um
against column A, so the gated groups of up to 1,079 registers each span
tens of microns. The ring clock enters on the north edge above the own
logic.

Spare cells
-----------

Every level carries spare cells in its base layout, so that a fix found
after the base layers have gone out can be made in metal and via layers
alone. A spare's inputs are tied low through a tie cell of its own group,
its output is left open, and it is fixed in place. Gates and ties are
dont_touch, so that repair and fill leave them. Spare flops are not, since
the tree builder stops at a dont_touch sink: they are clock sinks like every
register, with the data input tied, and they sit in the scan chains like
every flop.

A cluster is one full set of the general types with its tie cell, 17 cells
in all. The kit has no 2:1 multiplexer cell, so an AO22x1 with one of the
inverters makes one.

=========  =====  ================================================
Type       Count  Serves
=========  =====  ================================================
INVx1      2      inversion, a multiplexer's select with AO22x1
BUFx4f     1      a strong buffer (the late change drives eight
                  compare gates from one tag select, which needed
                  this drive for slew)
HB1xp67    1      hold delay
NAND2x1    1      general logic
NOR2x1     1
AND2x2     1
AOI21x1    1
OAI21x1    1
AO21x1     1
OA21x2     1
AO22x1     1      with an inverter, a 2:1 multiplexer
XOR2x1     1      compare and parity
XNOR2x1    1
SDFHx1     2      registers, the flow's scan flop type
TIELOx1    1      the cluster's tie
=========  =====  ================================================

Every spare is an RVT cell. The spares are inserted after the first global
placement, before the chains are stitched, so the chains, the placed design
that the landing check reads, the floorplan check and the scan shift
simulation all hold them. Each level reads its constraints again after the
spares, so the spare flops' scan data pins get the setup cut of every scan
flop.

Grid. A level gets about 1% of its cells in whole clusters: the number of
clusters is the level's cells at the first global placement times 0.01,
divided by 17 and rounded up. The grid region (the core, or the top's own
logic region) is cut into square cells, and every cell that holds free
standard-cell sites over at least a quarter of its area gets a cluster at
the free site nearest the centre of its free sites. The pitch is the largest
at which that gives at least the number of clusters, so the clusters
surround the macros evenly. Spare flops of the grid are on the level's
clk, and the top's ring node gets one more cluster at the mean place of the
ring domain's flops, with its flops on ring_clk.

==========  ======  ========  ======  =========  =======  ============
Level       Cells   Clusters  Pitch   Spares     Area     Within (99%)
==========  ======  ========  ======  =========  =======  ============
txs_bank    10,261  8         31.0    269        32.6     33 (28) um
bank, 8     13,535  8         31.0    269        32.6     35 (30) um
lanes
txs_filter  6,088   4         20.5    68         8.8      21 (18) um
txs_top     16,455  12 + 1    21.7    221        28.6     255 (23) um
==========  ======  ========  ======  =========  =======  ============

Cells are the level's own at the first global placement, the pitch in um,
the area in um2 of placed cells, and the last column the distance from the
level's logic cells to the nearest spare of each type, the farthest and the
one that 99% of them are within (Manhattan, taken over the types of a
cluster). The banks' counts include the compare region below. The top's
far cells are the few logic cells outside its own logic region, at the
ports and the partitions' pins (275 um with eight lanes); the buffers along
its channels are not counted. These are the figures of the floorplan check
on the placed layouts of run spares-5 (runs/, spare cells record).

Compare region. In both banks the region between the tag macros' keep-outs,
a micron inside each, from the lower tag's bottom edge to a micron below
the core's top edge, is 8.0 x 20.6 um, since the macros keep their places.
It holds what the late change takes once it is mapped into spare types,
twice over at the larger of the two lane counts, one of each other general
type, and six flops: two on each plane's data stage clock (the gate output
that clocks data_way, the register that the late change's new register
loads with) and two on clk. The region's gates have one tie for every 12,
and its spares lie on every other row, evenly along each row.

=========  ==========  ===========  ==========
Type       Late change Late change  In the
           four lanes  eight lanes  region
=========  ==========  ===========  ==========
AND2x2     8           8            17
AO21x1     6           7            15
XOR2x1     4           4            9
XNOR2x1    4           4            9
AND5x1     4           4            8
INVx1      3           3            7
AND3x1     3           3            6
AND4x1     1           3            6
OA21x2     2           2            5
NOR2x1     2           2            5
AOI21x1    2           2            5
AO33x2     2           2            4
AO32x1     2           1            4
AO21x2     2           2            4
BUFx4f     1           1            3
SDFHx1     2           2            6
=========  ==========  ===========  ==========

The region also holds one NAND2x1, OAI21x1, AO22x1 and HB1xp67. The late
change's counts are those of the released change at each lane count (the
copies of the compare cone follow the synthesized cone's cells, which
differ between the counts). With its spares the region's cells take 31% of
its area in the four-lane bank and 26% with eight lanes; its logic alone
takes 23% and 20%, against 24% and 27% over the rest of the core, and the
region's density limit is 40% (spares-5, at placement).

Utilization. The spares take 32.6 um2 in a bank and 8.8 um2 in the filter,
0.3 and 0.5 points of utilization, and the outlines stay as released. At
placement the four-lane bank holds 49.6% (49.3% without its spares), the
eight-lane bank 50.1% (49.8%) and the filter 58.2% (57.6%).

Late change
-----------

The later change makes each tag way store the surface's qsel in its spare
bit on fill; a lookup then hits only if that bit equals lkp_qsel. A way
whose tag matches with the other select is taken as the victim, so one
block never sits in both ways. Blocks that are not looked up between two
reallocations of a surface still need an invalidate command, because their
select bit cannot tell two reallocations with the same table apart.

Only a valid way is matched with the other select, and the rule takes
precedence over both the invalid-way choice and the not-recently-used
bit. Such a lookup is an ordinary
miss. It requests the block on the fill port, the block is decoded with the
lookup's own select, and the allocation sets the bit to name the other way.
The select is compared in the tag stage together with the tag, so the hit
latency and the fill timing stay as given above.

The change is made on the routed base bank in metal and via layers alone,
from the spares of the base layout. Each new gate takes the free spare of
its own cell nearest the pins that it connects to, or of the same function
where the base has no spare of that cell (a copy of a compare cone gate that
repair resized). With the whole change connected, each gate moves to a
nearer free spare of its cell where there is one, for three rounds at most.
Each plane's new register is the spare flop of the compare region under the
clock gate of that plane's data_way nearest to data_way, so it shares the
gated clock, and its place in its chain gives its scan data. A weak gate
(drive x1 or less) with a load more than 15 um away takes a stronger free
spare of its function near its pins, or else the free spare of its own cell
that brings its farthest load at least 5 um nearer, and if it still has
several far loads, a free BUFx4f beside it drives them. The ties come off
the used spares' inputs, the changed nets are routed with every cell and
the fill in place, and no cell is added, moved, resized or removed. Timing
and slew are mended only by choosing other spares or by spare buffers. The
two revisions then share every mask below M1.
