===================================
Niccolite-STQ Integration Notes
===================================

Niccolite-STQ is delivered as one hard macro ``stq_top`` of 289.98 x 193.32 um
that contains its four bank partitions ``stq_bank``. These notes give what
chip integration must provide around it and what the hand-off views contain.
The ports, registers and protocols are specified in the Niccolite-STQ
Interface, and the design in the Niccolite-STQ Specification. Release 1.4
changed the function of a few registers of both levels and laid them out
again (signoff_05, from commit bb90cfc). Release 1.5 lays out the top again
with the RTL, constraints, floorplan, pin edges and layers, supply grid,
clock plan and scan structure of release 1.4, and keeps the bank's layout of release 1.4. In
the top each long net of the ring link is bounded in routed length
(section 4). Release 1.5 was signed off in signoff_06, one ``make -j2 signoff
SIGNOFF_FLAGS=--record THREADS=4`` from a clean checkout of commit e95255a,
which built both levels, gave SIGNOFF PASS at both and then ran the
project's own checks (``make checks``), all of which passed. The hand-off
views come from run record handoff_08, which ``make handoff`` wrote on the
build of signoff_06 at the same commit. The figures of sections 1, 4, 6, 10,
11 and 13 were measured again on release 1.5 (signoff_06 and handoff_08),
except where a figure names an earlier run. The figures of sections 5 and 7
to 9 are those of release 1.3 (signoff_04 or an earlier run, as each
names), measured on layouts that releases 1.4 and 1.5 replaced. The checks
that these sections describe passed again in signoff_06. Each figure names
the run that made it.

1. Clocks
=========

1.1 Entry points
----------------

The block takes three clocks, each at one pin on the south edge. They are
listed below with their places in the layout of signoff_06.

============ ====== ===== ============ ======================= ==============================
Clock        Edge   Layer x (um)       Period                  Relation
============ ====== ===== ============ ======================= ==============================
``clk``      south  M5    145.02       1.111 ns, 10 ns in      fabric clock, a quarter of the
                                       shift                   DDR5-7200 memory clock
``apb_pclk`` south  M5    116.27       10 ns                   asynchronous to ``clk``
``tap_tck``  south  M5    120.68       40 ns                   asynchronous to both
============ ====== ===== ============ ======================= ==============================

The ``clk`` pin stands at the middle of the south edge. The top's tree feeds
the south band, the clock pin of each bank on the bank's south edge, and the
centre channel and north band through the centre channel. Every crossing
between the clocks is inside the block. In scan shift ``clk`` and
``apb_pclk`` run at 10 ns and must be driven in phase from one tester
source, because chain 38 passes from ``clk`` flops to ``apb_pclk`` flops
(section 8) and the shift constraints time the two clocks as one.

1.2 Insertion delay
-------------------

The table below gives the latency from each clock pin to the clock pins of
the registers, midway between early and late arrival, as least, mean and
greatest value in ps. It comes from the timing reports of the hand-off
(section 10) on the top's final database (handoff_08), one session a corner.
The bank's registers are counted from the bank's own clock pin, in the
timing reports of the bank's hand-off on its final database (handoff_08).
Register files, clock gates and the spare flops, whose clock pins are tied
off (section 11), are not counted.

=================================== ======== ======================= ======================= =======================
Sinks                               Count    Slow                    Typical                 Fast
=================================== ======== ======================= ======================= =======================
``clk``, top registers              11,263   303.3 / 314.7 / 331.2   223.2 / 231.0 / 245.2   176.0 / 183.6 / 197.1
``clk``, bank clock pins            4        126.4 to 129.4          93.1 to 96.1            74.4 to 77.3
``clk``, bank registers from the    4,798    188.0 / 195.6 / 204.6   138.1 / 145.0 / 153.0   109.7 / 116.6 / 124.5
bank's clock pin                    a bank
``apb_pclk``, registers             90       60.9 / 61.3 / 61.8      44.3 / 44.8 / 45.3      34.8 / 35.4 / 36.3
``tap_tck``, registers              47       70.9 / 71.4 / 73.3      52.0 / 52.4 / 53.8      41.1 / 41.5 / 42.6
=================================== ======== ======================= ======================= =======================

The corners are those of the kit's libraries: slow (SS, 0.63 V, 100 C),
typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C). The timing views of
section 10 hold these latencies in their arcs and carry no source latency of
their own.

1.3 Skew
--------

Across both levels the fabric clock reaches its 30,455 clock pins between
303.2 and 331.1 ps at the slow corner and between 176.0 and 199.9 ps at the
fast corner, a skew of 27.9 ps and 24.0 ps against the specification's
100 ps. These figures come from the flat timing of both final netlists
together, one of the own checks of signoff_06, and they are the same in
every mode. The earliest pin at the slow corner is a top register
(``u_fabric_data``) and the latest another (``u_dispatch``). The same
analysis met setup and hold in every mode at both corners, with a worst
setup slack of +29.3 ps at the slow corner (``capture``, +36.2 ps in
``func`` and ``mbist``) and a worst hold slack of +3.8 ps at the fast
corner. No flat analysis was run at the typical corner.
There the sum of the bank pin latency and the bank's own latency puts the
bank registers between 231.2 and 249.1 ps, and the top's registers lie
between 223.2 and 245.2 ps, so the spread over the whole block is about
25.9 ps (estimate). The same sum gives a spread of 30.7 ps at the slow
corner and 25.8 ps at the fast corner, against 27.9 and 24.0 ps in flat
timing, so at those corners it overstates the flat figure.

