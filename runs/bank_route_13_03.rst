===============================================================
bank_route_13_03: clock tree power, and the bank of release 1.3
===============================================================

After bank_route_13_02 the bank's workload power outside the register
files stood at 9.3 mW, of which the registers took 5.44 and the clock tree
2.78. The registers are RVT already, and power recovery leaves the tree
alone, so the last 0.04 mW of the target had to come from the tree's own
settings (flow/stq_bank/config.mk, CTS_ARGS).

Trial 7 built the tree from RVT buffers, whose internal power tables at the
typical corner lie 17 to 22% below LVT's (BUFx4, BUFx8, BUFx12f). Under the
same slew bound of 45 ps the weaker buffers took 375 cells for 246, and the
tree's power rose instead:

==================== =============== ===============
Figure               Trial 6 (LVT)   Trial 7 (RVT)
==================== =============== ===============
clock buffers        246             375
tree power           2.825 mW        3.029 mW
workload power       34.112 mW       34.314 mW
latest clock, slow   224 ps          302 ps
cell area            3,198.5 um2     3,229.8 um2
==================== =============== ===============

The latest clock is the flow's, at the slowest register after the tree.
RVT clock buffers were therefore dropped.

The slew bound of 45 ps had the tree builder drive most leaves with
BUFx12f (172 of 242 buffers), whose internal energy is 1.7 times BUFx8's.
Sign-off's limit on the clock-pin slew is 60 ps at the typical corner, and
the flops' clock pin energy in Liberty is flat from 5 to 80 ps of slew.
Trial 12 raised the bound to 60 ps on the settings of trial 11. The tree
then took 300 buffers, mostly BUFx4 and BUFx8, in 41.7 um2 instead of
56.0. The table counts the 4 register file clock buffers too.

=========================== ============ ============ ============
Figure                      Trial 11     Trial 12     Trial 13
=========================== ============ ============ ============
clock buffers               239          304          304
tree power                  2.780 mW     2.417 mW     2.417 mW
workload power              34.043 mW    33.694 mW    33.695 mW
cell area                   3,186.3 um2  3,175.0 um2  3,175.6 um2
setup, slow (sign-off)      +53.4 ps     +53.5 ps     +57.4 ps
setup, slow (flow)          +42.2 ps     +39.5 ps     +45.9 ps
hold, fast (sign-off)       +11.8 ps     +12.5 ps     +11.7 ps
hold buffers                1,075        1,073        1,073
=========================== ============ ============ ============

The tree's latency at the slow corner rose from 195 to 205 ps (trial 12),
its skew at the registers from 14 to 23 ps and the port skew from 8.9 to
12.3 ps, all inside the clocks check, which passed with the clock pins at
42 ps of slew at the typical corner. The top's tree is balanced to the
bank's views, which change with it.

In trial 12 power recovery took the worst path on the ECO's extraction from
+69.1 ps to its floor of 52 ps, and the new wires of the 2,900 nets that
the moved cells needed took another 12.5 ps off the flow's figure after
routing. Trial 13 raised the floor to 58 ps and the ECO's setup margin to
50 ps, for 0.6 um2, and kept 6.4 ps more on the flow's figure and 3.9 ps
more at sign-off.

Trial 13, the build of commit 7415981, is the bank proposed for release 1.3.
Commit 69e501d only names the corner of power recovery's reports, and its
ECO stage, run again on the same routed database, gave the same final DEF
(equal checksums). Its cells are 95.0% RVT, 4.6% LVT and 0.36% SLVT (18,760,
917 and 72 of 19,749). Power recovery took 319 cells to a higher threshold
and 814 to a smaller drive. At the slow corner, with the log's default
activity, the design stayed at 33.1 mW, its switching part falling from
5.62 to 5.59 mW and leakage from 0.576 to 0.569 mW. Its sign-off subset ran timing
(parasitics, electrical, slack, corners, exceptions, clocks, constrained,
sdc), power, placement, routing, ir and antenna, and a second one
structure, grid, macros and equiv; every check passed, antenna with
nothing to judge in the kit. The figures against the 1.2 bank follow.

============================ ============= ============= =============
Figure                       Release 1.2   Trial 13      Target
============================ ============= ============= =============
cell area                    3,358.4 um2   3,175.6 um2   3,190 at most
workload power               34.523 mW     33.695 mW     34.0 at most
setup, slow corner           +51.3 ps      +57.4 ps      +51.3 at least
setup, typical corner        +329.8 ps     +320.7 ps     --
setup, fast corner           +383.2 ps     +379.1 ps     --
hold, slow corner            +28.1 ps      +25.4 ps      --
hold, typical corner         +20.8 ps      +24.8 ps      --
hold, fast corner            +13.5 ps      +11.7 ps      +8 about
hold buffers                 2,617         1,073         --
hold buffer area             6.7%          2.5%          under 10%
SLVT cells                   0.5%          0.36%         35% at most
IR drop, worst rail          0.29%         0.29%         0.6% at most
global route overflow        39            9             recorded
router violations            0             0             --
============================ ============= ============= =============

Every mode gave the same slack as func at each corner, shift included,
whose hold at the fast corner is +11.7 ps. ``scripts/check_vt_hold.sh
stq_bank`` on the build passed::

   PASS check_vt_hold stq_bank: SLVT 0.36% of cells (limit 35%), hold buffers 1073 at 2.57% of cell area (limit under 10%)

The hold buffers now stand, by class, at 331 port inputs (was 1,071), 382
scan shift links (771), 317 register file pins (475) and 43 other
functional paths (300); 1,035 of them are delay cells.

Further runs on the same copy passed lvs (7 of 7 items), gatesim (24 of
24) and drc (3 of 3, on 36 of the die's 78 windows, with 30,145 markers in
the 9 rules that stock blocks break and that sign-off does not judge,
against 29,912 in 1.2). The project's own checks of the bank passed on the
build: ``sim_scan_shift`` on the final netlist (8 chains of 599 to 600
flops, spread 0.17%, no failed shift), ``check_spares`` (216 spares kept
their cells), ``check_floorplan`` and ``check_edge_metal``.

Not run on this build: lock, design, bench, coverage, mutants, size, rtl,
crossings, frozen, rebuilt, levels, goals, faults and record, which the RTL
and bench of 1.2 decide and this change does not touch, and flat timing
with the top, which needs the top's layout. The record check of a run
without ``--record`` will compare against the 1.2 figures in
runs/signoff.csv, from which area and power now lie 5.4% and 2.4% away. The
power figure rests on the bench's activity without cell delays and on the
register files' stated power, as sign-off notes.

Three weaknesses remain. The flow's own final report reads setup 11 to 15
ps below sign-off, so its +45.9 ps is not a miss, but it no longer shows
the margin by itself. A top built against the 1.2 bank's views sees a bank
clock about 10 ps later and with 25 ps of skew (trial 13: latency 204.6 ps,
port skew 12.8 ps), so the top must be built
against the new views. The bank's hold of +11.7 ps leaves about 6 ps to
flat timing of the top, where 1.2 left about 8.
