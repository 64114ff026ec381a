=============================================================================
bank_route_13_01: hold buffers of the 1.2 bank and delay cells after the tree
=============================================================================

The 1.2 bank (signoff_03) holds 2,617 hold buffers, 223.6 um2 or 6.7% of its
cell area, all BUFx2 and BUFx4 in RVT. The repair after placement put in 51,
the repair after the clock tree 2,064 and the repair after global routing
502. Each buffer was traced in the stage databases of that build to the
first cell before and after its chain, which sorts it by path class:

The table gives the buffers that stood in the database after each stage,
so the second column includes the first.

=================== =============== ================ ===================
Class               After the tree  After global     Cause
                                    routing
=================== =============== ================ ===================
port input to D     916             1,071            input delay of 0 ps
                                                     at the mean clock
                                                     arrival
scan shift link     540             771              QN to SI of the
                                                     next flop, leaf skew
register file pin   446             475              50 ps of hold at the
                                                     register file inputs
other functional    213             300              short paths
=================== =============== ================ ===================

Every input port of the bank (348 of them carry hold buffers) starts at 0 ps
after the mean clock arrival, so its path through the input buffer must
outlast the skew of its flop's leaf, the 8 ps of hold uncertainty and the
15 ps margin. Three or four BUFx2 or BUFx4 stood on each. The scan links
join a flop's QN to the next flop's SI with no logic between, so any leaf
skew over the clock-to-output shows as a hold miss. The register files
want 50 ps of hold on every input. None of these is a wire effect: the
paths are short by design, and the repair could only add delay with the
buffers it was allowed. A buffer between an input port and a register file
pin counts as a register file pin.

The platform's bar on ``*xp*`` cells also bars the delay cells HB1xp67 to
HB4xp67 (0.058 to 0.102 um2). In flow/scripts/bank_cts_post.tcl the repair
after the tree now runs in two calls: setup first, then hold with the RVT
delay cells freed and barred again behind it, so that no other step can
take them. A trial build of the bank (call it T1, flow's own figures, not
signed off) gave:

======================== ============= =============
Figure (flow)            1.2 base      T1
======================== ============= =============
hold buffers, tree       2,115         1,215
hold area, tree          176.9 um2     89.2 um2
hold buffers, final      2,617         1,755
hold area, final         223.6 um2     129.8 um2
cell area, final         3,358.4 um2   3,266.8 um2
setup, final (slow)      +40.6 ps      +44.8 ps
hold, final (fast)       +11.4 ps      +10.3 ps
======================== ============= =============

A port input now takes one HB4xp67 (0.102 um2) where it took three BUFx2
(0.219 um2), and a scan link one HB1xp67. The 540 buffers that the global
route added on its own estimates were still BUFx2 and BUFx4, since that
stage's repair bars the delay cells. Those are the subject of
bank_route_13_02.