The port budgets of section 6 count from the mean arrival at the top's
registers, which is 314.7 ps (slow), 231.0 ps (typical) and 183.6 ps (fast)
after the ``clk`` pin (handoff_08). The chip's tree must clock its own
registers at each port of the block at that time, and any skew between them
and that mean comes out of the outside part of the port's budget. Release
1.3 had 342.7, 252.4 and 201.3 ps (handoff_06), and the views of release
1.4 were not read for them, so a chip tree balanced for an earlier release
must be balanced again.
``apb_pclk`` and ``tap_tck`` are asynchronous, and their ports need only
meet their own budgets.

2. Resets
=========

Each clock has its own active-low reset, asynchronous at the pin and
synchronized by two flops in its own domain. The resets are listed below.

=============== ============ ====================== =====================================================
Reset           Clock        Held low for at least  Effect
=============== ============ ====================== =====================================================
``rst_n``       ``clk``      8 ``clk`` cycles       queue: intake, bank entries, machines, barriers,
                                                    snoop FIFO, a running or requested BIST
``apb_presetn`` ``apb_pclk`` 8 ``apb_pclk`` cycles  ``CTRL`` and ``ERR_STATUS``, and the timeout in use
                                                    returns to 64
``tap_trst_n``  ``tap_tck``  no minimum             TAP to Test-Logic-Reset with ``IDCODE``, BIST start
                                                    level cleared, a running BIST aborted
=============== ============ ====================== =====================================================

Because the store port has no ready and the fabric reuses machine tags,
``rst_n`` may be asserted only together with the following:

* a reset of the core's store port credit count to zero;
* the cancellation of every fabric transaction of this slice, so that no
  grant or acknowledgment arrives for a tag issued before the reset;
* the L1 giving up invalidations that the block had taken but not
  delivered, for example by being invalidated as a whole.

The ring link is not reset by any of the three resets. Its retiming flops
have no reset and no clock gate, so the link keeps moving data through every
reset and through BIST.

At power-up the three resets are asserted while their clocks run, because
the synchronizers need clock edges to pass the assertion. What each reset
does alone is given in the Niccolite-STQ Interface, section 10, so they may
be released in any order. After ``rst_n`` ends, the block returns its six
store port credits one a cycle, the first in the third cycle after the
first edge that samples ``rst_n`` high at the latest. ``rst_n`` is also
required after every BIST run before functional use. In ``test_mode`` the
synchronizers are bypassed, so the reset pins act on the logic directly.

3. Store port credits
=====================

The core may send a store or barrier only while it holds a credit. It starts
with none and receives the six credits of section 2 after each ``rst_n``.
The credit loop is 5 cycles, so the core must turn a credit into a store
within one cycle to keep one store a cycle.

4. Ring link
============

The ring link enters and leaves at the same height on the west and east
edges, on M6 between y = 49.55 and 128.34 um (signoff_06), with one
retiming flop stage each way inside the block and one cycle of latency. The
pins of an edge stand every 0.128 um, the eastbound and westbound bits
alternating, bits 0 to 209 from y = 49.55 to 103.18 um and bits 210 to 287
from y = 108.50 to 128.34 um. Bit *i* of ``ring_eastbound_in``
and of ``ring_eastbound_out`` stand at the same height, and so do those of
the westbound pair. The budget is 555 ps outside at each edge. The
neighbours must place their link ends to meet it, and route the link
straight across on M6.

Inside the block each bit has one input buffer (BUFx6f) at its input pin,
its flop in the centre channel at the bit's height, one output driver
(INVx6) beside the flop and the output port's buffer (BUFx3) at its output
pin, so that each of the two long wires of a bit runs on M6 and M7 from
one cell to the next without a repeater. From release 1.3 these cells are
placed by the floorplan script and held from the repairs, with the two
long nets (run record top_route_13_01). Each of the 1,152 long nets is also
bounded in routed length to 1.05 times the distance of its pins plus 1 um,
in global and detailed routing and in the ECO stage, so that every ring
path keeps within 1.2 times its span (run record route_15_01). A hold
buffer, where one is needed, stands on the short net between an input pin
and its buffer.
The clock of the ring flops is balanced to the mean arrival of the ``clk``
registers.

The gap between bits 209 and 210 keeps the link off the band from
y = 103.44 to 108.24 um, in which the supply stacks beside the banks' centre
line take M6 over the banks (section 7.1). The pin placement finds that band
from the stacks themselves and stops if it finds none. The band lies inside
the outline only, so it does not limit the chip's wires to these pins.

The link's own figures in signoff_06 are listed below. Setup slack is at
the slow corner, from the setup trace of the final top
(``scripts/setup_trace.sh``) on sign-off's slow-corner SPEF. The wire
lengths are the floorplan check's, which holds every ring path's routed
wire to 1.2 times its span.

======================= ========== ================================ ===================================
Direction               Paths      Worst setup slack (ps)           Worst wire against span
======================= ========== ================================ ===================================
input pin to ring flop  576        +263.6, at the flop              1.07 (``ring_eastbound_in[16]``,
                                   ``u_ring.eastbound_out[136]``    151.9 um over 142.5 um)
ring flop to output pin 576        +287.5                           1.06 (``ring_westbound_out[14]``,
                                   (``ring_westbound_out[164]``)    152.1 um over 144.2 um)
======================= ========== ================================ ===================================

The same trace gives a worst hold slack of +19.7 ps on the inputs and
+138.2 ps on the outputs, at the slow corner only. Release 1.2 had +27.6 ps
at its worst ring input (signoff_03). The floorplan check found all 1,152
planned cells in place, none moved or resized. The port slacks of the
hand-off sessions are in section 6.

