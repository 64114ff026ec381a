==================================================================
timing_loss_01: setup of release 1.1 against release 1.0, traced
==================================================================

Setup at the slow corner fell from release 1.0 (signoff_01) to release 1.1
(signoff_02) at both levels: at the top from +46.4 ps to +28.0 ps, where
the worst paths run from the ring link's input ports to the ring flops in
the centre channel, and in the bank from +67.4 ps to +51.3 ps. This record
traces those paths on the two builds of record and names the cause. No
layout was changed.

1. Method
=========

Both builds were read as they stand, the signoff_01 build for release 1.0
and the signoff_02 build for release 1.1. ``scripts/setup_trace.sh`` opens
one timing session per level and build on the final DEF with the SPEF that
sign-off extracted (``SS.spef`` of each build's sign-off folder), the slow
libraries of the level's settings and the committed ``func.sdc``::

   scripts/setup_trace.sh BUILD stq_top  OUT BUILD/signoff/stq_top/parasitics/SS.spef  ENDPOINTS
   scripts/setup_trace.sh BUILD stq_bank OUT BUILD/signoff/stq_bank/parasitics/SS.spef PAIRS
   python3 scripts/setup_trace.py BUILD LEVEL OUT

The session reports the worst paths in full, the paths of the other
release's worst endpoints (the bank's as start and end pairs), and at the
top one row for every ring link input port, 576 in all. The second script
adds each stage's net wire by layer from the routed segments of the final
DEF, the distance to the next cell, and each path's repeaters and span (the
distance from its start to its end). The lines quoted below are in
timing_loss_01_paths.txt.

The sessions give the sign-off figures again at both levels, and each
uses the same reference pin for the port budgets as sign-off did. The
figures of record are sign-off's. Every other figure below comes from these
sessions, at the slow corner in the func mode.

====================== ================ ================ ===================
Worst setup slack      signoff_01       signoff_02       Source
====================== ================ ================ ===================
stq_top                +46.4 ps         +28.0 ps         sign-off, func SS
stq_top                +46.4 ps         +28.0 ps         timing_loss_01
stq_bank               +67.4 ps         +51.3 ps         sign-off, func SS
stq_bank               +67.4 ps         +51.3 ps         timing_loss_01
====================== ================ ================ ===================

2. The top
==========

2.1 The worst paths
-------------------

Each ring input is budgeted 555 ps after the mean clock arrival of the clk
registers (the reference pin), and its path ends at one ring flop in the
centre channel, about 145 um from the port. The worst paths of each
release, with the same ports in the other release, are listed below.
Data is the delay from the port, its driving cell included, to the flop's
D pin, capture the clock latency at the flop, and wire the routed wire of
every net of the path.

======================== ========= ========== ========= ========== ========= ==========
Port                     Build     Slack (ps) Data (ps) Capture    Repeaters Wire (um)
                                                        (ps)
======================== ========= ========== ========= ========== ========= ==========
ring_eastbound_in[6]     1.0       +211.5     243.3     298.0      5         196.0
ring_eastbound_in[6]     1.1       +28.0      424.5     307.3      10        302.7
ring_westbound_in[202]   1.0       +240.2     213.1     296.4      4         150.6
ring_westbound_in[202]   1.1       +31.6      420.4     307.5      9         312.6
ring_westbound_in[16]    1.0       +46.4      406.2     298.3      7         270.7
ring_westbound_in[16]    1.1       +222.3     223.4     305.8      5         212.7
ring_westbound_in[82]    1.0       +47.9      395.4     294.4      5         278.6
ring_westbound_in[82]    1.1       +263.6     194.4     309.1      4         158.8
ring_eastbound_in[117]   1.0       +53.6      390.9     295.7      6         291.9
ring_eastbound_in[117]   1.1       +239.0     219.6     306.2      4         158.6
======================== ========= ========== ========= ========== ========= ==========

