Roseroot-TXS interface
======================

This is what the sampler shows at its ports and in its registers. The
function behind it (block format, filter arithmetic, miss handling) is in
the specification, section numbers of which are given where they matter.
Every port is sampled and driven on the rising edge of its clock.

Top ports
---------

===================  ===  =====  ========  ==========================================
Port                 Dir  Width  Clock     Use
===================  ===  =====  ========  ==========================================
clk                  in   1      --        core clock, 1.0 GHz
rst_n                in   1      async     core reset, active low
req_valid            in   1      clk       sample request valid
req_ready            out  1      clk       sample request ready (registered)
req_data             in   64     clk       sample request, layout below
fill_req_valid       out  1      clk       fill request valid
fill_req_ready       in   1      clk       fill request ready
fill_req_data        out  40     clk       {plane, address[38:0]}
fill_rsp_valid       in   1      clk       fill data valid
fill_rsp_ready       out  1      clk       fill data ready
fill_rsp_data        in   128    clk       one compressed luma block or chroma pair
res_valid            out  1      clk       filtered sample valid
res_ready            in   1      clk       filtered sample ready
res_data             out  32     clk       {tag, R, G, B}
ring_clk             in   1      --        ring clock, 100 MHz, asynchronous to clk
ring_rst_n           in   1      async     ring reset, active low
ring_in_data         in   8      ring_clk  ring byte from the previous node
ring_in_frame        in   1      ring_clk  high on every byte of a packet
ring_out_data        out  8      ring_clk  ring byte to the next node
ring_out_frame       out  1      ring_clk  frame bit to the next node
scan_en              in   1      both      scan shift enable
test_mode            in   1      --        static, high in every test mode
scan_in              in   28     both      scan chain inputs
scan_out             out  28     both      scan chain outputs
===================  ===  =====  ========  ==========================================

All three transfer ports (req, fill_req, fill_rsp, res) use valid/ready: a
transfer happens at a rising clk edge where both are high. A valid, once
raised, is held with its data until the transfer. The sampler follows that
rule on fill_req and res, and the testbench follows it on req and fill_rsp.

Sample request
~~~~~~~~~~~~~~

=======  =====  =====================================================
Bits     Name   Meaning
=======  =====  =====================================================
63:56    tag    returned unchanged in res_data[31:24]
55:51    --     reserved, ignored
50:27    v      vertical luma coordinate, unsigned 16.8 texels
26:3     u      horizontal luma coordinate, unsigned 16.8 texels
2:0      desc   surface descriptor index
=======  =====  =====================================================

Requests are taken in order and results leave in the same order, one result
for every request. req_ready is a flop's output gated by the synchronised
core reset, so it falls after the third clk edge of a core reset (section
Reset). It is low from then until the core runs again, for 128 cycles after
each core reset and each tag sweep start, while a configuration commit drains the pipeline and copies the
configuration, and while the two-entry request buffer is full.

Fill request and fill data
~~~~~~~~~~~~~~~~~~~~~~~~~~

fill_req_data[39] is the plane (0 luma, 1 chroma) and fill_req_data[38:0] the
address in 8-byte units. A luma request names one 8-byte compressed block, a
chroma request the first of the two 8-byte blocks of a pair (address bit 0
is 0).

