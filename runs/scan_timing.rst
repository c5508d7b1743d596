Scan data in shift mode
=======================

Runs: bank route-13, filter route-10 and top route-13 before (4adacd8);
bank route-15, filter route-12 and top route-15 after (279c8f2, with the
lane count's header from f83a491 and 3fb264f, which changes no cell).

In the functional mode scan_en is held low by case analysis, yet every scan
input was timed into the first flop of its chain at 1 GHz. The cause is in
the kit's Liberty: the SDFHx1 pin SI has setup and hold groups conditioned
on SE (``when : "(D * SE)"`` and ``"(!D * SE)"``) and, beside them, one
group of each with no condition. The timer disables the conditioned arcs
under SE = 0 and keeps the default ones, so setup at SI stayed timed. With
the default arcs turned off (``sta_cond_default_arcs_enabled 0``, only as a
probe on the routed bank) the scan inputs had no path left at all.

The functional constraints of both partitions and of the top now cut setup
at every SI pin (``set_false_path -setup``) and keep hold there, since hold
does not depend on the period, equals the shift mode's check and is what
the layout, which reads the functional mode alone, repairs. The cut is
proved by ``make check-scan-data`` (signoff/scripts/scan_data.tcl): with the
functional constraints read, the timer must find SE at logic 0 on the flop
of every SI pin the cut names, in each partition and flat. It passes on the
new layouts (1,578 pins in the bank, 777 in the filter, 12,629 flat) and
fails on functional constraints that leave scan_en free (1,578 of 1,578).
In shift mode the partitions' scan ports take the top's shift budget of
4000 ps and 250 ps of top wire (4250 ps in and out), as their constraint
files derive; the scan outputs stay timed in the functional mode as plain
register outputs.

The margins that served only the scan inputs are gone: the bank's hold
margin of 12 ps (now the 10 ps of every level) and the 2 ps setup margin of
the last repair after the tree (now none).

Scan ports
----------

``make report-scan-ports`` (signoff/scripts/scan_ports.tcl), own timing with
the layout's extraction, worst path of each kind in ps. Before is the old
constraints on the old layouts, after the new ones on the new layouts.

====================  ========  ==========  ==========
Path                  Check     Before      After
====================  ========  ==========  ==========
bank scan_in, func    setup SS  +12.0       not timed
bank scan_in, func    hold FF   +3.4        +25.9
bank scan_in, shift   setup SS  +9012.0     +5377.4
bank scan_out, func   setup SS  +60.2       +41.1
filter scan_in, func  setup SS  +38.1       not timed
filter scan_in, func  hold FF   +8.3        +11.3
filter scan_in, shift setup SS  +9038.1     +5408.0
top scan_in, func     setup SS  +130.3      not timed
top scan_in, func     hold FF   +3.6        +10.8
top scan_in, shift    setup SS  +5530.3     +5491.0
top scan_out, func    setup SS  +131.3      +99.1
====================  ========  ==========  ==========

Hold in shift mode equals the functional figure in every row. The top's
scan ports take 400 ps in the functional mode and 4000 ps in shift from the
specification; they are cut the same way (top scan_in is flat, through the
partitions' chains).

Hold buffers and margins
------------------------

``make report-hold-classes`` on each layout:

=========================  ===========  ===========
Figure                     Before       After
=========================  ===========  ===========
bank hold margin           12 ps        10 ps
setup margin, last repair  2 ps         none
bank hold buffers          30           34
  of them at scan_in       8            11
  scan Q to SI             4            4
filter hold buffers        75           40
  of them at scan_in       9            10
  scan Q to SI             4            5
top hold buffers           171          172
  scan Q to SI             46           36
whole sampler              366          348
=========================  ===========  ===========

The bank's scan inputs now hold +25.9 ps at FF where they held +3.4 ps, for
three more buffers, since hold repair no longer gives back what setup at SI
cost. The filter lost 22 buffers at res_ready and 15 between registers.

Flat timing on the new layouts (``make signoff-checks``): setup +21.2 ps
at SS (was +23.0 ps), hold +9.4 ps at FF (was +3.6 ps), in both modes; the
global hold paths into the clock gate enables keep +124.2 ps of setup at SS
(DR-02, was +167.4 ps) and the texel crossings +124.1 ps of hold at FF
(DR-11, was +129.7 ps). The layout's own final report reads setup +15.2,
+21.2 and +32.9 ps (bank, filter, top; the top's was +108 ps on route-13, and its
repair after the tree now sized 6,608 cells down and its cell area fell
from 4,123 to 3,941 um2, which we have not traced further), hold +13.6,
+10.6 and +6.7 ps.
