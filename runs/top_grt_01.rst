=====================================================
top_grt_01: global-route overflow at the third SRAM
=====================================================

The global route of top_route_03 was run again from its clock-tree database
(``4_cts.odb`` of commit 9cb9459), with the flow's own global route step and
its repairs, once for each setting below. The first route of top_route_03
left 531 tracks of overflow for the detailed router, which cleared it.

Cause
=====

The router's final congestion report of top_route_03 gave the overflow by
layer and the tightest area as follows.

.. code-block:: text

   M2  43   M3  4   M4  37   M5  0   M6  383   M7  64   Total  531
   [INFO GRT-9011] Tightest area (201.8, 37.6) (204.1, 39.9) um: 117% of what
   detailed routing can fill; 2.3% of the die is above 100%.

Nearly all of it stands in one column, x 199.6 to 208 um, from the south edge
up into the bank row to about y 88 um (top_congestion_before.png). That is
the span of the third line-buffer SRAM, ``u_linebuf.gen_lane[2]``, which
stands at x 199.6 to 207.9 um and y 2.2 to 35.8 um. The SRAM closes M2 to M4
over 33.6 um of the south band's 40 um, so a net that crosses the band there
runs over it on M6 or through the 5 um strip between the SRAM and the bank
row. Horizontal overflow is 463 of the 531 tracks. What does not fit climbs
over the east part of ``u_bank2`` on M6, where the ring link holds every
second track from y 49.5 um. The vertical overflow (68 tracks) lies at the
banks' south edges, x 170 to 220 um, among the M5 pins of the dispatch beats.

The count of nets that cross the band at each SRAM shows why the third one
overflows and the others do not. It was taken from the placed pins of every
net whose pins all lie in the band or on the banks' south edges.

============ ============== ================= ======================================
SRAM         Cut at x (um)  Nets that cross   Of them, spanning less than 20 um
============ ============== ================= ======================================
lane 0       75             782               197
lane 1       134            752               223
lane 2       204            1,024             455
lane 3       263            451               239
============ ============== ================= ======================================

At the third SRAM 455 crossing nets are short ones that join cells on the
two sides of it. 48 of the lane's 64 ``fab_dat`` output flops, the BIST
compare gates of its read data and some ``fill_data`` flops stand east of
the SRAM, while its pins (west edge, M4) and the lane's output pins stand
west, so the read data, the output inverters and the scan links cross it.
The ring link and the clock trunk are not among the main nets of the column.
The closed M5 over the SRAM pin columns is not a cause either, since without
it the overflow was 121 tracks against 120.

Settings tried
==============

Each setting was judged at global route. The table gives the overflow of
the first route and at the end of the step (after repair and power
recovery), the share of the die above what detailed routing can fill, and
the step's setup and hold slack on global-route wires.

======================================= ======== ======== ====== ========= ======== =========
Setting                                 First    End      Over   Setup WNS Hold WNS Hold
                                        route    of step  100%   (ps)      (ps)     buffers
======================================= ======== ======== ====== ========= ======== =========
as built (M2, M3 0.20, M4 to M7 0.15)   531      500      2.3%   +37.3     +7.5     2,142
M6 0.10                                 153      125      4.1%   +23.3     +7.6     2,191
M6 0.05                                 153      --       4.1%   --        --       --
M2, M4, M6 0.10 (kept)                  120      70       4.4%   +37.7     +7.6     2,619
the same with 80 congestion rounds      120      --       4.4%   --        --       --
the same with M5 and M7 0.10            109      75       4.7%   +13.3     +7.6     1,747
the same without the M5 pin obstruction 121      --       4.4%   --        --       --
M6 region adjustment 0 over each SRAM   1,816    --       2.3%   --        --       --
lane pins beside each SRAM (placement)  659      574      2.2%   +57.8     +5.0     1,779
hard blockage over the strip above      --       --       --     --        --       --
each SRAM (placement)
======================================= ======== ======== ====== ========= ======== =========

A gcell is 0.57 um wide and M6 has a pitch of 0.064 um, so it holds 8.9
tracks. At an adjustment of 0.15 the router counts seven of them, at 0.10
all eight; below 0.10 nothing changes. The region adjustment takes capacity
away and cannot give it back.

The two placement runs were made in a scratch folder from the floorplan of
top_route_03, through the clock tree. With each lane's ``fab_dat`` pins held
to the south edge 1 to 16 um west of its SRAM, all 64 of lane 2's output
flops moved east of the SRAM, and the overflow rose to 659. With hard
placement blockages over the strip between each SRAM and the bank row, the
detailed placer stopped (DPL-0036, 2,202 sites short). Neither change is
kept.

Fix
===

``flow/scripts/top_route_pre.tcl`` now holds back 0.10 of M2, M4 and M6
(0.20, 0.15 and 0.15 before). M3, M5 and M7 are unchanged. The change lets
the global router count the eighth M6 track of each gcell over the SRAMs,
where M6 is the only horizontal layer, and a little more of M2 and M4 in the
strip above them. It reads no supply shape, since the router takes the via
stacks and straps from the layout itself.

The figures before and after, from the final congestion report of the first
route, are these.

====== ======== ========
Layer  Before   After
====== ======== ========
M2     43       10
M3     4        1
M4     37       4
M5     0        0
M6     383      89
M7     64       16
Total  531      120
====== ======== ========

.. code-block:: text

   before [INFO GRT-9011] Tightest area (201.8, 37.6) (204.1, 39.9) um: 117%
          of what detailed routing can fill; 2.3% of the die is above 100%.
   after  [INFO GRT-9011] Tightest area (205.2, 27.4) (207.5, 29.6) um: 123%
          of what detailed routing can fill; 4.4% of the die is above 100%.

top_congestion_after.png shows the remaining overflow, all of it still in
the column of the third SRAM. Setup and hold slack at global route are
unchanged (+37.7 ps and +7.6 ps), with 477 more hold buffers from the
step's repair and 0.7% more cell area (7,578.9 um2).

Open
====

The aim of no overflow before detailed routing is not met. The first route
still leaves 120 tracks, and the end of the step 70. The change counts real
M6 tracks that the old setting held back, so it moves the count rather than
the demand, and the share of the die above what detailed routing can fill
rose from 2.3% to 4.4%. The cause stays in the placement of the third lane,
whose output flops and compare gates stand on the side of the SRAM away from
its pins. Holding them on the pin side (a placement region for the lane's
flops and compare gates), or turning the SRAM so that its pins face them, has
not been tried. Moving the output pins alone made it worse.

The detailed router was run once on the kept setting, in the scratch folder,
and ended with 0 violations after 11 minutes 50 seconds (9 minutes 58
seconds for top_route_03), with 729,509 um of wire and 623,302 vias (733,668
um and 601,919 before). Timing after extraction, the final stage and
sign-off were not run on this setting.

The pictures were drawn from the router's congestion reports by
``scripts/congestion_map.py`` (horizontal edges red, vertical edges blue,
darker for more tracks, SRAM pin edges in white), over the macro places of
the clock-tree DEF.
