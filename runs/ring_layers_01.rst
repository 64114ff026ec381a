==========================================================
ring_layers_01: wire of the M6 and M7 nets on other layers
==========================================================

The top keeps the ring link and the store bus to M6 and M7. top_place.tcl
gives the router's layer rule M6-M7 to every net on a ring port, on a
bank's ``in_*`` pin and on the D or QN pin of a ring flop, 3,660 nets when it
last runs before the timing repair at placement. The router of signoff_01
(the layout of top_route_07, commit 9d480fb) reports at the ECO stage that
1,769 nets miss their layers. The router's warning is quoted in the tool
log excerpts, section 10.

``scripts/ring_layers.py`` (``make ring-layers``) summed the routed wire of
these nets by layer from that build's final DEF. Wire is the length of the
centre lines of the routed segments. Patches and vias are not counted.
``make net-routing-lists`` (tools/) wrote the router's lists of the nets that
hold the rule in the final database and of those that miss it.

1. Nets that top_place.tcl chooses
==================================

The same choice made on the final netlist gives 3,660 nets again, every one
routed. Each has some wire outside M6 and M7, because its cell and bank pins
stand on M1 to M5. The table gives their wire by layer.

======= ============ ======== =======
Layer   Wire (um)    Share    Nets
======= ============ ======== =======
M2      422.4        0.39%    2,698
M3      416.9        0.39%    3,648
M4      1,574.0      1.45%    3,601
M5      1,494.9      1.38%    3,600
M6      56,960.9     52.60%   3,600
M7      47,418.6     43.79%   3,501
All     108,287.7    100%     3,660
======= ============ ======== =======

3,908.2 um (3.61%) lies outside M6 and M7. The groups of nets differ widely,
as the next table shows.

=========== ====== ============ ============== ======= ======================
Group       Nets   Wire (um)    Outside M6 and Share   Nets with more than
                                M7 (um)                1 um outside
=========== ====== ============ ============== ======= ======================
ring port   1,152  18,125.9     153.6          0.85%   1
bank input  1,356  76,628.3     3,375.0        4.40%   861
ring flop   1,152  13,533.4     379.6          2.81%   32
=========== ====== ============ ============== ======= ======================

The bank input nets hold 86% of the wire outside M6 and M7. The bank's
``in_*`` pins are 339 M5 pins on its north edge, which face the intake band.
Of their nets' 3,375.0 um outside M6 and M7, 869.0 um lies within 1 um of the
bank pin, 319.9 um between 1 and 3 um, and 2,186.1 um farther, in the band
among the drivers. There the router runs part of the net on M2 to M5 instead
of climbing to M6.

2. Nets that hold the rule at the end
=====================================

The final database holds the rule on 9,308 nets, not 3,660. The 3,660 are
all among them. Each of the other 5,648 has a cell that the repair added (a
setup, hold or port buffer), as a probe outside the script found, so they
are the nets that the repair split off the chosen ones and that took the
rule along. The router's 1,769 nets that miss the rule are of these 9,308,
and 1,075 of them are among the 3,660. The router's own measure leaves out
some wire at the pins: it gives ``_00001_`` (a ring flop's QN) 0.000 um off
its layers, while the DEF holds M3 to M5 wire at both of its pins. It
therefore reports fewer nets than the 3,660 that hold some wire outside.

============ ================= ======== ================= ========
Layer        9,308 nets with   Share    1,769 nets that   Share
             the rule (um)              miss it (um)
============ ================= ======== ================= ========
M2           797.9             0.24%    520.1             0.52%
M3           829.1             0.25%    449.0             0.45%
M4           3,065.0           0.93%    2,399.0           2.41%
M5           2,412.5           0.73%    1,838.4           1.85%
M6           234,881.9         71.44%   59,158.8          59.49%
M7           86,772.9          26.39%   35,071.7          35.27%
All          328,759.2         100%     99,436.9          100%
Outside      7,104.4           2.16%    5,206.4           5.24%
============ ================= ======== ================= ========

The 1,769 nets that miss hold 5,206.4 um outside M6 and M7, 5.2% of their
wire, most of it on M4 and M5 (4,237.4 um). Timing of these nets passes at
sign-off (signoff_01), so the wire on other layers costs routing resources
on M2 to M5 rather than a failing path.

3. Faulty input
===============

``make figures-bad`` ran ``ring_layers.py`` on a copy of the final DEF cut
to three quarters of its length, and it failed as it must (run record
drc_markers_01, section 5).

.. code-block:: text

   ring_layers failed as it must: FAIL ring_layers: .../6_final.def: no END DESIGN, file cut short

4. Not checked
==============

Where on M2 to M5 the 2,186.1 um of the bank input nets run in the intake
band, and what they cost the band's routing there, was not mapped. The
router's own measure of the wire off the layers was not compared with the
DEF's, and what it counts as pin access was not derived. No change of the
flow was tried. The 694 rule-holding nets that repair split off and that
miss the rule were not grouped.
