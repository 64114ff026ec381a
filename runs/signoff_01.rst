=========================================================================
signoff_01: both levels signed off by one make signoff from a clean start
=========================================================================

The whole design was built and signed off by one command, on a clean
checkout of commit 9d480fb with an empty build folder::

    git clone ... && ln -s /var/cache/.../build build
    make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4

The command ran from 06:05:47 to 07:38:13 and ended with status 0. Nothing
was run by hand in between, and the build folder was not touched. Its steps
and their times are listed below (file times of the build folder).

=============================================== ============ ==========
Step                                            Ended        Took
=============================================== ============ ==========
bank layout and its timing views                06:07:53     2 min
top layout with its ECO stage, beside the bank  06:17:14     9 min
bank's whole sign-off run                       06:29:03     21 min
top's whole sign-off run                        07:33:20     64 min
own checks and flat timing (``make checks``)    07:38:13     5 min
=============================================== ============ ==========

The tool versions were those of the tool notes, as in top_route_07, where
the same steps took about three times as long. The cause of the difference
was not looked into.

Verdicts
========

* ``stq_bank``: **SIGNOFF PASS**, 27 checks passed.
* ``stq_top``: **SIGNOFF PASS**, 28 checks passed, drc and levels among
  them, the latter on the bank's report of the same build.
* Own checks: every case passed (scan shift through all 52 chains, the
  four-state reset on RTL, synthesized and final netlists, TAP reset to
  BIST pass on the final netlists, flat timing in every mode at both
  corners, SLVT share, hold-buffer area, floorplan and scan targets).

The lines of both runs and of the own checks are in
signoff_01_signoff.txt.

Figures
=======

The run gave the layouts of bank_route_05 and top_route_07 again. Every
figure that sign-off wrote with --record is equal to the one in
runs/signoff.csv, which the run rewrote without a change, and every figure
of the own checks equals that of checks_02. The four pictures and the
congestion map, drawn again from this build, are equal byte for byte to
the committed ones. The earlier build folder is not on this machine, so the
layout files themselves were not compared. Their checksums (MD5) are listed
here for the next comparison.

======================================== ================================
File                                     MD5
======================================== ================================
stq_bank results/6_final.gds             25e1c168aed28e7ae7515ee14dd9f2b1
stq_bank final.def                       5d3bec9431ccef283b7858791cbae81c
stq_top results/6_final.gds              2e76908751f1d12f144f8b9431e4ac3c
stq_top final.def                        52dee67bb9cccfb4954f192c952d259b
======================================== ================================

The main figures are listed below. Flat timing of both final netlists
together gave setup +41.6 ps, hold +11.8 ps and a clk skew of 36.5 ps (slow)
and 27.9 ps (fast).

========================= ===================================== ====================================
Figure                    stq_bank                              stq_top
========================= ===================================== ====================================
setup (sign-off, slow)    +67.4 ps                              +46.4 ps
hold (sign-off, fast)     +11.4 ps                              +11.7 ps
slack items               72 of 72                              96 of 96
IR drop, VDD              0.29% (of 0.6%)                       1.52% (of 1.8%), lane 2 register file
IR drop, VSS              0.29% (of 0.6%)                       1.62% (of 1.8%), lane 0 register file
workload power            34.5 mW                               188.1 mW
cells, cell area          21,051, 3,338.9 um2                   44,465, 7,583.5 um2
mutants                   26 of 30, control 20 of 20            27 of 30, control 18 of 20
========================= ===================================== ====================================

Router messages read after the run
==================================

The top's routing log (and the ECO stage's) carries four warnings that no
check fails on. They were read on this build.

* Two violations that the router does not count. Its design rule check on
  the routed database lists them: two shorts on M5, between a VSS strap and
  an obstruction at x 70.748 to 70.800 um, and between a VDD strap and an
  obstruction at x 259.680 to 259.700 um, both along the register files'
  height up to y 35.76 um. The obstructions are the M5 routing blockages that
  top_route_pre.tcl places over the pin columns of the line buffer's first
  and fourth register files, which the straps overlap. They guide the router
  only and are deleted before the DEF is written, so no layout shape is
  involved.
* One wire near the die's edge. ``ring_westbound_in[42]`` enters on M6 at
  y 60.43 um on the east edge, runs 19.6 um down on M7 about 28 nm inside
  the edge, and turns west on M6 at y 40.85 um to its buffer. The die's
  edge keeps no spacing for a neighbour there. Sign-off's drc has no marker
  on it, and the Integration Notes (section 5) give the spacing that the
  chip must leave at the east edge. The wire was left as it is.
* 1,769 of the 3,660 ring and store bus nets that top_place.tcl keeps to M6
  and M7 have wire on other layers. Their cell and bank pins stand on M2 to
  M5, so each needs some wire there. How much of each net runs outside M6
  and M7 was not measured. Timing of these nets passes at sign-off.
* 17.6 um of wire of 20 nets with a non-default rule is drawn at the
  default width near pins.

Markers of rules that sign-off does not judge
=============================================

The deck's markers of the rules that stock blocks also break were counted
by rule in the windows of this run (116,096 at the top, 29,690 in the
bank). V4.M5.AUX.2, which the bank's register file vias break, has 29,290
markers in the top's windows. 456 of them lie in the banks' register file
columns and the other 28,834 outside the banks, at the top's own vias. The
bank's own windows of this run hold none.

Not run
=======

The release runs (--release) were not made again on this build. They were
made on the build of top_route_07, whose figures this run repeats.

``make handoff`` was run on this build after the command, at commit
9c3205a, and rebuilt nothing of the layouts. It wrote the views of both
levels, and their pin check passed (746 bank pins and 2,160 top pins, equal
in LEF, Liberty, DEF and RTL, at the slow, typical and fast corners).
``make checks-bad`` on the same build then saw each of the seven own checks
that it covers fail on its faulty input (SLVT share, hold-buffer area, an
unreset output, a BIST limit of 100 cycles, a cut chain link, a flop without
scan enable and a clock crossing without a lockup latch).