5. Pins by edge and layer
=========================

The pins of ``stq_top`` lie on its edges as listed below (signoff_04).
The ring link, ``clk`` and the scan pins stand at places that the layout
script sets. The other pins of the north and south edges are placed by the
pin placer within their edge at each layout, so their places can differ
from one release to the next (``tap_tck`` stands 22 um further west in
release 1.5 than in release 1.3), and the chip must take them from the
release's own views. Their exact shapes are in the hand-off LEF and DEF,
and the pin check of section 10.2 writes every pin's edge, layer and place to
``build/checks/handoff/<level>/pin_map.tsv``.

======= ===== ====================================================== ====== =========================
Edge    Layer Pins                                                   Count  Extent along the edge (um)
======= ===== ====================================================== ====== =========================
north   M5    ``st_`` (store port, credit, L1 invalidation)          390    x 0.78 to 289.16
south   M5    ``fab_``, ``apb_``, ``tap_``, ``scan_``,                618    x 0.78 to 289.16
              ``test_mode``, ``clk``, ``rst_n``
west    M6    ``ring_eastbound_in``, ``ring_westbound_out``          576    y 49.55 to 128.34
east    M6    ``ring_westbound_in``, ``ring_eastbound_out``          576    y 49.55 to 128.34
======= ===== ====================================================== ====== =========================

Signals route on M2 to M7 inside the outline. M8 and M9 carry only VDD and
VSS. The LEF obstructs every layer from M1 to M9 over the whole outline, so
the chip routes nothing across the block and connects to it only at the
edge pins and, for the supply, at the bumps of section 7.

No signal wire or via of either level lies within 36 nm of an edge on M1 to
M3, or within 72 nm on M4 to M7, outside its own pin shapes. These are the
largest spacings that the tech LEF asks of a minimum-width wire against
metal at the edge, so a neighbour may draw metal up to the outline. The
layout closes each routing layer along the edges with routing blockages that
leave gaps at the pins. The own check of edge metal measures every wire and
via shape of the signal nets in the final DEF of each level (645,741 in the
bank and 1,430,280 at the top), and it passed in signoff_04.
The smallest distance of signal metal from each edge is listed below in nm.

===== ======== ===== ===== ===== ===== ===== ===== ===== =====
Layer Keep-out Bank  Bank  Bank  Bank  Top   Top   Top   Top
               south north west  east  south north west  east
===== ======== ===== ===== ===== ===== ===== ===== ===== =====
M1    36       1,114 1,114 1,206 1,476 1,114 1,114 1,206 1,206
M2    36       72    1,116 1,201 805   306   1,116 1,075 1,201
M3    36       67    163   1,224 486   139   139   252   1,206
M4    72       144   168   1,141 301   144   144   229   1,195
M5    72       84    84    1,152 312   84    84    192   1,236
M6    72       --    --    --    --    192   712   181   145
M7    72       --    --    --    --    181   701   192   156
===== ======== ===== ===== ===== ===== ===== ===== ===== =====

The nearest signal metal of the bank stands 67 nm from the south edge on M3
(``dsp_beat_data[188]``), and that of the top 84 nm from the south and north
edges on M5 (``apb_paddr[10]`` the nearest named). The bank routes no signal
on M6 and M7.

The views of ``stq_bank`` are handed off for analysis of the top with its
banks, such as flat timing, not for placement by the chip.
The bank's pins are on M5, the store bus on its north edge and the rest on
its south edge.

6. Port timing
==============

The table below gives, for each interface, the delay budget outside the
block and the slack that remains inside it. Setup is at the slow corner and
hold at the fast corner, in ps, from the timing reports of the hand-off on
the top's final database (handoff_08), each a session of the layout tool with
the mode's own constraints and the flow's extracted wires. Hold is checked
with 0 ps outside.

================================== ====== ===================== ========== ========= ==========
Interface                          Ports  Budget outside        Setup      Hold      Setup
                                                                (func)     (func)    (shift)
================================== ====== ===================== ========== ========= ==========
store port and L1 invalidation, in 345    500 ps                +48.5      +13.9     +4,937.5
store port and L1 invalidation,    45     500 ps                +82.3      +22.0     +4,971.3
out
fabric, in                         59     445 ps                +47.0      +8.5      +5,381.0
fabric, out                        363    555 ps                +183.7     +21.2     +4,627.7
ring link, in                      576    555 ps                +282.4     +5.6      +4,726.4
ring link, out                     576    555 ps                +264.5     +55.4     +4,708.5
``rst_n``                          1      half a period         +315.5     +17.4     +4,481.6
``scan_in``, ``scan_en``           53     half a period, 4 ns   +218.8     +8.0      +3,959.4
                                          in shift
``scan_out``                       52     not timed at speed,   not timed  +24.8     +726.2
                                          4 ns in shift
APB, in (with ``apb_presetn``)     48     4 ns                  +921.4     +7.8      +379.2
APB, out                           34     4 ns                  +5,824.2   +44.3     +5,824.2
TAP, in (``tms``, ``tdi``,         3      16 ns                 +3,946.3   +5.2      +3,946.3
``trst_n``)
TAP, out (``tdo``)                 1      16 ns                 +3,836.9   +20,041.1 +3,836.9
================================== ====== ===================== ========== ========= ==========

