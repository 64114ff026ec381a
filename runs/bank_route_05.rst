=================================================================
bank_route_05: register file vias with a 24 nm M4 plate, signed off
=================================================================

The bank at commit 15afced, built from a clean checkout and an empty build
folder by ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4`` (run record
top_route_07), with its whole sign-off run in 40 minutes beside the top's
layout. Against bank_route_04 only the supply vias between the register
files' M4 rails and the bank's M5 straps changed.

With the 0.216 um M5 straps of bank_route_04 the grid joined the register
files' 96 nm M4 rails through the kit's wide power via in two rows, whose
M4 plate it drew as tall as the rail. A height of 96 nm is an even multiple
of the 24 nm M4 minimum width, which rule M4.W.3 bars; the top's sign-off
run of top_route_06 found 310 such markers in the banks, and the bank's own
run, which reads a sample of its windows, found none. The register file
grid now joins M4 to M5 with the kit's V4 via (three 24 x 24 nm cuts a
crossing), and a step after the grid (flow/scripts/bank_pdn_post.tcl) cuts
each such via's M4 plate to the 24 nm height of its cuts. Its log line
reads::

   bank_pdn_post: 592 vias given an M4 plate as tall as their cuts

====================== =================== ===================
Figure                 bank_route_04       bank_route_05
====================== =================== ===================
setup (sign-off)       +67.4 ps            +67.4 ps
hold (sign-off)        +11.4 ps            +11.4 ps
cells, final           21,051              21,051
cell area              3,338.9 um2         3,338.9 um2
hold buffers           6.5% of cell area   6.5%
global route overflow  25                  25
detailed route         0 violations        0 violations
IR drop                0.21% (VSS), 0.20%  0.29% (VDD), 0.29% (VSS)
                       (VDD)
workload power         34.49 mW            34.49 mW
====================== =================== ===================

Cells, wires and timing are those of bank_route_04. The IR drop rose from
0.21% to 0.29% (2.05 mV) of the bank's 0.6%, and its worst point moved to
the first register file (``u_sram.g_lane[0].u_sram.u_macro``, at
(52.13, 108.96) um), since three small cuts a crossing carry what two rows
of wide cuts carried before.

The run ends in **SIGNOFF PASS**: 27 checks passed (placement, grid, size,
structure, design, lvs, equiv, macros, routing, bench, parasitics,
electrical, corners, slack, crossings, rtl, coverage, power, ir, gatesim,
drc, exceptions, clocks, constrained, sdc, mutants, goals). Rebuilt, frozen,
antenna, levels and faults had nothing to judge, and lock had nothing to
compare in the clean checkout's folder. The run wrote the bank's 16 figures
to runs/signoff.csv (--record). The lines of its report are in
bank_route_05_signoff.txt.

The drc check read 36 of the bank's 78 windows and found no marker of a
judged rule. A drc-only run on a trial build of the same bank files with
another draw of windows (``--seed 7``), which included the top of the
register file column, found no M4.W.3 marker either. In that draw the deck
put 60 markers of V4.M5.AUX.2 (a V4 cut as wide as its M5 wire) on the new
vias, a rule that sign-off counts among those that stock blocks break and
does not judge; the cuts of the kit's V4 via are 24 nm wide on a 216 nm
strap. The wide power via in one row, with its plate cut the same way,
would meet that rule too, and was not tried.

Its notes say among others that the register files have a typical view
only, so paths through them and the power and IR figures are estimates, that
the activity comes from a run without cell delays, and that the rtl check
rests 3 of 15,328 compare points on 20,000 random cycles. Four mutants
survive, as in the runs before (March engine address bit, an inverted clock
gate input, two dispatch terms).
