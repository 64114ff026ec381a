=====================================================================
route_15_01: the top's ring link routed again for release 1.5, t1 and t2
=====================================================================

Release 1.4 left 2 ring input paths and 5 ring output paths of 576 each
over 1.2 times their span (route_14_01, signoff_05). This record traces the
cause on the release 1.4 top and gives the two trials that mended it. Both
trials ran the whole flow from a clean checkout (``make bank-views`` and
``make LEVEL=stq_top final``, THREADS=4); the bank and the top's RTL are
those of release 1.4.

1. Cause
========

The floorplan check's final stage on the release 1.4 top (signoff_05's
build) and a sum of each long net's routed wire against the distance of its
two pins gave these nets as the worst:

========================== ========== =========== =======
Long net                   Distance   Wire (um)   Ratio
========================== ========== =========== =======
ring_westbound_10_to_flop  141.3      184.8       1.31
ring_eastbound_3_to_port   144.1      184.7       1.28
ring_westbound_0_to_port   142.5      178.3       1.25
ring_westbound_3_to_port   142.5      174.3       1.22
========================== ========== =========== =======

30 of the 1,152 long nets took more than 1.1 times the distance of their
pins; the median took 0.6 um more than it. All 30 are bits 0 to 28 of
their direction, the lowest 8 um of the band (from y = 49.4 um), in both
halves of the die. In the east half the global route's guides of the
worst already stepped 2 to 4 um up between x 175 and 230 um, and the
detailed route climbed further: ``ring_westbound_10_to_flop`` rises on M7
from y 52.1 to 73.2 um between x 188 and 224 um and comes back.

In the box x 170 to 235 um, y 48 to 58 um, the routed M6 held 3,916 um of
ring wire and 2,412 um of 163 other nets. These are nets from the banks'
pins on their south edge (M5, y = 41.04 um) to cells of the south band just
below, such as ``_12132_`` from ``u_bank2/dsp_req_tag[11]`` to a buffer at
y = 39.7 um, which the router took up over the bank on M6 and M7 to
y = 49.0 um. The ring nets among them went round them; the record does
not show the router's order, only the wires it left.

2. Changes
==========

* Each ring long net is bounded to 1.05 times the distance of its pins
  plus 1 um (``flow/scripts/top_ring_length.tcl``), in the global route, the
  detailed route and the ECO stage. The router routes such nets first and
  moves them last. The rule is kept in the session only, so the top's
  detailed route has a hook of its own for it (``top_drt_pre.tcl``).
* The layout's hooks call the router's own net rules through procedures
  (``tools/layout_rules.tcl``). The same rules run as before: the top built
  again from these files before the bound gave a clock tree DEF equal to
  release 1.4's (``cts.def``, MD5 c8040ddf).
* The top's ECO stage runs the power recovery again, at most twice, while
  it stops more than 2 ps above its margin (t2 below).

3. Trials
=========

Slack and area are the flow's own (``final.timing.txt``): setup at the slow
corner, hold at the fast one, standard cells without the register files.
Ring is the worst ring input and output path against its span, from the
floorplan check's final stage. Overflow is the global router's count of
tracks over its adjusted capacity at the end of global routing.

===== ============================================ ========= ======== ======= ============= ==========
Trial Change                                       Area      Setup    Hold    Ring in / out Overflow
===== ============================================ ========= ======== ======= ============= ==========
base  release 1.4 (signoff_05 build)               6,700.0   +36.0    +3.8    1.32 / 1.28   56
t1    ring long nets bounded                       6,750.8   +45.9    +3.5    1.06 / 1.05   43
t2    t1, power recovery again                     6,703.6   +35.1    +3.9    1.07 / 1.06   43
===== ============================================ ========= ======== ======= ============= ==========

In t1 no ring path exceeded 1.2 times its span, and detailed routing ended
with 0 violations. The global route's repair started with no setup miss
(+10.4 ps against +7.9 ps in release 1.4) and sized 1,266 cells, 848 of
them up, for +0.1% of area, where release 1.4's repair had taken 0.1%
off. The ECO's power recovery then changed no cell in its sizing pass,
and its buffering pass stopped at +45.5 ps against its 40 ps margin, so
the top ended 31 um2 over its 6,720 um2 goal.

A run of the ECO script on t1's routed database with the recovery repeated
(with its last pass) downsized a further 47.2 um2 and stopped at +40.2 ps.
t2 makes that the ECO's rule: the recovery runs again, at most twice, while
it ends more than 2 ps above its margin and its last run changed cells.
Release 1.4's recovery had stopped 0.7 ps above its margin, where the rule
does nothing.

A sign-off subset on t2 (``--only slack,power,electrical,goals,placement``,
folder of its own) read setup at +39.8 ps, hold at +3.4 ps, 6,703.6 um2 of
cells and electrical 25 of 25. It has no bank power, so its power figure is
the top's own: 39.30 mW of internal, switching and leakage power, against
39.35 mW on release 1.4's layout. The goals of the bench failed there
only because the subset ran no bench.

The bank's final DEF is that of release 1.4 (MD5 5a02df89). The record run
signoff_06 built t2 again from a clean checkout and gave the same top DEF
(MD5 3c5ad313).
