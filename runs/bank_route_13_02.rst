==========================================================================
bank_route_13_02: setup and hold closed on extracted wires, power recovery
==========================================================================

Trial 1 of bank_route_13_01 still took 540 BUFx2 and BUFx4 from the repair
after global routing, whose step bars the delay cells, and the last hold
margin of 15 ps stood on estimated wires. The bank now gets an ECO stage on
its routed database (flow/scripts/bank_eco.tcl, named by ECO_TCL), which
extracts the wires, reads them at both corners and then runs, in this order:
power recovery (flow/scripts/power_recovery.tcl), a setup repair of the
paths under 47 ps, the hold repair with the delay cells at 6 ps, and the
routing of every net whose cells were added, resized or moved. The global
route keeps its own repair for setup but mends only hold that misses by
more than 10 ps. The hold buffers that the floorplan and placement repairs
put on the ideal clock (88 BUFx2 stood after placement in trial 11) are
taken out after placement (flow/scripts/bank_place_repair_post.tcl), since
the tree changes every hold path and its own repair pads them with delay
cells.

Each trial below is a full build (``make LEVEL=stq_bank gds abstract``) and
a sign-off subset of timing, power and placement on a copy of its final
DEF, GDS and netlist. Slack is sign-off's, setup at the slow corner and
hold at the fast one, and each trial keeps the changes of those above it.

========== ================================== ========= ========= ======= ==========
Trial      Change                             Area um2  Setup ps  Hold ps Power mW
========== ================================== ========= ========= ======= ==========
base       signoff_03                         3,358.4   +51.3     +13.5   34.523
2          ECO stage, tree margin 10, ECO 10  3,212.5   +51.3     +13.7   34.134
4          slew bound in power recovery, 8    3,202.6   +49.9     +11.8   34.11
6          tree margin 5, recovery floor 58   3,198.5   +61.6     +10.9   34.112
9          tree 2, ECO 6, ECO setup repair    3,192.4   +55.3     +12.1   34.101
11         setup margin 5, ideal-clock hold   3,186.3   +53.4     +11.8   34.043
           buffers out, floor 52
========== ================================== ========= ========= ======= ==========

Trial 11 meets the area, setup and hold targets, and its subset run also
passed routing (6 of 6 items) and ir (worst drop 2.0 mV, 0.29%). Its
workload power misses the 34.0 mW target by 0.043 mW, which
bank_route_13_03 takes up at the clock tree.

Trial 2 failed sign-off's electrical check: 1,415 pins at the slow corner
over Liberty's 320 ps slew, worst ``_16781_/Y`` at 623 ps::

   fail slew/func/SS: 1415 pins over; worst _16781_/Y 0.6226 ns (at most 0.32)

Power recovery had taken that INVx4 to INVx1. It drives the write address of
all four register files (41 fF), a path with hundreds of ps of setup slack,
so the slack checks passed it. Each change is now also taken back when the
cell's output slew passes 240 ps, and trial 4 has no pin over a limit.

Two other faults of the first recovery showed in scratch sessions on the
1.2 database before trial 2. Taking 4,240 cells down a size moved the worst
path from +40.6 to +24.8 ps on paths that touched no changed cell: a smaller
XOR2 or AO cell can have the larger input pin, which slows the other loads
of its driver, and the timer takes the slowest slew at a pin over all its
inputs, so a slower cell slows the outputs of the cells it drives on every
path through them. The check of each change now covers the cell's pins,
the outputs of its drivers, the outputs of the cells it drives and the
registers of its clock leaf, and the worst path then stays at +40.6 ps.

Trial 4 met every check but setup (+49.9 ps against +51.3). Its worst path,
``u_in.release_slots[4]`` to ``u_dispatch.dsp_req_tag[27]``, is the
dispatch tag select of timing_loss_01, which moved by up to 13 ps between
trials whose settings differ only in hold margins. The ECO stage therefore
repairs setup on the extracted wires at a margin of 47 ps, which that
extraction reads 11 to 15 ps below sign-off. In trial 9 it took 16 cells
(12 threshold swaps) from +32.5 to +45.0 ps there.

Power recovery itself gave almost nothing to the workload figure. In trial
6 it swapped 244 cells to a higher threshold and 727 to a smaller drive,
about 25 um2, and the logic's share of the workload power stayed at
0.57 mW, since wires make two thirds of it and the registers and the clock
tree, which hold 8.3 of the bank's 9.3 mW outside the register files, are
either RVT already (4,720 of 4,830 flops after the repair that follows
placement) or left out. The hold buffers' share fell from 0.479 to 0.103 mW.

Hold buffers by stage in trial 11 (``check_vt_hold``):

=========================== ========================================
Stage                       Inserted
=========================== ========================================
floorplan, placement        92, of which 88 stood and were taken out
after the tree              641
global route                9
ECO on extracted wires      425
final                       1,075 (80.0 um2, 2.5% of cell area)
=========================== ========================================

Between trials the hold repair of the ECO ended at 11.7 to 12.8 ps on its
extraction whether its margin was 3, 6, 8 or 10 ps (a scratch run of the
trial 10 database at 3 ps saved 17 buffers), so the margin of 6 ps costs
little against a lower one and keeps the bank's hold over the 8 ps that
flat timing of the top needs.
