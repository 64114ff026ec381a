==========================================================
bank_route_03: bank rebuilt from a clean folder, signed off
==========================================================

The bank rebuilt from an empty build folder at commit 6ff6a14 (RTL of the
freeze, flow and constraints unchanged since bank_route_02), then one whole
sign-off run, ``signoff run signoff/stq_bank.toml -j 4``, in 39 minutes.

The rebuild gave the same figures as bank_route_02, to the last digit: setup
+79.8 ps, hold +8.9 ps, 16,482 synthesized cells, 3,361.8 um2 of cells,
152,380 um of wire and 34.345 mW on the workload.

The run ends in **SIGNOFF PASS**: 28 checks passed (lock, placement, grid,
size, structure, design, lvs, macros, crossings, routing, parasitics,
electrical, corners, slack, equiv, bench, rtl, power, coverage, exceptions,
clocks, constrained, sdc, ir, drc, gatesim, mutants, record); frozen,
antenna, rebuilt, levels, goals and faults had nothing to judge. The lines
of its report that give the verdict are in bank_route_03_signoff.txt.

Its notes, which pass nothing by themselves, say among others that the
register files have a typical view only, so paths through them and the
power and IR figures are estimates, and that the activity comes from a run
without cell delays, so glitch power is left out.