The worst paths of the two releases are different ports, and each is an
ordinary path in the other release. What they share is a repeater chain
that leaves the straight line across the bank row. The two worst of 1.1
run about twice their span. ``ring_eastbound_in[6]`` enters at y 51.1 um on
the west edge, and its repeaters stand in the south band's top row (y 38
to 39 um, four BUFx2 within 3 um of each other), then in the centre channel
at y 61 and 89 um, 38 um past its flop at y 51.3 um, from where the last
net runs back down. ``ring_westbound_in[202]`` enters at y 101.4 um on the
east edge, drops to the south band at y 38 um, runs 100 um west along it
and climbs 62 um up the centre channel. In 1.0 the same port was driven
126.8 um straight across ``u_bank3`` and ``u_bank2`` by one BUFx2. The
stages of both, from the session's reports (driver, cell, cell and wire
delay in ps, fanout, distance to the next cell in um, and the net's wire by
layer in um), are these.

.. code-block:: text


   1.1  rebuffer32650/Y   BUFx3_ASAP7_75t_R  44.4   6.6  1   74.4   74.3 (M4 0.1, M6 16.5, M7 57.7)
   1.1  rebuffer32651/Y   BUFx2_ASAP7_75t_L  57.9   6.7  1   34.8   51.0 (M6 33.6, M7 17.3)
   1.1  load_slew38025/Y  BUFx2_ASAP7_75t_L  53.9   4.1  1   34.5   37.0 (M6 33.6, M7 3.3)
   1.1  load_slew38026/Y  BUFx3_ASAP7_75t_L  45.5   5.8  1   34.2   43.7 (M4 0.1, M6 34.3, M7 9.3)
   1.1  load_slew38027/Y  BUFx3_ASAP7_75t_R  52.8   3.5  1   38.6   40.5 (M2 0.1, M4 0.1, M6 12.1, M7 28.3)
   1.1  load_slew38028/Y  BUFx2_ASAP7_75t_L  48.1   4.0  1   35.3   40.9 (M6 7.1, M7 33.7)
   1.0  rebuffer7089/Y    BUFx2_ASAP7_75t_R  70.7  19.8  1  126.6  126.8 (M4 0.3, M6 121.3, M7 5.1)
   1.0  hold23978/Y       BUFx2_ASAP7_75t_R  57.9   0.1  1    2.2    1.5 (M5 0.3, M6 0.9, M7 0.3)

The worst paths of 1.0 had the same kind of detour (239 to 292 um of
wire), and in 1.1 they run at 1.1 to 1.5 times their span.

2.2 The slack of the worst path, term by term
----------------------------------------------

The worst path of each release is split below into the terms of its slack,
from the sign-off reports.

=============================== ======================= ======================= ==========
Term                            signoff_01,             signoff_02,             Change to
                                ring_westbound_in[16]   ring_eastbound_in[6]    slack (ps)
=============================== ======================= ======================= ==========
reference pin (mean arrival)    340.8 ps                346.3 ps                -5.5
data, port to D                 406.2 ps                424.5 ps                -18.3
capture clock at the ring flop  298.3 ps                307.3 ps                +9.0
library setup time              25.9 ps                 29.5 ps                 -3.6
slack                           +46.4 ps                +28.0 ps                -18.4
=============================== ======================= ======================= ==========

The loss at the worst endpoint is the data path. At the slow corner the
clock moved in favour of the ring inputs, since the ring flops' capture
latency rose by 11.8 ps in the median over all 576 paths (295.8 to
307.5 ps) and the reference pin by 5.5 ps.

2.3 All ring link input paths
-----------------------------

The 576 paths of each release are summed up below. Off M6 and M7 is the
share of the paths' wire on other layers, and detoured paths are those
whose wire is more than 1.5 times their span.

================================ ================== ==================
Figure                           signoff_01         signoff_02
================================ ================== ==================
worst slack                      +46.4 ps           +28.0 ps
median slack                     +236.8 ps          +220.4 ps
paths under +60 / +100 ps        4 / 72             2 / 9
median data delay                213.2 ps           238.1 ps
median capture clock             295.8 ps           307.5 ps
median wire, median span         164.4, 146.7 um    177.7, 144.1 um
detoured paths                   103 (worst +46.4)  127 (worst +28.0)
wire off M6 and M7               0.80%              0.61%
repeaters                        2,517              2,417
hold buffers (paths)             13 (13)            213 (168)
length buffers (max_length)      22                 80
median port net, port to cell    14.6 um            24.0 um
================================ ================== ==================

