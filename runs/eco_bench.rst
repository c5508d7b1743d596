Bench of the late change
========================

With the late change each tag way keeps the surface's quantizer table select
in its spare bit, a lookup hits only on an equal select, and a way that holds
the block under the other select is the victim of the refill. The RTL of the
change is a patch (eco/rtl.patch). The verification side is patched the same
way and was written from the specification and the interface document, not
from the RTL patch: eco/model.patch gives the Python reference model the
select in each way and the victim rule, and eco/tb.patch does the same for
the bench's scoreboard and adds the run ``+test=qsel``. ``make eco-src``
applies every patch to a copy under build/eco/src and then regenerates that
copy's reference vectors from its own model. Their lookup surfaces now come
in pairs that differ only in the select, so 32 of the 400 lookup vectors
find their block under the other select.

The specification did not say whether the victim rule comes before the
not-recently-used bit, whether it takes an invalid way, or how the bit and
the decode follow such a miss. Its late change section now says so (commit
5c096ca): a valid way only, ahead of the bit, an ordinary miss decoded with
the lookup's own select, and unchanged hit latency and fill timing. The
scoreboard could not predict fill requests without these sentences.

Directed cases
--------------

Every surface of the run is 16 x 16 texels, so each luma block has a set of
its own in its bank and the four chroma blocks share one chroma set. Surfaces
of one group share their sets and differ by one tag. Each case checks every
result and fill request through the scoreboard. On top of that, each sample
sent alone must make exactly the luma and chroma fill requests that the case
expects, a hit must take 11 cycles, and a miss must follow the decode
schedule of its beats. Each case is also a run of its own
(``+test=qsel_r25`` and so on).

==========  =============================================================
Case        What it does
==========  =============================================================
other       S and T fill ways 0 and 1 of the same sets, in both orders. S
            is reallocated with the other table (a commit without
            invalidate and with new memory content). Every block of S must
            miss and refill, then hit, and T must still hit.
r25         Design review R2-5. Block X of S under table 0 sits in way 0
            with T's block in way 1 and the bit naming way 1. S
            reallocated with table 1 must refill X, and back with table 0
            must miss again, after which T's block still hits. A design
            without the victim rule puts the table 1 copy in way 1, so the
            third access hits the stale table 0 copy. Block (3, 3) repeats
            this with the ways the other way round.
same        S reallocated with the same table and new memory content hits
            on the old blocks, as the specification requires. After a
            commit-invalidate every block misses, and at least half of the
            16 results must change (16 of 16 did). Run under both tables.
ways        P under table 0 and Q under table 1 share sets in all four
            banks and hit in both ways, alone and back to back. They are
            then reallocated with the tables swapped while the bit names
            Q's way, and hit again. A third block Z then evicts the way
            that the bit names.
alternate   One block under both selects in four samples back to back.
            Each waits in the tag stage, compares against the allocation of
            the one before and misses, while block V in the other way stays
            resident. Pairs of equal selects miss once and then hit.
==========  =============================================================

The first version called the case tasks directly, and Verilator copies a
task that waits into every place that calls it. The largest generated C++
file grew from 14.6 MB in the base to 28 MB, and the build took 57 minutes
instead of 4. The cases are now plans of actions that one task carries out,
called from one place. The main initial block, a single coroutine, is
218,000 lines against 202,000 in the base.

Results
-------

``make eco-sim``, ``make eco-fourstate`` and ``make eco-xcheck`` on the
sources of commit 2b4d00e. Every run passed in Verilator (2.0 s of runs after
a 240 s build) and in the four-state simulator (2.9 s with the reset check).

==========  ==================  ===================
Run         Verilator cycles    Four-state cycles
==========  ==================  ===================
workload    10,254              10,224
vectors     15,801              15,912
misses      24,403              24,023
timing      7,350               7,920
powerup     3,805               3,795
reset       15,371              15,271
handshake   134,878             134,988
commits     26,917              27,217
window      23,833              24,774
qsel        18,665              24,203
xcheck      --                  pass
==========  ==================  ===================

The workload run printed the same figures as on the base RTL::

   FIGURE hit_throughput_pct 100
   FIGURE hit_latency_cycles 11
   FIGURE cycles 10254

The qsel run made 498 requests and 344 fills and checked 258 hits at
11 cycles. The vectors run agreed with the patched model on 600 decode,
300 sample and 400 lookup vectors. ``make sim-verilator`` on the base still
passes all nine runs, since the base bench is unchanged.