In shift the fabric clock runs at 10 ns and the budgets of the ``clk``
ports are shares of it: 45% for the store port, 40% for fabric inputs and
50% for fabric outputs, the ring link and ``rst_n``. ``apb_presetn`` is
asynchronous and is bounded to 1 ns from its pin instead of the APB budget,
with no hold check, and it gives the setup figures of the APB inputs in
every mode. The ``mbist`` mode gives the same figures as ``func``. The
``capture`` mode does too, except for ``rst_n`` (+37.1 ps setup) and
``apb_presetn`` (+379.2 ps setup), which in ``test_mode`` bypass their
synchronizers. ``test_mode`` is held constant in every mode and is not
timed. ``tap_tdo`` changes on the falling edge of ``tap_tck``, hence its
hold figure.

The flow's own analysis of the final top on the same extracted wires gave a
worst setup slack of +35.1 ps at the slow corner, from ``rst_n`` to
``u_intake.credit_count[5]``, and a worst hold slack of +3.9 ps at the fast
corner (signoff_06). The sessions here report port paths only. Their worst
port hold slack, +5.2 ps at the TAP inputs (``tap_tms``), lies at the fast
corner with 0 ps outside. On the ring link they give +282.4 ps at the input
``ring_eastbound_in[114]`` and +264.5 ps at the output
``ring_eastbound_out[246]``, where the setup trace of section 4 on
sign-off's SPEF gives +269.0 ps on the same input bit. The cause of
these differences was not examined. Sign-off's own analysis passed every
mode at the three corners at both levels (signoff_06). At the top (96 of 96
slack items) the worst setup slack was +39.8 ps, in ``capture`` from
``rst_n`` to ``u_intake.credit_count[5]`` (+44.0 ps in ``func``, from
``fab_snp_addr[41]`` to its input register), and the worst hold slack
+3.4 ps, on a scan link between two dispatch machines
(``u_dispatch.gen_machine[31].tag_q[3]`` to
``u_dispatch.gen_machine[10].tag_q[3]``). In the bank (72 of 72) they were
+55.0 ps and +10.3 ps.
Release 1.2 had +27.6 ps and +11.9 ps at the top and +51.3 ps and +13.5 ps
in the bank (signoff_03).

7. Supply grid and bumps
========================

7.1 Grid
--------

The supply grid of the top is listed below by layer. It is that of
signoff_02, and release 1.3 did not change it: the M5, M8 and M9 straps of
the top's hand-off DEF (handoff_06) equal those of release 1.2.
Positions are strap centres in um from the die's lower left corner, for
*k* = 0, 1, 2 and so on.

========== ============ ======== ========= ============================ ============================
Layer      Direction    Width    Pitch a   VDD                          VSS
                        (um)     supply
========== ============ ======== ========= ============================ ============================
M1, M2     rails        0.018    0.54      alternate row edges          alternate row edges
M5, top    vertical     0.12     2.16      alternating with VSS,        alternating with VDD
                                           1.08 um apart
M5, line   vertical     0.216    2.16      in line with the 0.12 um     in line with the 0.12 um
buffer                                     straps, over each line       straps, over each line
                                           buffer register file         buffer register file
M5, bank   vertical     0.216    2.16      x = 1.668 + 2.16 *k* in the  x = 1.380 + 2.16 *k* in the
                                           bank (its supply pins)       bank (its supply pins)
M8         horizontal   1.8      6.0       y = 8.34 + 6 *k*, 31 straps  y = 5.34 + 6 *k*, 32 straps
M9         vertical     1.8      6.0       x = 6.08 + 6 *k*, 48 straps  x = 3.08 + 6 *k*, 48 straps
========== ============ ======== ========= ============================ ============================

The M8 straps are placed so that the banks' centre line (y = 105.84 um), on
which sign-off feeds each bank's current into the bank's M5 straps, lies
midway between a VDD strap (centre 104.34 um) and a VSS strap (centre 107.34
um). Each M5 strap reaches the M8 straps of its supply through via stacks
with two rows of cuts at a cut pitch of 78 nm, one cut a row on a 0.12 um
strap and three on a 0.216 um strap. Over the banks, the two M8 straps
beside the centre line take instead two stacks of eight rows each, at the
strap's two edges. A taller stack is not allowed, because an M6 shape may
not be taller than 0.64 um. M8 and M9 meet with cuts at a 114 nm pitch. The
bank's M5 straps run from y = 1.07 to 128.53 um of the bank's 129.6 um
height and are its supply pins. The line buffer's straps run over the height
of their register file only (y = 2.16 to 35.76 um), and the 0.12 um straps
take over north of it. The M8 and M9 straps run across the whole die, and
their ends on the die edge are the supply pins of the top's LEF and DEF.

The stacks beside the centre line take M6 over the banks in four rows
0.6 um tall between y = 103.44 and 108.24 um. The ring link's pins are kept
off that band (section 4).

The register files of both levels carry their supply on M4 rails 96 nm
tall, which the 0.216 um M5 straps cross. Each crossing has a via of three
24 x 24 nm cuts whose M4 plate is 24 nm tall, since the deck bars an M4
shape whose height is an even multiple of the 24 nm minimum width. The
final DEFs hold 592 such vias in the bank and 1,188 over the line buffer's
register files (signoff_02, not counted again in release 1.3).

7.2 Bumps
---------

VDD and VSS bumps each lie on a 50 um grid over the whole outline, with
16 um pads. Both grids share their rows, and each VSS bump stands half a
pitch east of a VDD bump. The rows are placed as near the banks' centre line
as the outline allows (the third row is 2.16 um above it), as listed below
(signoff_02, on the grid that release 1.3 kept).