The tail of the distribution improved, 9 paths under +100 ps against 72,
but two paths fell below the worst of 1.0. In both releases the worst paths
are all detoured ones, and the straight ones keep more than +74 ps (1.0)
and +110 ps (1.1).

2.4 Where the chains were made
------------------------------

The repeaters of every ring input path were looked up in the stage DEFs of
both builds: after placement, after the clock tree, after global routing
(the global route database written out as DEF in a scratch session) and
final. The detoured chains of 1.1 already stand at their final places
after placement: the four BUFx2 of ``ring_eastbound_in[6]`` at x 88.5 to
90.7 um in the south band's top row, and the repeaters of
``ring_westbound_in[202]`` in the south band from x 253 to 151 um. The
timing repair after placement made them.

The sizes changed later. The table gives the repeaters (buffers) of the
576 ring input paths from stage to stage, with their drive strengths
summed (x2 counts 2).

=============================== ================================ ================================
Step                            signoff_01                       signoff_02
=============================== ================================ ================================
after placement                 2,289 repeaters, drive 11,542    2,169 repeaters, drive 11,410
placement to clock tree         237 up, 177 down                 257 up, 627 down
after the clock tree            2,516, drive 12,381              2,194, drive 11,538
clock tree to global route      233 up, 80 down                  168 up, 242 down
after global route              2,517, drive 12,462              2,371, drive 9,016
global route to final           unchanged                        25 up, 11 down
=============================== ================================ ================================

The clock tree stage already downsized 627 of them in 1.1 (177 in 1.0),
while their summed drive still rose. The repair after global routing then
took 22% of the ring repeaters' drive away, where in 1.0 it added 0.7%.
Its log counts 883 cells downsized and 1,311 threshold voltage swaps in
its setup pass, and 940 cells resized and 2,324 hold buffers in its hold
pass for 187 endpoints that failed hold (1.0: 525, 138, 479 and 1,305 for
9 endpoints). Which pass took the ring repeaters was not separated.

2.5 Probes of the sizes and of hold
-----------------------------------

Two probes in scratch sessions on each final layout put every repeater of
the ring input paths that ended smaller than after the clock tree (250 in
1.1, 80 in 1.0) back to its size after the clock tree, kept the final
SPEF, and timed the ring inputs again, at the slow corner for setup and,
with the fast libraries and sign-off's ``FF.spef``, at the fast corner
for hold. The
fast session gives sign-off's hold figures again (+11.7 ps and +11.9 ps).
The figures are listed below.

================================= ====================== ======================
Figure                            signoff_01             signoff_02
================================= ====================== ======================
worst ring input setup, final     +46.4 ps               +28.0 ps
same, downsized repeaters back    +55.7 ps               +41.9 ps
ring_westbound_in[202], the same  +240.2 / +278.4 ps     +31.6 / +92.6 ps
worst ring input hold (fast)      +21.3 ps               +23.5 ps
same, downsized repeaters back    +18.3 ps               +11.9 ps
ring inputs under +20 ps hold     0, then 2              0, then 16
median ring input hold (fast)     +61.6 ps               +48.8 ps
capture clock at the ring flops   204.6 ps               220.9 ps
(fast, median)
input delay start (fast)          173.5 ps               173.8 ps
ring flops' clock, midway between +1.5 ps                +10.2 ps
early and late, against the mean
(slow, median)
================================= ====================== ======================

The downsizing after the clock tree cost the worst ring input 13.9 ps of
the 18.4 ps lost, and ``ring_westbound_in[202]`` 61.0 ps. At the fast
corner the ring flops take their clock 16.3 ps later than in 1.0 while the
budgets' reference hardly moved, and at the slow corner they stand 10.2 ps
after the mean clock arrival where in 1.0 they stood 1.5 ps after it. So
every ring input lost hold margin (median 61.6 to 48.8 ps). The smaller repeaters and the hold buffers give
that margin back. On the final wires hold would still pass without the
downsizing (+11.9 ps worst), so the repair gave up more setup than hold
needed there. It sized on the estimated wires of global routing, which
the probes do not have.

2.6 The suspects
----------------

* Layers: refuted for these paths. The ring input paths hold 0.61% of
  their wire off M6 and M7 in 1.1 against 0.80% in 1.0, and the two worst
  0.6% and 0.5%. The 26.9% of signoff_02 is the store bus, which global
  routing may lay on M4 and M5 since top_grt_02. The ring link keeps M6
  and M7.
