===================================
Niccolite-STQ Integration Notes
===================================

Niccolite-STQ is delivered as one hard macro ``stq_top`` that contains its four
bank partitions. These notes give what chip integration must provide around
it. The ports, registers and protocols are specified in the Niccolite-STQ
Interface, and the design in the Niccolite-STQ Specification.

1. Clocks
=========

The block takes three clocks. ``clk`` is the fabric clock at 900 MHz, a
quarter of the DDR5-7200 memory clock, and clocks the store port, the fabric
channels and the ring link. ``apb_pclk`` (100 MHz) and ``tap_tck`` (25 MHz)
are asynchronous to it and to each other, and every crossing is inside the
block. The clock pin is at the middle of the south edge. In scan shift,
``clk`` and ``apb_pclk`` run at 10 ns and must be driven together from the
tester.

2. Resets
=========

Each clock has its own active-low reset (``rst_n``, ``apb_presetn``,
``tap_trst_n``), asynchronous at the pin and synchronized inside. ``rst_n``
and ``apb_presetn`` must be held low for at least 8 cycles of their clocks.
Each may be asserted alone, with the results given in the Niccolite-STQ
Interface, section 10.

Because the store port has no ready and the fabric reuses machine tags,
``rst_n`` may be asserted only together with the following:

* a reset of the core's store port credit count to zero;
* the cancellation of every fabric transaction of this slice, so that no
  grant or acknowledgment arrives for a tag issued before the reset;
* the L1 giving up invalidations that the block had taken but not delivered,
  for example by being invalidated as a whole.

``rst_n`` is also required after every BIST run before functional use. The
ring link is not reset by any of the block's resets and keeps moving data
through them.

3. Store port credits
=====================

The core may send a store or barrier only while it holds a credit. It starts
with none, and the block returns six credits one a cycle after ``rst_n``
ends, the first in the third cycle after the first edge that samples
``rst_n`` high at the latest. The credit loop is 5 cycles, so the core must
turn a credit into a store within one cycle to keep one store a cycle.

4. Ring link
============

The ring link enters and leaves at the same height on the west and east
edges, with one retiming flop stage each way inside the block and one cycle
of latency. The budget is 555 ps outside at each edge. The neighbours must
place their link ends to meet it, and route the link straight across on M6.

5. Pins by edge
===============

The pins are placed by edge as listed below.

======= ==============================================================================
Edge    Pins
======= ==============================================================================
north   store port and L1 invalidation (``st_``)
south   fabric (``fab_``), APB (``apb_``), TAP (``tap_``), scan (``scan_``,
        ``test_mode``), ``clk``, ``rst_n``
west    ``ring_eastbound_in``, ``ring_westbound_out``
east    ``ring_westbound_in``, ``ring_eastbound_out``
======= ==============================================================================

Signals route on M2 to M7 inside the outline. M8 and M9 carry only VDD and
VSS, which the block takes from bumps on a 50 um grid each over its whole
outline.
The straps on both layers are 1.8 um wide, one of each supply every 6 um
(VDD and VSS 3 um apart), over the whole die; a bump pad of 16 um lands on
two or three straps of its supply on M9.

6. Test
=======

Functional use needs ``test_mode`` and ``scan_en`` at 0. The 52 scan chains
are ``scan_in[51:0]`` to ``scan_out[51:0]``, at most 600 flops each. Chains 0
to 31 belong to the banks (bank *b* chain *c* at 8 *b* + *c*) and 32 to 51 to
the top. The chain map is delivered with the views. Memory BIST is started
and read through the TAP, whose instructions and sequence are in the
Niccolite-STQ Interface, section 11. The TAP has no boundary register and can
sit on the chip's TAP chain as an embedded core TAP.

7. Hand-off views
=================

The views below are delivered for ``stq_top`` and for ``stq_bank``.

================= =========================================================
View              Contents
================= =========================================================
GDS               layout, with the bank partitions merged into the top
LEF               abstract with pins, blockages and the M8/M9 supply grid
Liberty           timing views at the slow and fast corners
netlist           final Verilog netlist with the scan chains stitched
SPEF              extracted parasitics at each corner
SDC               constraints for ``func``, ``shift``, ``capture``, ``mbist``
chain map         order and length of every scan chain, with lockup latches
TAP and BIST      instructions, data registers and the BIST sequence
================= =========================================================

The timing views rest on SRAM models with typical timing only, so their
figures for paths to and from the macros are estimates.
