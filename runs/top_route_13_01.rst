==========================================================================
top_route_13_01: the top's respin for release 1.3, trials t1 to t13
==========================================================================

The top was built again from the folded 1.2 RTL, first with the 1.2 flow
(the base of this record), then in thirteen trials, each judged on the
flow's own figures at global route and after the ECO stage, on the floorplan
check's final stage and on the cell growth table (``scripts/cell_growth.py``
and ``scripts/repair_classes.py``). Trials t1 to t10 used the bank of
release 1.2; t11 to t13 the respun bank of bank_route_13_03. Two trials
were also read by sign-off subsets (``--only slack,power,electrical`` and
clocks) on copies of their layouts. Every run used THREADS=4.

1. Trials
=========

The table gives what each trial changed and its result. Area is the final
standard cell area of the top, WNS the setup slack after the ECO stage on
the flow's extraction, and ring the ring paths over 1.2 times their span
(input and output) with the worst ratio.

===== ========================================================== ========= ======== ===============
Trial Change                                                        Area      WNS      Ring over 1.2
===== ========================================================== ========= ======== ===============
base  folded RTL, 1.2 flow (global route: -34.0 ps, 7,676.7 um2)   --        --       --
t1    ring plan, intake band after each repair, no kept global      7,106.0   +96.1    2 / 2, 1.29
      placement buffering, delay cells for hold, ECO on extracted
      wires
t2    ring flops' clock at the mean (found -1.8 ps, no change),     6,915.1   +71.3    2 / 1, 1.27
      store bus drivers INVx8 held with their nets
t3    delay cells free in every repair after the tree, power        6,812.9   +61.5    1 / 1, 1.24
      recovery in the ECO stage (margin 50 ps)
t4    band repeated deeper into the band, hold misses only before   6,890.5   +50.7    1 / 3, 1.27
      routing, setup-only repair after placement
t6    ECO hold margin 2 ps                                          6,863.5   +51.8    --
t7    hold repair after placement again                              6,854.4   +50.3    1 / 3, 1.37
t8    clock tree slew bound 60 ps                                    6,835.1   +46.9    4 / 2, 1.31
t9    store bus freed for slew repair in the ECO, ring cells held   6,866.0   +50.5    1 / 3, 1.37
      during power recovery
t10   power margin 30 ps                                             6,859.1   +30.9    --
t11   respun bank; M6 cut by half over the ring's band at global    6,675.8   +30.3    209 / 164, 1.99
      route
t12   no M6 cut; output port buffers fixed at their pins; planned   6,815.1   +115.8   4 / 0, 1.28
      scan_en tree (power recovery taken back by the tool)
t13a  no scan_en tree; power recovery without its last gasp,        6,663.2   +40.7    1 / 0, 1.21
      margin 40 ps
t13b  t13a with the planned scan_en tree                             6,743.1   +41.4    --
===== ========================================================== ========= ======== ===============

t13a is the layout of release 1.3: its settings are those of commit
61eef26, and the record run (signoff_04) builds them again from a clean
checkout.

2. Causes and fixes
===================

Ring link. In release 1.2 the ring's wires were cut by 2,863 repeaters that
stood in the bands and the channel, since no site lies over a bank. Each
bit now has a BUFx6f at its input pin and an INVx6 beside its flop, placed
before global placement, and the two long nets and both cells are held
(``top_ring_plan.tcl``, ``top_ring_hold.tcl``). The ring's repeaters fell
to the 1,152 planned cells, and setup at global route went from -34.0 to
+82.7 ps (t1). The ring flops reached the clock 22 ps after the registers'
mean in t1 with BUFx4 leaves; the leaf buffers are made larger until the
ring's mean is within 5 ps, which in the later trials the tree met as
built (-0.2 to -1.8 ps). Hold on ring inputs still needs one or two cells
on the short net at the pin, since port budgets take 5% of OCV on a 320 ps
latency.

Global placement. Its timing passes kept 1,125 um2 of buffering in release
1.2; with ``GPL_KEEP_OVERFLOW = 0`` they only weigh the nets (t1).

Store bus. Each of the 340 bits ran behind an INVx1 to four banks, and the
buffering cut every such net about four times. An INVx8 held with its net
took 1,432 buffers out of the buffering after placement (t2). On extracted
wires a few of the longest nets then reached 0.44 ns of slew at the bank
pins against 0.32 ns (sign-off electrical check on t7), so the ECO stage
frees those nets and repairs their slew (6 nets and 9 buffers in t9).

Hold. The repair after the tree also pads ends that meet hold narrowly.
Hold is repaired with the delay cells HB1xp67 to HB4xp67 freed
(``hold_delay_cells.tcl``), hold misses only before routing
(``HOLD_SLACK_MARGIN = -1``), and the ECO stage repairs hold on extracted
wires with a margin of 2 ps, which left +8.7 ps at sign-off's fast corner
on t7. Hold buffers fell from 5,427 (443.6 um2) to 3,375 (242.3 um2).

Power recovery. ``repair_timing -recover_power`` in the ECO stage, on
extracted wires, with the ring link's cells held, resized 3,416 cells in
t13a (2,788 smaller, 524 to a higher threshold).

Tried and not kept. A setup-only repair after placement (t4) left the
tree's repair and the ECO more hold buffers. A clock tree slew bound of
60 ps (t8) cost 3 ps of setup and 76 um2 of hold buffers for 62 um2 of
tree. Cutting M6 by half over the ring's band (t11) kept other nets off
the ring's tracks but sent 373 ring paths round the cut. A planned scan_en
tree of 371 BUFx8 leaves and 17 branches (t12, t13b) took 80 um2 more than
the 685 buffers that the repair gives scan_en once the bank is respun.

3. Overflow
===========

Global routing of the top ends with 3 tracks of overflow in t13a (6 in
t5), against 169 in release 1.2, with the supply stacks over the third
line buffer register file unchanged (the router's line is quoted in the
tool log excerpts, section 9). The bank's build under the same settings
ends with 10. The buffers that the repairs
no longer place in the south band's register file columns are the cause;
no supply change was needed, so no hand IR estimate was made.

4. Not met or not checked
=========================

One ring input path of t13a, ``ring_westbound_in[7]``, has 174.8 um of wire
over 144.4 um of span (1.21). Its long net climbs 13 um on M7 between x 184
and 220 um, over the east end of bank 2 and the channel to bank 3, where
other nets cross the ring's band; the output paths all stay within 1.2.
The flow's slack is its own extraction; sign-off's figures are in
signoff_04.

The lines below come from the floorplan check's final stage on t13a::

   FAIL ring_input_wire          input paths: worst 1.21 at ring_westbound_in[7] (174.8 um of wire over 144.4 um), 1 over 1.2 (ring_westbound_in[7] 1.21), cells:paths 2:572 3:4
   PASS ring_output_wire         output paths: worst 1.18 at ring_eastbound_out[0] (172.8 um of wire over 146.0 um), 0 over 1.2 (), cells:paths 2:576
   PASS intake_band              2816 intake cells, 0 below the north band
