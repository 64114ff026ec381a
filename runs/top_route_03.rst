====================================================================
top_route_03: top with the wider supply mesh, routed and signed off
====================================================================

The top at commit 0cbeb29, built from an empty build folder after the bank of
bank_route_03: M8 and M9 straps of 1.8 um every 6 um for each supply (1.6 um
every 10.8 um before), eight source points on each M9 strap under a bump pad,
a held buffer behind every input port, and the intake's stray cells moved
into the north band after global placement. One whole sign-off run followed,
``signoff run signoff/stq_top.toml -j 4``.

======================== ========== ======= =============================== ============ ==========================================
Stage                    Setup WNS  TNS     Hold WNS                        Overflow     Cells
======================== ========== ======= =============================== ============ ==========================================
place                    +99.4 ps   0       +12.2 ps (ideal clock)          --           all 2,816 intake cells in the north band
clock tree               +22.3 ps   0       +20.3 ps slow, +5.6 ps fast     --           42,308, hold buffers 2.7% of cell area
global route             --         --      --                              531          860,625 um of wire
detailed route           --         --      --                              0 violations 10 minutes
final, extracted         +34.3 ps   0       +21.2 ps slow, +6.3 ps fast     --           43,367 (7,371.6 um2), hold buffers 4,555
                                                                                         (5.2%), SLVT 0%
======================== ========== ======= =============================== ============ ==========================================

Two attempts before it were stopped, and their causes fixed:

* A placement region over the north band held the intake, but kept every
  clock buffer out of the band (0 of 1,344 stood there): the intake's leaf
  nets climbed in from the centre channel, and global routing stood at
  167,916 tracks of overflow after 15 iterations (181,571 when rerun with
  three). The region was replaced by moving the 8 stray intake cells up into
  the band after global placement.
* Holding the scan_out buffers at placement stopped the clock tree step,
  since the chain reorder after the tree rewires them (ODB-0370). They are
  now held only after the reorder.

Flat timing across both levels (``scripts/flat_timing.sh``) met in every
mode: setup +51.6 ps (func, slow), hold +2.7 ps (fast), clk skew 57.4 ps
against 100 ps. The project's own checks (``make checks``) passed on the
final netlists: SLVT 0%, hold buffers 5.18% of cell area, four-state reset
with no unknown control output, TAP reset to BIST pass in 2,862 cycles, and a
shift through all 52 chains (567 to 568 flops in the top's 20).

Sign-off
========

The first whole run took 85 minutes and ended in SIGNOFF FAIL: 26 checks passed,
drc (3 of 3), mutants, lvs, routing, slack (96 of 96), gatesim (24 of 24),
clocks, sdc, constrained, exceptions, corners, macros and goals among them,
and ir is open. The three checks that failed did so only on the run table
and on pending rows that this layout had made stale:

* electrical: 25 of 26 items passed; the 26th says that nothing fails any
  more under the pending row for the port buffer of ``st_inv_ready``.
* levels: the bank's run passes on the same GDS and RTL; the item says that
  nothing fails under the pending row for it.
* record: runs/signoff.csv has no row for the top yet.

Those rows were removed, and a whole run with --record followed on the same
layout, in 108 minutes. It ends in **SIGNOFF OPEN**: 28 checks passed, ir is
the one open check, on the pending list, and record wrote the top's 17
figures to runs/signoff.csv. The lines of each run's report that give the
verdict are in top_route_03_signoff.txt (first run) and
top_route_03_record.txt (run with --record).

Static IR drop
==============

The supply mesh of this layout is drawn in stq_top_supply.png (made by
``make runs/stq_top_supply.png`` from its final DEF): horizontal M8 and
vertical M9 straps over the whole outline, VDD and VSS in turn. The older
picture stq_top_final.png shows this layout's signal wires on M6 and M7 with
the supply left out, so it does not show the mesh.

The drop fell from 4.10% (VDD) and 6.73% (VSS) to 3.28% and 3.45%, against
the top's 1.6%. The sign-off run's ir/VDD.current.csv and ir/VSS.current.csv
show where it stands: a hardened block's power enters each of its supply
pins at the point nearest the block's centre, so each bank's 49 mA (34.3 mW)
comes in on one line across the bank at y = 105.84 um, about 1.9 mA on each
M5 strap. Cells in the channels beside the bank centres drop 4.8 mV (VDD)
and 7.9 mV (VSS) through the mesh; the bank pins drop 23 to 24 mV. So two
thirds (VSS) to four fifths (VDD) of the bank's figure lies between that
line and the M8 straps: along 0.8 to 3.8 um of each 0.12 um M5 strap to the
nearest stacks, and through their two rows of cuts.

Five variants were measured on this routed layout by sign-off's ir check
alone, each with its own configuration and output folder outside the
repository; none is in the layout:

========================================================== ====== ======
Variant                                                    VDD    VSS
========================================================== ====== ======
as built (control; equals the whole run)                   3.28%  3.45%
via stacks from M5 to M8 with every row over the banks     1.80%  1.88%
every row only on the three straps nearest the centre line 1.81%  1.94%
bump nets swapped between the two bump lattices            3.80%  2.95%
VSS bumps in the VDD bumps' columns, 24 bumps each         3.28%  3.49%
========================================================== ====== ======

Stacks with every row over the banks would block M6 under 60% of the bank
area, where the ring link and the store bus cross, so they are not a layout
as they stand. Every row on the three straps nearest the centre line alone
(y 101.2 to 109.0 um) keeps nearly all of the gain and blocks M6 over the
banks in that band only; it needs the ring pins kept off those heights. The
rest is the VDD strap's distance from the centre line (1.3 um of M5) and the
mesh beside the bank centres (4.8 mV VDD, 7.9 mV VSS); by the table, bump
placement moves the figure by about half a point either way.

A routing trial of that step was made in a scratch build of the same
commit, outside the repository: the ring pins were kept off y 100.8 to
109.3 um (the bits above moved up, so the link ends at 131.8 um), and the
M6 and M7 shapes of the 312 centre-line stacks stood as routing
obstructions before global routing, in place of the stacks themselves.
Global routing ended with 618 tracks of overflow (531 here), and detailed
routing with 0 violations; the trial was not timed after routing or signed
off.

The power and IR figures rest on register files with a typical view only and
are estimates.