* Clock: an indirect cause. At the slow corner the capture clock at the
  ring flops gained 9.0 ps on the worst path against the reference, which
  helps setup. At the fast corner the same later clock cut the ring
  inputs' hold margin, which the repair answered with smaller repeaters
  and hold buffers (2.5). In both releases every ring input also pays
  about 40 ps of its 555 ps budget between the reference pin's late
  arrival and the ring flop's early one (42.5 ps in 1.0, 39.0 ps in 1.1 on
  the worst paths). That is the 5% derates acting on the whole insertion
  delay of about 320 ps at both ends, with no common clock path credited
  against the reference pin, and not a skew: the flops' midway arrival
  stands within 11 ps of the mean.
* Repeaters: the cause. The two worst paths of 1.1 carry 10 and 9
  repeaters on 303 and 313 um of wire, against 5 and 4 on 196 and 151 um
  in 1.0, and 2 and 6 of them ended smaller than after the clock tree.
  213 hold buffers now stand on 168 ring input paths (13 in 1.0). The
  median data delay of those paths is 246.4 ps against 227.3 ps for the
  others, but none of them is under +120 ps, so they move the median and
  not the worst slack.
* Edge keep-out: not seen on these paths. The port nets enter on M6 at the
  pin, and their wire stays on M6 and M7. The first cell stands farther
  from the port in 1.1 (median port net 24.0 um against 14.6 um), which the
  72 nm strips cannot explain. Where the first cells are placed was not
  traced.
* Spare cells: not shown either way. No traced path passes a spare cell.
  45 spare cells (five groups) stand in the centre channel at x 147 to
  148 um, at y 59 to 60, 81 to 84, 105 to 107, 126 to 128 and 148 to
  154 um, among the ring flops and the vertical legs of the ring chains.
  Whether they pushed repeaters out of the channel was not measured, and
  no build without them was made.

2.7 Cause
---------

The loss at the top comes from the repeater chains of a few ring link input
nets, in two steps. No cell can stand over the bank row, so the timing
repair after placement puts a ring net's repeaters in the south band, the
north band or the centre channel, and a chain whose repeaters end up there
off its straight line zig-zags. Which nets do so changes from build to
build. The spare groups, the edge keep-out and the register files' new
supply grid all entered the 1.1 build, whose placement differs from that
of 1.0, and that build drew chains of about 2.1 times their span on
``ring_eastbound_in[6]`` and ``ring_westbound_in[202]``. The repair after
global routing then took 22% of the drive of the ring repeaters away, at
a time when the ring flops' later clock had cut the ring inputs' hold
margin at the fast corner. By the probe, the downsizing accounts for
13.9 ps of the worst path's 18.4 ps and the detours for the rest. The
layers did not cause the loss.

3. The bank
===========

The bank's synthesized netlist is the same in both releases (MD5
e63b5f6480c70ff776c007db304e7fe6 of ``1_2_yosys.v``), and its worst paths
run through the dispatch tag select, from ``u_in.release_slots`` or a
``u_match`` entry's thread to ``u_dispatch.dsp_req_tag``, 20 to 23 stages
and 920 to 980 ps of data. The paths of each release's worst endpoints were
timed from the same start in both builds, as listed below.

==================================================== ========== ========== ========= ========= ==========
Path                                                 1.0 slack  1.1 slack  1.0 data  1.1 data  Wire (um)
                                                     (ps)       (ps)       (ps)      (ps)      1.0 / 1.1
==================================================== ========== ========== ========= ========= ==========
release_slots[4] to dsp_req_tag[21]                  +98.0      +51.3      924.1     970.5     231 / 250
g_entry[4].thread_q[2] to dsp_req_tag[38]            +115.3     +52.4      901.5     979.8     225 / 187
release_slots[4] to dsp_req_tag[24]                  +95.8      +52.8      920.8     965.6     241 / 250
release_slots[2] to release_count[3]                 +67.4      +61.9      970.4     978.0     110 / 105
g_entry[4].thread_q[1] to dsp_req_tag[5]             +81.9      +64.0      961.5     974.9     193 / 198
release_slots[6] to dsp_req_tag[23]                  +82.0      +58.4      939.3     962.6     243 / 256
==================================================== ========== ========== ========= ========= ==========