======= ====================== ====================== =======
Rail    x (um)                 y (um)                 Bumps
======= ====================== ====================== =======
VDD     19.99 + 50 *i*, i 0-5  8.00 + 50 *j*, j 0-3   24
VSS     44.99 + 50 *i*, i 0-4  8.00 + 50 *j*, j 0-3   20
======= ====================== ====================== =======

A pad lands on the two or three M9 straps of its rail under it. Sign-off
takes each pad as eight source points on each of those straps, 2 um apart
over the pad's height (512 points for VDD and 448 for VSS).

7.3 Static IR drop
------------------

The static IR drop limit is 3% per rail at 1.25 times the sustained store
workload's power, so 2.4% at the workload's power. The drops of a bank and of
the top add, and the limit is shared between the levels as listed below.

============ =================== ======================================== ==============
Level        Share per rail      Measured                                 Run
============ =================== ======================================== ==============
``stq_bank`` 0.6%                0.29% (VDD), 0.29% (VSS)                 signoff_04
``stq_top``  1.8%                1.08% (VDD), 1.03% (VSS)                 signoff_04
sum          2.4%
============ =================== ======================================== ==============

The first split was 0.8% for a bank and 1.6% for the top. It was moved
because the routed bank measured 0.34% (bank_route_03), and because the
top's analysis carries each bank's current along the bank's own M5 straps to
the top's stacks, a stretch that the bank's own analysis, fed at those
straps, does not count.

The top's worst point on VDD lies on the banks' centre line, where the top's
stacks feed the banks' M5 straps (7.59 mV at ``u_bank0``, x = 50.70 um), and
its worst point on VSS at the line buffer's lane 3 register file in the
south band (7.20 mV). The drops at the four register files of the line
buffer and at the banks, read from the analysis's voltage files, are listed
below in mV (signoff_04).

===== ======== ======== ======== ======== =============
Rail  Register Register Register Register Banks
      file 0   file 1   file 2   file 3   0 to 3
===== ======== ======== ======== ======== =============
VDD   6.39     6.79     7.46     5.53     7.34 to 7.59
VSS   6.13     5.43     4.51     7.20     6.29 to 6.48
===== ======== ======== ======== ======== =============

The wider straps of section 7.1 took the register files' drop from 8.6 to
11.3 mV in release 1.0 (top_route_07) to the figures above. Release 1.2 had
7.78 mV on VDD and 7.34 mV on VSS at the same worst points (signoff_03).
Within the bank the worst point is its first register
file (2.05 mV on VDD, 2.00 mV on VSS), fed through the vias of section 7.1
(signoff_04).

The power of the workload is 33.695 mW a bank and 180.6 mW for
``stq_top``, the banks included (signoff_04), against 34.5 and 187.3 mW in
release 1.2 (signoff_03). Sign-off's configuration gives each 64x64
register file 1.2 mW and each 128x64 1.6 mW, as the specification counts
them, but its power check counted more for them in the workload: 24.8 mW
for the bank's four and 26.4 mW for the line buffer's four, about 6.2 and
6.6 mW a register file (signoff_04). The drops above carry that power.
These figures rest on register files with a typical view only and are
estimates.

8. Scan
=======

Scan is full except for the TAP, whose flops are clocked by ``tap_tck`` and
stay off the chains. The register files and clock gates are on no chain.
The 52 chains run from ``scan_in[51:0]`` to ``scan_out[51:0]`` on the south
edge (M5, x 7.45 to 282.92 um, signoff_04). They are listed below.

============ ======= ============= ============== =============================================
Chains       Level   Flops         Output         Lockup latch
============ ======= ============= ============== =============================================
0 to 31      bank    599 or 600    true, except   at the end of every chain (bank *b* chain *c*
                                   chains 8b + 6  is top chain 8 *b* + *c*), before its
                                   and 8b + 7,    ``scan_out``
                                   inverted
32 to 35     top     568           true           none
36 to 51     top     567           inverted       chain 38 only, before its last 90 flops,
                                                  which are clocked by ``apb_pclk``
============ ======= ============= ============== =============================================

The bank chains hold 4,798 flops a bank and the top's own chains 11,344
(signoff_04). Every chain is at most 600 flops long, and the chains of each
level are balanced within 0.18% (0.17% in the bank). The scan flop has only
an inverted output, so a bit reaches ``scan_out`` inverted when its chain
holds an odd number of flops. Each lockup latch (``DLLx1``) is open while
``clk`` is low, so ``scan_out`` of a bank chain changes half a cycle after
the edge that shifted it.

The last flop of every chain is chosen when the chains are stitched, and
the reorder after the clock tree keeps it last. A chain of ``clk`` flops
ends on the lowest flop of its column's east half, which follows placement.
Chain 38 ends by name on the ``apb_pclk`` flop ``u_apb.timeout_value[0]``,
bit 0 of the APB timeout register, which belongs to no synchronizer and
changes only on an APB write, so every layout ends it there. The own check
of chain ends found all 8 bank chains and all 20 top chains ending on their
chosen flops in signoff_04.

Shift runs with ``test_mode`` = 1 and ``scan_en`` = 1, ``clk`` and
``apb_pclk`` at 10 ns in phase, and 4 ns outside on ``scan_in`` and
``scan_out``. Capture runs with ``scan_en`` = 0 and ``clk`` at 1.111 ns. A
shift simulation through all 52 chains on the final netlists passed (own
checks of signoff_04). The bank's chain order and latches are
given in the Bank Scan Chain Map, and the order of every chain of both
levels is in the hand-off (section 10). The spare flops of section 11 are on
no chain.

