=======================================================================
top_route_05: wider bank straps, bank clock lead and router shares (trial)
=======================================================================

A trial build of both levels at commit 1499d81, with the bank's M5 supply
straps widened from 0.12 to 0.216 um (the change of commit 85c5996), in a
folder of its own. Besides the grid of top_route_04 (with its stacks of every
row, which the deck rejects), it holds two changes that were made for other
findings:

* Each bank's clock pin now leads the top's mean register arrival by the
  bank's own mean register latency (202.2 ps at the slow corner, written
  beside its views), in place of the midpoint of the view's shortest and
  longest clock paths (226.0 ps). Run record flat_hold_01 gives the cause.
* The global router keeps back 0.10 of M2, M4 and M6 in place of 0.20, 0.15
  and 0.15 (run record top_grt_01).

============================ =================== =====================
Figure                       top_route_04        top_route_05
============================ =================== =====================
bank: setup, hold (flow)     +68.9, +8.9 ps      +58.1, +11.8 ps
bank: hold buffers           7.4% of cell area   6.5%
bank: global route overflow  6                   25
bank: detailed route         0 violations        0 violations
bank: own IR drop            0.34%               0.20% (VDD), 0.21% (VSS)
top: global route overflow   568                 196
top: detailed route          0 violations        0 violations
top: setup, hold (flow)      +37.8, +8.5 ps      +45.5, +5.1 ps
flat: setup, hold            --                  +58.6, +6.9 ps
flat: clk skew               --                  26.9 ps
============================ =================== =====================

The bank's figures come from its own sign-off checks ir and slack (sign-off
setup +67.4 ps and hold +11.4 ps), and drc (3 of 3), lvs and grid, each run
with ``--only``. Flat timing (``scripts/flat_timing.sh``) met in every mode.
Its hold rose from +2.7 ps (top_route_03) to +6.9 ps, and the clk skew fell
from 57.4 to 26.9 ps, since the banks' registers no longer lead the top's.

The top's IR drop of this trial was not judged. Sign-off's ir check counts
each bank with the power of the bank's own run on the same GDS, and this
folder held none, so the check took the banks' power as zero without a note
(49.3 mW in all, against 187 mW with the banks). Its figures (1.50% VDD and
1.61% VSS, both at the line buffer's register files) say nothing about the
banks, and are not used. The effect of the wider straps on the top's drop is
therefore measured only in the whole run of the layout that follows.
The message of commit 85c5996 and a comment of that commit quote these
figures as the effect of the wider straps. They are not, and the comment was
taken out in a later commit that changes nothing else in the file.
