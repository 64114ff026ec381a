=====================================================================
top_route_04: supply grid fed at the banks' centre line (IR attempt 1)
=====================================================================

The top at commit 39d4329, built on the views of bank_route_03, with three
changes to the supply grid that top_route_03's current files pointed to.
Sign-off feeds each bank's current into the bank's M5 straps on the line
through its centre (y = 105.84 um). In top_route_03 that current ran up to
3.8 um along the 0.12 um straps to two-row stacks, and the nearest VSS bump
rows lay 22 um away.

* The M8 straps are offset so that the centre line lies midway between a VDD
  strap (103.44 to 105.24 um) and a VSS strap (106.44 to 108.24 um), 0.6 um
  of M5 from each.
* Those two straps take stacks with every row of cuts (23) over the banks.
* VSS bumps share the VDD bump rows, half a pitch east, and the rows sit as
  near the centre line as the outline allows (8 + 50 *j* um, the third row
  2.16 um above the line). The ring pins step over the band that the stacks
  close on M6 (103.46 to 108.23 um).

The layout was judged with sign-off's ir, drc, slack and electrical checks
alone (``--only``, each with its own folder), not with a whole run.

=============== ================================ ================================
Figure          top_route_03                     top_route_04
=============== ================================ ================================
drop, VDD       3.28%, 23.0 mV at u_bank0        1.75%, 12.2 mV at u_bank0
                (50.6, 105.8 um)                 (50.6, 105.8 um)
drop, VSS       3.45%, 24.1 mV at u_bank1        1.63%, 11.4 mV at the line buffer's
                (110.0, 105.8 um)                lane 3 register file (263.4, 18.7 um)
global route    531 tracks of overflow           568
detailed route  0 violations                     0 violations
setup, hold     +39.5 ps, +7.0 ps (sign-off)     +45.9 ps, +8.2 ps (sign-off)
drc             3 of 3                           3 of 5 items (two rules broken)
=============== ================================ ================================

Both rails now lie within the top's 1.8%. The VDD current file shows where
the rest of the bank's drop sits. Each VDD M5 strap of u_bank0 carries 1.1
to 1.5 mA over the 0.8 um from the centre line to the nearest row of the
stack, which is about 4 mV of the 12.2 mV. Cells in the centre channel
beside the line see 5.0 mV, which is the mesh's share. The rest lies in the
stacks. VSS is now worst at the line buffer's register files in the south
band (11.4 mV), and u_bank2 follows with 10.9 mV.

The stacks of every row broke two of the deck's rules in the windows that
it read (116 of 580):

* M6.W.2, "Max. vertical width of M6 : 640nm", 11 markers, at the stacks'
  M6 plates (1.77 um tall).
* M6.AUX.3, "M6 may not bend", 44 markers, where the M6 plates of the
  stack's two lower vias (46 and 54 nm wide) meet.

The stacks were therefore split into two of eight rows at the strap's two
edges, with one plate width on each metal layer (commit 9fd020d), and the
layout was not taken further. The flow's slack of this layout was +37.8 ps
setup and +8.5 ps hold, with 3,713 hold buffers (4.4% of cell area).
