=================================================================
bank_route_04: bank with wider M5 supply straps, signed off
=================================================================

The bank at commit 56f3e50, built from a clean checkout and an empty build
folder by ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4`` (run record
top_route_06), with its whole sign-off run in 36 minutes. Against
bank_route_03 its M5 supply straps are 0.216 um wide in place of 0.12, since
the top's current files showed them carrying about a third of the top's
drop at the banks (top_route_04), and its views' step writes the bank's mean
register clock latency (197.3 ps at the slow corner, at a 40 ps clock slew)
for the top's clock tree.

====================== =================== ===================
Figure                 bank_route_03       bank_route_04
====================== =================== ===================
setup (sign-off)       +79.8 ps            +67.4 ps
hold (sign-off)        +8.9 ps             +11.4 ps
cells, final           21,541              21,051
cell area              3,361.8 um2         3,338.9 um2
hold buffers           7.4% of cell area   6.5%
global route overflow  6                   25
detailed route         0 violations        0 violations
IR drop                0.34%               0.21% (VSS), 0.20% (VDD)
workload power         34.34 mW            34.49 mW
====================== =================== ===================

The run ends in **SIGNOFF PASS**: 27 checks passed (placement, grid, size,
structure, design, macros, equiv, lvs, routing, crossings, rtl,
parasitics, electrical, slack, corners, coverage, exceptions, clocks,
constrained, sdc, bench, power, ir, gatesim, drc, mutants, goals).
Rebuilt, frozen, antenna, levels and faults had nothing to judge. Lock had
nothing to compare in the clean checkout's folder, and ``signoff lock`` in
the working repository gives LOCK PASS. The run wrote the bank's 16 figures
to runs/signoff.csv (--record). The lines of its report are in
bank_route_04_signoff.txt.

Its notes say among others that the register files have a typical view
only, so paths through them and the power and IR figures are estimates, that
the activity comes from a run without cell delays, and that the rtl check
rests 3 of 15,328 compare points on 20,000 random cycles. Four mutants
survive, as in the runs before (March engine address bit, an inverted clock
gate input, two dispatch terms).
