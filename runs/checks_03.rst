=====================================
checks_03: own checks on the ECO top
=====================================

The project's own checks were run once on the top changed by the
QUEUE_EMPTY ECO (stq_top_eco), beside the 1.1 bank, by ``make checks-eco
THREADS=4`` (that is, ``make checks TOP_LEVEL=stq_top_eco``) on the
scripts of commit 5c91dad. The build held the 1.1 bank and the rebuilt 1.1
top, whose final DEFs have the MD5 checksums of signoff_02 (b5c84d30...
and c6429534...), and the ECO top as its layout stage at commit 7d2d13c
wrote it (final DEF 6c4ee2be...). That stage's connectivity is final, but
its routing will still change, so the flat timing and edge-metal figures
of the ECO top hold for this routing only. The 1.1 checks were run again with ``make checks THREADS=4``
on the same build for the comparison.

Every check on the ECO top passed except the spare-cell case, which cannot
run yet. The run took 6 min 20 s (the 1.1 checks 5 min 12 s) and ended
with status 2 because of that case.

1 Results
=========

The figures of each check on the ECO top are listed below against those of
the 1.1 top on the same build. The bank's cases gave the same lines in both
runs.

============================== ================================= =================================
Check                          ECO top (stq_top_eco)             1.1 top, same build
============================== ================================= =================================
SLVT share                     0.00% of 44,718 cells (at most    0.00% of 44,718 cells
                               35%)
hold buffers                   5,427, 5.94% of cell area (under  5,427, 5.94%
                               10%)
four-state reset, RTL          20,159 samples, 0 unknown         20,159 samples, 0 unknown
                               (patched RTL copy)
four-state reset, synthesized  20,159 samples, 0 unknown         20,159 samples, 0 unknown
four-state reset, final        20,159 samples, 0 unknown         20,159 samples, 0 unknown
TAP reset to BIST pass, final  2,862 fabric cycles (at most      2,862 fabric cycles
                               20,000), fail bits 00000
scan shift                     20 own chains of 567 to 568       the same
                               flops, 0.18% apart, 52 chains
                               shift intact, 30,536 scan flops
flat timing, slow corner       setup +20.2 ps, hold +25.5 ps,    setup +19.8 ps, hold +25.5 ps,
                               clk skew 29.9 ps                  clk skew 29.9 ps
flat timing, fast corner       setup +260.2 ps, hold +12.3 ps,   setup +260.7 ps, hold +12.3 ps,
                               clk skew 33.8 ps                  clk skew 33.8 ps
floorplan and scan targets     every target met                  every target met
edge metal                     7 layers, 1,822,470 shapes,       1,821,608 shapes, nearest
                               nearest fab_dat[176] at 0.067 um  fab_dat[176] at 0.067 um
chain ends                     20 chains end on their named      20 chains
                               flops
spare cells                    not run (see section 3)           531 spares kept their cells
============================== ================================= =================================

The ECO top's scan chains were traced from its own final netlist and
compared with its chain map (20 chains compared), so the chains and their
counts are those of 1.1. The BIST count is an upper bound, since the status
register is polled about every 1,400 cycles.

2 Flat timing and floorplan
===========================

Flat timing read the ECO top's final netlist and SPEF with the bank's, in
all four modes. The worst setup path is the same as in 1.1, from the ring
input port to the centre-channel flop::

  20.2 Startpoint: ring_eastbound_in[6] (input port clocked by clk)
       Endpoint:   u_ring.eastbound_out[6]$_DFF_P_
  12.3 Startpoint: u_fabric_data.fab_dat_be[24]$_DFF_P_          (hold, fast)
       Endpoint:   u_fabric_data.gen_machine_be[27].gen_chunk[3].be_q[21]$_DFF_P_

The shift mode has setup +727.2 ps (slow), and the capture and mbist modes
equal func. The fabric clock reaches its 30,446 registers between 307.8 and
337.7 ps at the slow corner, as in 1.1. The annotation leaves 1,271
drivers of the ECO top without extracted wires (1,287 in 1.1). The slack
of the changed path into ``u_apb.queue_empty_q`` is not among the five
paths that the report lists, and was not read.

The floorplan check ran on the ECO layout itself. Its placement rules
(bank row, channels, SRAMs, halos, pin sides and layers, ring flops,
intake band, supply layers and chains) judged the ECO top's final DEF,
with every cell of the level, spares, clock and hold buffers among them.
Its floorplan rules judged the 1.1 top's floorplan DEF, since the ECO
starts from the 1.1 database and has no floorplan stage of its own. The
check does not show that no cell moved. That is the frozen check of
sign-off.

3 Failed or not checked
=======================

The spare-cell case was called as it will be for the ECO top,
``python3 scripts/check_spares.py stq_top build/stq_top_eco/results/6_final.def
--used build/stq_top_eco/reports/eco_spares.tsv``, and failed, because the
present check does not take ``--used`` yet::

  check_spares.py: error: unrecognized arguments: --used build/stq_top_eco/reports/eco_spares.tsv
  check-spares: 1 of 2 cases passed

Without ``--used`` the same check fails on the ECO top at every pin of a
spare that the ECO reconnects (the first, ``spare_g004_inv/A is on
net34874``), as it must for the 16 spares of the ECO's list. The case ends
with a usage error and no verdict line, so the summary of the run has no
line for it, though the target fails.

The flat timing and the edge-metal figures must be taken again on the ECO
top's final routing. ``make signoff`` with the targets of the ECO top was
read with ``make -n`` only (bank views, bank sign-off, 1.1 top GDS, ECO top
GDS and abstract, ECO sign-off, then the checks on both tops), and no
sign-off run was made.

4 Faulty inputs
===============

At commit afa93ce, ``make checks-bad`` gave 11 of 11 cases failing as they
must on the 1.1 inputs (28 s), and ``make checks-bad TOP_LEVEL=stq_top_eco``
gave 12 of 12 (33 s): the three top cases on the ECO top's netlists (an unreset output in
its synthesized netlist, a BIST limit of 100 cycles, a clock crossing
without its lockup latch in its final netlist), and a new case of the
chain-end check on the ECO top's own table with chain 32 named with the end
of chain 33::

  FAIL chain_ends stq_top_eco: chain 32 ends on u_dispatch.fab_req[26]$_DFFE_PP_,
       the stitch named u_dispatch.fab_req[34]$_DFFE_PP_; 1 of 20 chains end elsewhere

Flat timing has no case on a faulty input in either list.
