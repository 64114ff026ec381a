==========================================================
signoff_03: record run of release 1.2
==========================================================

One ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on a clean
checkout of commit 0640891, placed beside the locked limits so that the lock
was compared, with an empty build folder. It built the bank and the 1.1 top
from the RTL frozen at 560b74c, patched a copy of the top's RTL and bench,
synthesized it, compared the two syntheses register by register, ran the
ECO on the 1.1 top's final database, signed off the bank and the changed
top, and ran the own checks on the 1.1 top and on the changed top. It ran
from 18:40 to 20:21 (101 minutes) and ended with status 0. The excerpt
signoff_03_signoff.txt holds the run's check lines.

Both 1.1 layouts came out as in signoff_02 (final DEF MD5 b5c84d30... for
the bank, c6429534... for the top), and the changed top's DEF as in eco_01
(dd0a9d45...). The comparison of the syntheses changed one register::

   registers_changed: 1 of 26528 points: u_apb.queue_empty_q$_DFF_P_

The ECO settled in four rounds with 0 violations, and sign-off gave::

   SIGNOFF PASS stq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS stq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       13 of 13 items passed, 198 s
   PASS  goals        9 of 9 items passed, 0 s

record reads not applicable because the run renewed ``runs/signoff.csv``
(the bank's rows are unchanged, the changed top's are new). The changed
top's frozen items were ports, pins, pin order, outline, placement, base
layers, clock tree and the layers V6, M7, V7, M8, V8 and M9, each with 0
changes. Its goals: cells added, removed, moved and resized 0, nets
rerouted 44 (recorded without a bound).

Figures
=======

The changed top against the 1.1 top of signoff_02. Sign-off's slack is at
the slow corner for setup and the fast corner for hold, with 5% OCV and its
own extraction. The status register's path is from ``scripts/eco_paths.sh``
on this build (flow SPEF, no OCV, worst of the four modes).

=================================== ================== ==================
Figure                              1.1 top            changed top
=================================== ================== ==================
setup slack (sign-off)              +28.0 ps           +27.6 ps
hold slack (sign-off)               +11.9 ps           +11.9 ps
worst setup path                    ring_eastbound_in[6] to u_ring.eastbound_out[6]
flat setup, hold (own check)        +19.8, +12.3 ps    +19.5, +12.3 ps
flat clk skew, slow and fast        29.9, 33.8 ps      29.9, 33.8 ps
IR drop VDD, VSS                    1.11%, 1.05%       1.11%, 1.05%
status register setup (slow)        +887.5 ps          +446.4 ps
status register hold (fast)         +39.4 ps           +53.9 ps
cells                               44,718             44,718
router violations                   0                  0
mutants, all and control            27/30, 18/20       27/30, 18/20
coverage, lines and branches        100%, 100%         100% of 976, 100% of 382
bench runs                          12                 12 (17 items)
=================================== ================== ==================

The bank's figures are those of signoff_02: setup +51.3 ps, hold +13.5 ps,
IR drop 0.29%, mutants 27 of 30 and 20 of 20.

The own checks all passed on both tops. On the changed top the four-state
reset ran on the patched RTL, its synthesis and its final netlist (0 unknown
of 20,159 samples each), the BIST ran from TAP reset to pass in 2,862 cycles,
all 52 chains shifted with the 1.1 chain lengths (567 to 568 flops), and
``check_spares`` found 531 spares on their cells, 20 used, every one in its
1.1 place::

   PASS check_spares stq_top ECO: 531 spares kept their cells, 2.73 um farthest move, every place as in build/stq_top/results/6_final.def, 20 used, 511 untouched

DRC windows
===========

drc ran on the default draw of windows (116 of 580) and passed. A second
draw (``signoff run signoff/stq_top_eco.toml --only drc --seed 2`` on this
build, own ``--out``) passed too. ``scripts/drc_window_cover.py`` measured
how much of the 44 changed nets' wire lies in the windows:

================== ========== ===================== =========================
Draw               Windows    Changed nets inside   Changed wire inside
================== ========== ===================== =========================
default            116        35 of 44              507 of 868 um
``--seed 2``       116        37 of 44              459 of 868 um
both               232        37 of 44              567 of 868 um
================== ========== ===================== =========================

The nets that neither draw reaches are the short nets of group 4 beside the
status register (its inverter, its NAND2 and its tie net) and four local
nets of group 43 in the centre channel. The router's own check found 0
violations on the whole layout.

Not checked
===========

The 0.4 ps that the top's worst setup path lost was not traced; that path
does not touch a changed net. The changed path's slack was read in the
flow's own session (``eco_paths.sh``), not from sign-off's reports, which
list only the worst paths.