===========  ======================================================
Plane        Address [38:0]
===========  ======================================================
luma         {tile index[36:0], bank[1:0]}
chroma       {chroma window[9:0], tile index[25:0], bank[1:0], 1'b0}
===========  ======================================================

The memory side must answer every request with exactly one fill_rsp beat,
in request order. A luma beat carries the block in bits 63:0 (bits 127:64
are ignored); a chroma beat carries Cb in bits 63:0 and Cr in bits 127:64.
At most eight requests are outstanding (one luma and one chroma per bank).
fill_rsp_ready is gated by the synchronised core reset: it is low from the
third clk edge after the first edge that samples rst_n low until the fourth
after the first edge that samples it high (section Reset) and high at all
other times, so the memory side never waits. A beat that arrives with no
request outstanding is dropped.

When several banks miss on one sample, fill_req carries their requests in
the order bank 0 to bank 3, luma before chroma within a bank. A core reset
drops all outstanding requests: the memory side is reset with the core and
sends no beat for a request made before the reset.

Result
~~~~~~

res_data is {tag[7:0], R[7:0], G[7:0], B[7:0]}. res_valid and res_data come
from the head of a four-entry result buffer. With res_ready low the buffer
fills and then holds the pipeline. No result is dropped or repeated.

Ring
~~~~

Out of ring reset, every byte sampled on ring_in at ring_clk edge k appears
on ring_out after edge k+1 (section Reset gives where a ring reset cuts the
stream), with one change: the hop count of a header byte is decremented by
one (modulo 16). A packet is a run of bytes with ring_in_frame high; the
frame must be low for at least one byte between packets. The first byte of a
packet is the header, {hop[3:0], command[3:0]}. A packet whose header
arrives with hop count 0 is for this node.

=======  =================  ================================================
Command  Name               Bytes after the header
=======  =================  ================================================
0x1      write              start address, then data bytes; each data byte
                            is written to the staging register at the
                            current address, which then increments (mod 256)
0x2      commit             none (further bytes are ignored)
0x3      commit-invalidate  as commit, and sweeps the tags when applied
other    --                 ignored
=======  =================  ================================================

During a ring reset ring_out_frame and ring_out_data are 0, and bytes that
arrive are neither forwarded nor executed.
A ring reset must end between packets: ring_in_frame low from the first
edge that samples ring_rst_n high to the second after it. The rest of a
packet that is under way when the ring logic runs again is forwarded
unchanged and not executed, and the next node would take its first byte for
a header.

Registers
---------

The registers are written only through the ring, into staging registers in
the ring clock domain. A commit copies all staging registers at once into a
snapshot, and the core later copies the snapshot into the registers that it
uses (specification, section Configuration commit). Bytes are little-endian;
reserved bits are ignored on write. There is no read access.

========  ===========================================================
Address   Content
========  ===========================================================
0x00      descriptor 0, 16 bytes (0x00 to 0x0F)
0x10      descriptor 1
...       descriptors 2 to 6
0x70      descriptor 7 (0x70 to 0x7F)
0x80      matrix coefficients, nine 16-bit words (0x80 to 0x91)
0x92      input offset of Y
0x93      input offset of Cb
0x94      input offset of Cr
0x98      chroma window, 16-bit word, bits 9:0 used (0x98 to 0x99)
others    ignored
========  ===========================================================

Descriptor, as a 128-bit little-endian word:

========  ==================  ===================================================
Bits      Field               Meaning
========  ==================  ===================================================
36:0      luma_base           tile index of the luma plane's first tile
50:37     luma_pitch          luma tiles per tile row
62:51     width16_m1          luma width in units of 16 texels, minus one
74:63     height16_m1         luma height in units of 16 texels, minus one
100:75    chroma_base         tile index of the chroma plane inside the window
113:101   chroma_pitch        chroma tiles per tile row
114       wrap_u              1 repeat, 0 clamp, horizontally
115       wrap_v              1 repeat, 0 clamp, vertically
116       qsel                quantizer table select of the surface
127:117   --                  reserved
========  ==================  ===================================================

The luma plane is 16*(width16_m1+1) by 16*(height16_m1+1) texels and the
chroma planes are half that in each direction. A tile is 2x2 blocks of 4x4
texels (8x8 texels), in both planes.

Matrix coefficient word i (i = 0 to 8, at 0x80 + 2i) holds a signed 12-bit
coefficient in bits 11:0, in units of 1/256; bits 15:12 are ignored. Word
3r + c multiplies input c (0 Y, 1 Cb, 2 Cr) into output r (0 R, 1 G, 2 B).

All core-side registers read 0 after a core reset until the next commit is
applied. Staging and snapshot registers have no reset and keep their values
through both resets.

Reset
-----

===========  =========================  ====================================
Reset        Minimum length             Ports while the logic is in reset
===========  =========================  ====================================
rst_n        8 clk cycles, clk running  req_ready, fill_rsp_ready,
                                        fill_req_valid and res_valid low
ring_rst_n   4 ring_clk cycles,         ring_out_frame and ring_out_data
             ring_clk running           low; ring_in ignored
===========  =========================  ====================================

The core logic takes its reset values at the fourth clk edge after the
first edge that samples rst_n low and runs again from the fourth edge after
the first edge that samples it high. The ports in the table are gated by the
synchronised reset, so they fall after the third edge, and no transfer
completes at an edge where the logic is reset. The ring logic takes its
reset values at the second ring_clk edge after ring_rst_n is first sampled
low and runs again from the second edge after it is first sampled high.
ring_out is 0 from the first edge after the first low sample, so the byte
sampled at that sample is executed but not forwarded. Because both inputs
are asynchronous, each of these edges can come one cycle later than stated.
A transfer completed in the cycles between the fall of rst_n and the
fall of the ports is lost. After a core reset, req_ready
rises once the tag sweep of 128 cycles has ended.

At power-up both resets are asserted together, and rst_n must stay low
until ring_rst_n is released. The ring's commit request is unknown until the
ring reset has acted (its second or third ring_clk edge), and a core that
left reset earlier could take it for a commit.

A reset of one domain leaves the other domain's state intact. What it does
to a commit in progress is given in the specification, section
Configuration commit.

Scan
----

In shift mode (test_mode and scan_en high) each scan_in bit feeds one chain
and each scan_out bit ends it. Chains are shifted by clk or ring_clk as
listed; scan flops of this kit have an inverting output, so a chain's
scan_out shows each bit it shifts either true or inverted, as the netlist's
chain order says.

============  =============  ========
scan_in bits  Partition      Clock
============  =============  ========
3:0           u_bank0        clk
7:4           u_bank1        clk
11:8          u_bank2        clk
15:12         u_bank3        clk
19:16         u_filter       clk
23:20         top, core      clk
27:24         top, ring      ring_clk
============  =============  ========

Partition ports
---------------

The two hardened partitions use these ports. Every output is a flop output
unless the table says otherwise.

txs_bank (four copies, u_bank0 to u_bank3):

==================  ===  =====  ===============================================
Port                Dir  Width  Use
==================  ===  =====  ===============================================
clk, rst_n          in   1      core clock, synchronous reset (active low)
scan_en             in   1      scan shift enable, also the clock gates' test
scan_in             in   4      chain inputs
scan_out            out  4      chain outputs
hold_miss           in   4      miss_hold of banks 0 to 3
hold_stall          in   1      stall_full of the filter
lkp_luma_valid      in   1      a luma block is looked up in this bank
lkp_luma_addr       in   37     luma tile index: set [6:0], tag [36:7]
lkp_luma_pos_en     in   4      footprint positions served by this block
lkp_luma_pos_idx    in   16     texel index in the block, 4 bits a position
lkp_chroma_valid    in   1      a chroma pair is looked up in this bank
lkp_chroma_addr     in   26     chroma tile index: set [4:0], tag [25:5]
lkp_chroma_pos_en   in   4      chroma footprint positions served
lkp_chroma_pos_idx  in   16     texel index, 4 bits a position
lkp_qsel            in   1      quantizer table select of the surface
lkp_sweep           in   1      one-cycle pulse: start a tag sweep
fill_valid          in   1      a fill beat for this bank
fill_plane          in   1      0 luma, 1 chroma
fill_data           in   128    the beat, shared by all four banks
miss_hold           out  1      this bank holds the pipeline
miss_luma           out  1      luma block outstanding
miss_chroma         out  1      chroma pair outstanding
miss_sweep          out  1      tag sweep in progress
fill_luma_addr      out  37     tile index of the outstanding luma block
fill_chroma_addr    out  26     tile index of the outstanding chroma pair
tex_luma            out  32     luma texel of position p in [8p+7:8p]
tex_chroma          out  64     Cb of position p in [16p+7:16p], Cr above it
==================  ===  =====  ===============================================

txs_filter (one copy, u_filter):

=================  ===  =====  ===============================================
Port               Dir  Width  Use
=================  ===  =====  ===============================================
clk, rst_n         in   1      core clock, synchronous reset (active low)
scan_en            in   1      scan shift enable, also the clock gates' test
scan_in            in   4      chain inputs
scan_out           out  4      chain outputs
hold_miss          in   4      miss_hold of banks 0 to 3
hold_stall         in   1      its own stall_full, returned by the top
tex_luma0 to 3     in   32     tex_luma of banks 0 to 3
tex_chroma0 to 3   in   64     tex_chroma of banks 0 to 3
smp_valid          in   1      a sample enters the gather stage
smp_tag            in   8      request tag
smp_luma_wx        in   8      horizontal luma weight
smp_luma_wy        in   8      vertical luma weight
smp_chroma_wx      in   8      horizontal chroma weight
smp_chroma_wy      in   8      vertical chroma weight
mat_coef           in   108    coefficient 3r+c in [12(3r+c)+11:12(3r+c)]
mat_offset         in   24     offsets of Y, Cb, Cr in bytes 0, 1, 2
res_ready          in   1      from the top port
res_valid          out  1      to the top port (ANDed there with reset)
res_data           out  32     to the top port
stall_full         out  1      the result buffer holds the pipeline
=================  ===  =====  ===============================================

Ordering
--------

These are the cases where two requests meet on one address or resource.

* Two lookups of one block in consecutive samples, the first of which
  misses: the second waits in the tag stage, compares against the tags as
  written by the first's allocation, and hits on the new block.
* Two lookups of different blocks in one set in consecutive samples, both
  missing: they allocate one after the other; the second sees the first's
  allocation and its victim choice follows the not-recently-used bit that
  the first set.
* Misses of several banks on one sample: requests go out in the fixed order
  above; beats may come back at any time, in request order; the hold falls
  when the last of them is decoded.
* A luma and a chroma beat for one bank: the decoder takes them in arrival
  order; the later waits in its own beat register.
* A request accepted while a commit is being received: a request accepted
  before the commit packet's header enters ring_in is sampled with the old
  configuration, one accepted after req_ready has next risen following the
  commit's drain with the new one. A request in between may see either.
  Results switch configuration exactly once, in request order.
* A second commit while one is in transfer is kept whole and applied after
  it; a third replaces the second. Writes that follow a commit never reach
  the configuration that the commit carries.