9. TAP and BIST
===============

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary register, so it can sit on the chip's TAP chain as an embedded core
TAP. Capture-IR loads 0101, data registers shift from ``tap_tdi`` to
``tap_tdo`` with bit 0 first, and ``tap_tdo`` changes on the falling edge of
``tap_tck``. The instructions are listed below.

====== =============== ====== ===========================================================
Code   Instruction     Length Data register
====== =============== ====== ===========================================================
0001   ``IDCODE``      32     captures 0x0001_5A11, selected after a TAP reset
1000   ``BIST_CTRL``   1      BIST start level, set by Update-DR
1001   ``BIST_STATUS`` 21     bit 0 done, bits 1 to 20 one fail bit for each register file
1111   ``BYPASS``      1      captures 0, also selected by every other code
====== =============== ====== ===========================================================

In ``BIST_STATUS`` the fail bit of bank *b*, register file *k* is bit
1 + 4 *b* + *k* (bits 1 to 16), and that of line buffer register file *k* is
bit 17 + *k* (bits 17 to 20). A BIST runs March C- on both ports of all 20
register files in this sequence:

1. Reset the TAP, load ``BIST_CTRL`` and shift 1. The start level crosses
   into ``clk``, and BIST starts only if that level was low since ``rst_n``
   last ended.
2. The intake stops taking transfers and returning credits, and waits until
   every entry and machine is free. The engines then run. From release 1.2,
   ``STATUS.QUEUE_EMPTY`` reads 0 from here until ``rst_n`` while the frozen
   intake FIFO holds transfers (section 12.1).
3. Load ``BIST_STATUS`` and capture until bit 0 reads 1. A pass has every
   fail bit at 0.
4. Load ``BIST_CTRL`` and shift 0, which ends BIST and clears done. A
   capture that reads bit 0 as 0 returns every fail bit as 0.
5. Assert ``rst_n`` before functional use, because BIST destroys the
   register files' contents.

From the end of the TAP reset to the read of a pass took 2,862 fabric cycles
in a simulation of the final netlists (own checks of signoff_04), against
a limit of 20,000. A TAP reset aborts a running BIST.
The Niccolite-STQ Interface, section 11, gives the full protocol.

10. Hand-off files
==================

10.1 Files
----------

``make handoff`` writes the views of the bank and of the top from their
final databases into ``build/handoff/stq_bank/`` and
``build/handoff/stq_top/``, and then runs the pin check of section 10.2.
The views of release 1.5 are those of handoff_08, written from the layouts
of signoff_06 for the bank and the top. Release 1.5 has no ECO level, so
its views hold no ECO list, and its spare maps have no column ``used``. The
``MANIFEST`` of each level names commit e95255a, at which ``make handoff``
ran on the build of signoff_06, with "work tree changed", because the
record run had renewed the run table ``runs/signoff.csv``. The
views of release 1.2 are those of release_1.2, written from the layouts
of signoff_03 at that release's commit. There the changed top was a level
of its own (``stq_top_eco``), whose views added the ECO list (``eco_list.txt``
and ``.tsv``) and a spare map with the column ``used`` of section 11, and
whose LEF was checked to equal the 1.1 top's. The files of each level are
listed below, with ``LEVEL`` for the design's name.

=============================== ====== ================ ================================================
File                            Level  Corner or mode   Use
=============================== ====== ================ ================================================
``LEVEL.gds``                   both   all              layout merged with the standard cells, the
                                                        banks' layout within the top's
``LEVEL.def``                   both   all              placed and routed layout with pins and supply
                                                        grid
``LEVEL.v``                     both   all              netlist without fill, tap and decap cells (tie
                                                        cells kept), for timing and simulation
``LEVEL_physical.v``            both   all              netlist with every cell and its VDD and VSS
                                                        pins, for layout versus schematic
``LEVEL_netlist.txt``           both   all              count of each physical-only cell left out of
                                                        ``LEVEL.v``
``LEVEL.spef``                  both   slow, typical,   extracted wires of the final layout
                                       fast (one file)
``LEVEL.lef``                   both   all              abstract with pins, supply pins and
                                                        obstructions
``LEVEL_slow.lib``              both   slow             timing view, SS 0.63 V 100 C
``LEVEL_typical.lib``           both   typical          timing view, TT 0.70 V 25 C
``LEVEL_fast.lib``              both   fast             timing view, FF 0.77 V 0 C
``constraints/func.sdc``        both   ``func``         constraints written out flat from the final
                                                        layout, with no sourced file or procedure