The clock terms of these paths move by less than 5 ps between the builds,
and in favour of 1.1, since its launch clocks come 1.6 to 4.2 ps earlier
(launch 211.5 to 216.3 ps, capture 177.1 to 185.6 ps, reconvergence credit
8.4 or 8.5 ps, and 16.3 or 16.9 ps on the credit path). The loss is in the
data path. On ``release_slots[4]`` to ``dsp_req_tag[21]`` the worst branch
of 1.1 runs
through ``_17827_`` (OR3x4, fanout 16, 82.0 ps) where that of 1.0 runs
through ``_17537_`` (51.4 ps), ``_17530_`` is an RVT AO33x2 of 72.2 ps
against an LVT one of 53.9 ps, ``_17205_`` is an INVx3 against an INVx4,
and the path gained 19 um of wire and one repeater. The cause is the depth
of the tag select, about 950 ps of logic that the repair closes to a
margin, and whose paths moved by 6 to 63 ps between the two builds. In 1.1
the bank's placement changed with its 24 spare groups and the edge
keep-out.
spare_01 (the spares in a build of their own) gave +44.9 ps at sign-off,
and edge_01 (the keep-out in a build of its own) +39.8 ps in the flow's own
analysis, so the figure moves by that much between builds of the same
netlist.

4. What a respin should change
==============================

* Plan the ring link's repeaters instead of leaving them to the repair:
  fixed repeater sites in the west and east margins, the bands and the
  centre channel, so that every ring input runs port, margin buffer, one
  drive across two banks on M6 and M7, flop. The best 1.1 paths show the
  cost (``ring_westbound_in[16]``: one BUFx12f drives 142.7 um, 223.4 ps
  from port to D, +222.3 ps). Keep the planned chains out of the later
  repair with dont_touch, so that no sizing after global routing can
  shrink them, and hold the centre channel clear of spare groups near the
  ring flops.
* Hold the ring flops' clock at the mean arrival. In 1.1 it moved to
  10.2 ps after the mean at the slow corner (1.5 ps in 1.0) and 16.3 ps
  later at the fast corner, which took the ring inputs' hold margin and
  led the repair to slow their chains. A latency target for the ring
  flops' leaves, fixed in the clock tree script, would keep it from moving
  between builds. A later ring clock does not pay, since the ring inputs'
  hold window (0 to 555 ps) then closes at the fast corner and the ring
  outputs lose the same setup (worst +74.6 ps in signoff_02). The about
  40 ps that the derates take from every ring port shrinks only with the
  clock's insertion delay.
* Take the ring link's repeaters out of the area sizing of the repair
  after global routing, or bound that sizing by the setup margin. Ring
  input hold is better met by the flops' clock (the item above) than by
  delay on a chain that also carries the setup path.
* In the bank, cut the dispatch tag select by a pre-decoded release slot
  or a pipeline stage (an RTL change with its own review), or hold
  ``u_in`` and ``u_dispatch`` together by a placement region, so that the
  worst paths no longer move with each placement.

5. Not checked
==============

Timing was traced in the func mode only, at the slow corner for setup and
at the fast corner for the hold of the ring inputs, on sign-off's SPEF. The
other modes, the typical corner and the flow's own SPEF were not traced.
The probes of 2.5 change cell sizes on the final wires and keep the final
SPEF, so they estimate, and they do not repeat the estimated wires on
which the repair after global routing sized. Which of that repair's
passes downsized the ring repeaters, why its setup pass saw 29 failing
endpoints in 1.1 against 6 in 1.0, and why the ring flops' clock moved
later were not traced. Whether the spare groups or the keep-out placed
the detoured chains' repeaters is not shown, since no build without them
was made, and the longer port nets of 1.1 were not traced to a cause. In
the bank only the six listed paths were compared stage by stage, and why
the worst branch moved from ``_17537_`` to ``_17827_`` was not traced. The
wire figures count routed centre lines only (no patches or vias), and the
distances are between cell origins. ``setup_trace.py`` was run once on a
bank DEF cut to three quarters of its length and failed as it must (``no
END DESIGN, file cut short``).