Before the bench patch, the base bench on the patched RTL failed the
vectors and reset runs, as the scoreboard still expected the hits of the
base design::

   vectors: fill requests for request 40f8000000000a5d (tag 40, accepted at edge 14851): expected C:519fffffd0, seen L:7fffffffa8
   reset: fill requests for request 40a003aef8018156 (tag 40, accepted at edge 7837): expected C:51513bfef8 C:51513bfef2 L:00000b4ea6 L:00000b4ea3, seen C:515ffffff2 C:51513bfef8 C:51513bfef2 L:00000b4ea6

Designs without the change
--------------------------

``make eco-qsel-bad`` (commit ef1b139) runs each case on two designs. The
first is the base RTL. The second is the patched RTL with its victim rule cut
by tests/cases/eco_no_victim_rule.sed, so a block under the other select
takes the way that the bit names. The target passes only when the results
are as listed.

==========  =================  =======================
Case        Base RTL           Without the victim rule
==========  =================  =======================
other       fails              fails
r25         fails              fails
same        passes (expected)  passes (expected)
ways        fails              passes
alternate   fails              fails
==========  =================  =======================

On the base RTL every case but one fails at the first sample that finds its
block under the other select, which hits on stale texels, for example::

   qsel_r25: result 05003e00 for request 05c0000ed0000d40 (accepted at edge 3161), expected one of gen3=05b2ffa1

Without the victim rule, r25 fails where R2-5 says, at the access back under
table 0, which hits the stale table 0 copy (tag 07, result 07003e00 where
07005600 was expected). The alternate case fails on a hit where a miss
was due::

   qsel_alternate: fill requests for request 03f0000ed0000d45 (tag 03, accepted at edge 2720): expected L:4a8d086880 C:42cf7a6040, seen none

The same-table case passes on both. Its behaviour is the one that the late
change keeps, since the select bit cannot tell two reallocations with the
same table apart. The ways case did not catch the missing victim rule at
this commit. There, the misplaced copy evicts Q, which misses anyway under
its own new select, so no port shows the difference. The case was later
extended so that it does (Late change on the routed bank, section Table
select case qsel_ways).

Sign-off's bench, mutants and coverage
--------------------------------------

On commit 38ffcc2, with signoff/txs_top_eco.toml and ``-j 4``:

=============================  =========================================  =======
Check                          Result                                     Time
=============================  =========================================  =======
lock, design, bench            pass, 14 of 14 bench items                 36 s
mutants                        pass, 29 of 30 over all modules, 19 of 20  168 s
                               in control logic
coverage                       pass, lines 100%, branches 99.1%           37 s
=============================  =========================================  =======

The bench check gave bench_hit_throughput_pct = 100 and
bench_hit_latency_cycles = 11, and it reads the patched copy's vectors
through ``+vectors=``, because sign-off runs the bench from the project's
root. The draw put three mutants into the logic of the change, two into the
select compare and one into the way of a stale match. All three were
caught, first by the reset and power-up runs. Two survived, the same two as on the base RTL (runs/, bench record)::

   survivor 25 (all): txs_bank_decoder.sv:241: u_bank0.u_chroma.rst_n inverted in 'if (!rst_n) begin', in the logic of u_bank2.u_decoder.chroma_first
   survivor 92 (control): txs_bank_plane.sv:199: '!rst_n' stuck at 0, in the logic of u_bank1.u_luma.u_nru_gate.enable

On the base RTL, formal proofs show that these two change no port under
the interface's fill order and sweep rule (Bench record, Survivors 28 and
92). Those proofs ran on the base RTL only, not on the patched copy, whose
plane gains the two flops of the change. Coverage left two
branches unreached, one in the decoder's lane grouping and one in the ring
parser, and neither belongs to the change.

The landing check now runs these three sign-off steps on the ECO top after
``make eco-src``. A whole ``make ci`` from an empty build folder, on the
sources of commit 38ffcc2 with the landing check's new steps, passed in
10 minutes 37 seconds, of which the ECO steps took about 4 minutes (bench
34 s, mutants 173 s, coverage 38 s). The aim is 20 minutes.

Not run or not checked
----------------------

* Gate-level simulation, equivalence, layout and every later check of the
  ECO top. The ECO bank's layout and the top's GDS come from other work.
* ``make eco-qsel-bad`` is not part of the landing check, because its two
  extra bench builds take about 4 minutes each.
* Two parts of the added specification text cannot be seen at the ports.
  An invalid way is never the only way whose tag matches, because an
  allocation fills way 0 before way 1 and a sweep clears both. The spare bit
  of an invalid way is never read either.
* ``make eco-sim`` and ``make eco-qsel-bad`` must not start together. Both
  renew the copy's content stamp, and two makes that did so at once failed
  at the rename of inputs.sha256.new.