``constraints/shift.sdc``       both   ``shift``        as above
``constraints/capture.sdc``     both   ``capture``      as above
``constraints/mbist.sdc``       both   ``mbist``        as above
``constraints/*.summary.txt``   both   each mode        clocks, reference register and command counts
``timing/MODE_CORNER.txt``      both   each mode and    clock latency and port slack by interface
                                       corner           (sections 1.2 and 6)
``scan_chains.tsv``             both   all              order of every scan chain, one line a flop
``spare_cells.tsv``             both   all              every spare cell with its cell, place and
                                                        orientation (section 11)
``spare_cells.txt``             both   all              count of the spare cells by cell, and what a
                                                        later metal-only change should try first
``MANIFEST``                    both   all              size and checksum of every file, and the
                                                        commit
=============================== ====== ================ ================================================

The GDS is the flow's merged layout. Sign-off's drc and lvs checks passed
on the GDS of both levels (signoff_06). The register files
``fakeregfile_64x64`` and ``fakeregfile_128x64`` are empty cells in it,
because the kit ships no layout for them, and the chip must supply their
layout under those cell names. A physical-only cell is one whose master has
no signal pin: 25,390 fill, tap and decap cells in the bank and 83,608 in the
top are left out of ``LEVEL.v`` (handoff_08).

The timing views of each corner were written in a session of their own from
the final database with its extracted wires, from constraints without a
driving cell, with ``test_mode`` and ``scan_en`` free. The top's views read
the bank's view of the same corner as a macro. The flat constraints give
each port delay against the clock pin of one register (``-reference_pin``),
the one whose arrival lies nearest the mean of the registers at both
corners, so they are read together with ``LEVEL.v``. They keep the block's
own driving cell (``BUFx4_ASAP7_75t_L``) and load (10 fF), which the chip
replaces with its own. In release 1.0 the four flat constraint files of
each level were read back with its netlist and SPEF in a fresh timing
session without error (run record handoff_03). That read-back is not part
of ``make handoff`` and was not repeated on the views of release 1.5.

10.2 Pin check
--------------

``make check-handoff``, the last step of ``make handoff``, loads each level's
hand-off LEF and its Liberty at all three corners in a fresh session with
the kit's views, together with the final DEF. It holds every pin to the RTL
ports of the level (names, directions and widths) and every LEF pin to the
DEF (direction, layer and shape), and checks the supply pins and the size.
On the views of this section it passed for both levels, with 746 bank pins
and 2,160 top pins (handoff_08). ``make check-handoff-bad`` runs it on the
top's LEF with one pin renamed, where it fails (run record handoff_01 of
release 1.0, not run again).

11. Spare cells
===============

Both levels carry spare cells, so that a later fix can be made in the metal
layers alone. They stand in groups of eight on a square grid over each
level's rows, one cell of each kind below in a group, stacked one cell a
row. Each group has one tie cell (``TIELOx1``) that holds every input of the
group low. The outputs are open, and each spare flop's clock pin is tied
low, so that it loads no clock tree. The count of each kind in the layouts
of signoff_06 is given below, as the hand-off's ``spare_cells.txt`` of
each level lists it (handoff_08). Release 1.5 uses no spare cell.

====== ========================== ====== ======
Kind   Cell                       Bank   Top
====== ========================== ====== ======
inv    ``INVx2_ASAP7_75t_L``      24     59
buf    ``BUFx4_ASAP7_75t_L``      24     59
nand2  ``NAND2x1_ASAP7_75t_L``    24     59
nor2   ``NOR2x1_ASAP7_75t_L``     24     59
aoi21  ``AOI21x1_ASAP7_75t_L``    24     59
oai21  ``OAI21x1_ASAP7_75t_L``    24     59
ao22   ``AO22x1_ASAP7_75t_L``     24     59
dff    ``DFFHQNx1_ASAP7_75t_L``   24     59
tielo  ``TIELOx1_ASAP7_75t_L``    24     59
total                             216    531
====== ========================== ====== ======

The bank's groups stand on a 15 um grid west of the register file column,
the top's on a 23 um grid over the north and south bands, the centre
channel and the west and east margins. The channels between banks 0 and 1
and between banks 2 and 3 hold no rows and no spares. The kit has no 2-to-1
multiplexer, and ``ao22`` with the group's inverter on its select serves as
one.

Each spare is named ``spare_gNNN_KIND`` (``spare_g012_nand2``), the group's
tie cell ``spare_gNNN_tielo`` and its net ``spare_gNNN_low``. The hand-off
map ``spare_cells.tsv`` of each level (section 10.1) lists every spare with
its cell, lower left corner and orientation. The gates and tie nets are
dont_touch. The flops are not, because a dont_touch flop stops the clock
tree builder, and ``make check-spares`` holds every spare of the final
layouts to the cell and place it was inserted with, within 5 um. In
signoff_06 it found all 216 spares of the bank and all 531 of the top on
their own cells, the farthest of them 1.19 um (bank) and 2.86 um
(top) from where it was inserted.

An ECO that uses a spare disconnects the inputs it needs from the group's
tie net, connects them and the output to the logic, and routes the changed
nets. A spare flop has no scan input, so a flop taken by an ECO is outside
scan, and the chain lengths and the shift simulation of section 8 do not
include it. The ECO's record must therefore list every flop that it takes.
Its clock pin joins a leaf net of the clock tree, whose load and skew then
change and must be timed again.

The spare check also judges a layout changed by an ECO, given the ECO's
list of used spares and the final DEF that the ECO started from
(``scripts/check_spares.py --used LIST --base DEF``). In release 1.2 it
checked the changed top in this way. A listed spare may carry new
connections, but it must keep exactly the cell, place and orientation that
it had before the ECO, and at least one of its pins must have left the tie
net. Every spare that is not listed must keep its cell, place and
connections. A listed instance that is no spare, or that is missing from
the layout, fails the check. ``make checks-bad`` runs this form on faulty
copies of the top's final DEF. Given the same list (``make LEVEL=stq_top
handoff-level HANDOFF_USED=LIST``), the hand-off map has a column ``used``
with the function of each used spare, or ``-``, and ``spare_cells.txt``
counts the used spares of each cell. Without a used list the map has the columns given
in section 10.1.

A later metal-only change should first try to reconnect only the branches
that change, so that it changes fewer masks. A net that loses a load has
only that branch trimmed, and a new load is tapped from the net behind an
existing buffer near it, so that the whole net is not routed again. A net
routed on M5 and M6 then keeps its wire there, and the change's own new
nets can stay on the lower layers near the spares. Release 1.2 changed 10 masks (M2 to M6 and V1 to V5)
where its own nets could have kept M5, M6, V4 and V5, because two existing
nets that had M5 and M6 wire were routed whole (section 12.2).

12. Release 1.2 change
======================

12.1 Register change
--------------------

``STATUS.QUEUE_EMPTY`` (bit 2 at 0x00C) now reads 1 only when every bank
entry and dispatch machine is free, the intake holds no transfer (store port
register, FIFO and store bus register) and no snoop is held on its way to
the L1 (``fab_snp`` input register, snoop FIFO and ``st_inv`` output
register). A BIST run holds none of these places and is not counted, so
the block's idle indication before a clock stop or a reset of the queue is
``QUEUE_EMPTY`` at 1 together with ``BIST_RUNNING`` (bit 0) at 0. Release
1.1 counted only the entries and machines. The lag to an APB read is
unchanged. A BIST start keeps the condition of release 1.1, and after a
start the flag reads 0 while the frozen FIFO holds transfers, until
``rst_n``. The Niccolite-STQ Interface, section 9, lists which of these
places a port can show.

12.2 ECO
--------

The change was made as a metal-only ECO on the routed top of release 1.1,
which make rebuilds exactly (final DEF equal to that of signoff_02). The
bank is unchanged. Twenty spare gates of six groups form the AND of the
QN outputs of the 17 flops named above and feed it, with the ``queue_empty``
flag, to the NAND in front of the status register (``_37414_``). The spares
used are listed below (run record eco_01).

========== ======================================== =============================================
Group      Spares                                   Function
========== ======================================== =============================================
g052       nand2, aoi21, nor2                       FIFO entries 0 to 3 empty
g051       nand2, aoi21, nor2, ao22                 FIFO entries 4 and 5, port register and ``st_inv`` register empty, AND of the first two quads
g043       nand2, aoi21, nor2, ao22, buf            snoop count zero, AND of all quads, driver down the centre channel
g053       nand2, aoi21, nor2, ao22                 store bus register empty, AND of the last two quads
g027       ao22, buf                                AND with the snoop input register, driver south
g004       inv, nand2                               AND with ``queue_empty``, to ``_37414_/A``
========== ======================================== =============================================

No cell was added, removed, moved or resized, and no spare flop was taken,
so the scan chains, their lengths and the clock tree are those of release
1.1. Only the 44 nets that the ECO touched differ from 1.1: 20 new nets, the
QN nets of the 17 flops, the buffered QN of ``queue_empty`` and the tie
nets of the six groups. The masks M2 to M6 and V1 to V5 change, and M1, M7,
M8, M9 and V6 to V8 do not. The two nets that had M5 and M6 wire in 1.1
and lost or gained a pin were routed again, which is why M5 and M6 change.
The ECO's own new nets can stay on M2 to M4, so trimming the branch that the
buffered QN of ``queue_empty`` lost and tapping the store port register's QN
behind its existing hold buffer could have kept M5, M6, V4 and V5 as in 1.1.
Neither was tried (run record eco_01), and section 11 gives this as the
first step of a later ECO. The LEF is unchanged. The hand-off's ECO list of
release 1.2 (``eco_list.txt``) gives every spare used with its place and
function, every changed net and every changed layer with its reason, and the
spare map marks the used spares.

13. Known limits
================

The hand-off has the limits listed below.

* The register files have a typical timing view only, which every corner
  of both levels uses with a 10% derate in the block's constraints. Every
  figure that rests on them (paths into and out of them, the timing views,
  power and IR drop) is therefore an estimate.
* The kit has one set of extraction rules, so one SPEF serves all three
  corners, and the wires do not change with the corner.
* The supply grid and bump places of section 7 are those of signoff_02,
  kept in signoff_06, and the chip's bump map must follow them.
* The top's global route ends with 43 tracks of overflow and the bank's
  with 22 (signoff_06), against 169 and 39 in release 1.2 (signoff_03). The
  fall from release 1.2 came from repairs that no longer place buffers in
  the register file columns of the south band (run record top_route_13_01),
  so the supply stacks over the third line buffer register file stay as
  they were. The detailed router ended with 0 violations at both levels
  (signoff_06).
* Sign-off's drc check reads a sample of each layout's windows (36 of 78 in
  the bank, 116 of 580 at the top) and does not judge the rules that stock
  blocks also break. In signoff_06 these were 29,971 markers of 10 rules in
  the bank's windows and 111,389 markers of 16 rules in the top's. Among
  them, the register file vias of section 7.1 carry V4.M5.AUX.2 markers (a
  cut narrower than its M5 wire), of which the top's windows hold 29,463.
  How these split between the banks' register file vias, those of the line
  buffer and the rest of the top was not measured in release 1.5. In
  signoff_02 the bank's own windows held none, and of the 28,843 in the
  top's windows 486 lay at the banks' register file vias, 729 at those of
  the line buffer's four register files and 27,628 elsewhere in the top.
  One other draw of the bank's windows held 60 in release 1.0
  (bank_route_05), which was not measured again.
* The supply pins of the top's LEF are the ends of the M8 and M9 straps on
  the die edge, as in the DEF. The bumps connect to the M9 straps, whose
  places are given in section 7.1.
* The top's timing views leave out the false path on setup to
  ``scan_out`` at speed, since the model writer leaves out exceptions with
  ``-to``. Their arcs to ``scan_out`` therefore hold a setup check at the
  functional period, which the block's own constraints do not time.
* No flat timing analysis was run at the typical corner, so the typical
  skew of section 1.3 is an estimate.
