======================================================================
route_14_01: both levels laid out again for the 1.4 function, t1 to t5
======================================================================

Release 1.4 changes the bank's dispatch eligibility, the top's APB crossings
(error toggles, the STATUS word, a synchronizer of ``apb_presetn`` into
``clk``) and the BIST fail bits. Both levels were built again from the
release 1.3 flow, in five trials, each read by the flow's own figures, by
sign-off subsets on the layout (``--only`` with slack, power, electrical,
crossings, goals and placement, in folders of their own) and by the
floorplan check. Every run used THREADS=4. The release 1.3 databases, built
again from v1.3 at the same thread count, gave the MD5 sums of signoff_04
(bank 0b434fb7, top 33db4aab) and serve as the base.

1. Trials
=========

The table gives what each trial changed and its result. Areas are the
standard cells without the register files, slacks sign-off's at the slow
(setup) and fast (hold) corners where a subset read them, and the flow's
(marked f) where none did.

===== ================================================= ========== ========== ============ ============
Trial Change                                            Bank area  Bank setup Top area     Top setup
===== ================================================= ========== ========== ============ ============
base  release 1.3                                       3,175.6    +57.4      6,663.2      +55.1
t1    new RTL, 1.3 flow                                 3,190.4    +61.5      about 6,900  +102.8 f
t2    top ECO: recovery again with its last pass,        --         --        --           +44.4 f
      slew repaired on the routed wires
t3    STATUS word reset at power-up only; bank recovery 3,190.1    +59.1      6,783.0      +36.9 f
      floor 53 ps
t4    APB reset's false path names the clock; bank tree 3,199.8    --         6,799.8      --
      with sink clusters of at most 24
t5    fail bits loaded without rst_n; top ECO hold      3,188.6    +55.0      6,700.0      +42.7
      margin -1 ps; bank ECO hold margin 5 ps; bank
      clusters as in 1.3
t6    clk side's APB reset from the apb_pclk            --         --         6,845.4      +70.6 f
      synchronizer's flop; senders set at power-up
      only (not kept)
===== ================================================= ========== ========== ============ ============

The goals are 3,190 um2 and +51.3 ps for the bank, 6,720 um2 and +27.6 ps
for the top. t5 is the layout of signoff_05.

2. Causes and fixes
===================

Top ECO, power recovery. In t1 the recovery's sizing pass changed no cell
(its table shows rows 1s, 2bx and 3f with no change from +101.1 ps), so the
top kept the cells that 1.3 had recovered. Run again on the same database
without ``-skip_last_gasp`` it downsized 3,265 cells (-0.3%) and ended at
+41.0 ps. The ECO now runs the recovery again that way when the first run
changed no cell (flow/scripts/top_eco.tcl).

Store bus slew. In t1 sign-off's electrical check failed on 7 bank pins
(``u_bank0/in_thread[0]`` at 0.376 ns against 0.320 ns). The ECO's repair had
buffered the net on its estimate of the wire to come, and the buffer
(BUFx3) then drove all four banks over 257 um of routed wire. The final
report read 395.6 ps there. The ECO now extracts its own routing, repairs
slew again and routes only the nets that change. In t2 the electrical check
passed (25 of 25).

STATUS after an APB reset alone. A review of the RTL change found reads of
0x4 with the queue busy in the first transfers after an APB reset alone
(Design Review, section 6, S17). The word is set only at power-up since t3.

Top placement repair. In t3 the placement repair started from -3,050 ps
at ``u_apb_clk_reset_sync.meta`` and inserted 3,255 buffers (1.3: 886). The
false path from ``apb_presetn`` named that register: it stood in the
synthesized constraints and was gone from those after the floorplan, where
the scan swap replaces the register. It names the clock since t4.

Top synthesis and hold. In t4 the synthesized netlist had grown to
22,239.9 um2 (1.3: 22,160.4), its worst path from ``rst_n`` into the new
load enable of the fail bits (-57 ps), and placement repair inserted 2,634
buffers from -410.8 ps (1.3: 886 from -341.0 ps). The ECO's hold repair at
a margin of 2 ps also padded some 1,000 ends that met hold narrowly, with
1,875 hold buffers (1.3: 751). t5 drops the reset term of the fail bits'
load (22,195.1 um2 synthesized) and repairs hold in the ECO at -1 ps, which
repairs every miss and pads no end. Sign-off then read the top's hold at
+2.9 ps (1.3: +8.3 ps).

Bank area. The dispatch term added 2.4 um2 to the synthesized bank, and its
path (input thread, hit, eligibility, tag select) became the bank's worst
(+26.0 to +46.5 ps on the ECO's extraction before repair, against +69.1 in
1.3). t3 took the recovery floor from the goal: 51.3 ps plus 12 ps for new
wires, less the 11 ps by which this extraction reads slower than sign-off.
It gained 0.3 um2. t4's smaller tree clusters brought the clock tree from
51.0 to 43.1 um2, but hold buffers rose from 78.7 to 87.0 um2 and setup
repair from 83.5 to 90.9 um2, so the clusters were not kept. t5's ECO hold
margin of 5 ps (sign-off has read the bank's hold about 6 ps above the
margin) brought the bank to 3,188.6 um2 with +10.3 ps of hold.

3. Ring link wire
=================

In t5 the floorplan check's final stage found 2 ring input paths and 5
output paths over 1.2 times their span:

::

  FAIL ring_input_wire   worst 1.32 at ring_westbound_in[10] (188.7 um of wire over 142.6 um)
  FAIL ring_output_wire  worst 1.28 at ring_eastbound_out[3] (186.5 um of wire over 146.0 um)

In t1 one input path (1.21) and no output path was over. The long held nets
of t5 have the same wire at the routing stage and in the final database
(``ring_eastbound_3_to_port`` 184.7 um, ``ring_westbound_10_to_flop``
184.8 um), so the router made them at routing, not the ECO. No attempt on
them was made in this record; both rules stand in ``signoff/pending``.

4. Constraints of the APB reset pin
===================================

The pin's path into ``u_apb_clk_reset_sync`` first had a false path. A
record run on t5 failed sign-off's constrained check on it in all four
modes (``no bound on the paths to u_apb_clk_reset_sync.meta$_DFF_P_/D``),
and a bound of the pin's 4 ns APB budget plus 1 ns failed the sdc check in
CI (``set_max_delay: 5 (at most 1)``). t6 took the clk side's reset from
the apb_pclk synchronizer's flop instead, which needs no bound of its own,
but its synthesis came out different and the top 125 um2 over its goal;
its ECO took back two power recoveries that ended 0.2 and 2.1 ps under
their 40 ps margin (``The repair is taken back``). t6 was not kept. In
sign-off's modes the pin is now asynchronous, with a 1 ns bound from it and
no hold, and the flow keeps its APB budget, under which every path from it
meets with room: the synthesized top of t5 came out the same file, and
sign-off's early checks passed (constrained 33 of 33, sdc 44 of 44).

5. Not checked
==============

Trials t1 to t4 had no whole sign-off run. The top's goals were read in t5
without the banks' power, which signoff_05 gives.
