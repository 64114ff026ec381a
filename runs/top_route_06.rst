================================================================
top_route_06: both levels from one make signoff, with the ECO
================================================================

Both levels at commit 56f3e50, built and signed off by one command from a
clean checkout and an empty build folder::

    git clone ... && ln -s /var/cache/.../build build
    make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4

The command built the bank (bank_route_04), ran the bank's whole sign-off
run beside the top's layout, built the top with its ECO stage, ran the top's
whole sign-off run and then the project's own checks. Its log lines are in
top_route_06_signoff.txt.

The top holds, against top_route_03, the supply grid fed at the banks'
centre line (top_route_04) with each stack beside that line split into two
of eight rows, the bank's wider M5 straps and the bank clock lead of
top_route_05, the router's shares of top_grt_01, and the ECO stage on the
routed database.

Build
=====

======================== ========== ======= =============================== ============ ==========================================
Stage                    Setup WNS  TNS     Hold WNS                        Overflow     Cells
======================== ========== ======= =============================== ============ ==========================================
clock tree               +44.4 ps   0       +17.1 ps slow, +5.0 ps fast     --           41,544, hold buffers 2.9% of cell area
global route             --         --      --                              142          tightest (204.1, 20.5) um at 121%
detailed route           --         --      --                              0 violations 8.5 minutes
routed, extracted        -14.9 ps   -24.8   -0.4 ps fast                    --           before the ECO (38a80ff)
ECO and final, extracted +17.2 ps   0       +32.3 ps slow, +1.6 ps fast     0 violations 42,609 (7,397.7 um2), hold buffers 4,395
                                                                                         (4.9%), SLVT 0%
======================== ========== ======= =============================== ============ ==========================================

Before the ECO stage existed, the same build at commit 38a80ff gave the
same routed database (its ECO later added the same 480 cells and routed the
same 2,956 nets), and that database missed setup by 14.9 ps at the ring outputs
(``ring_eastbound_out[68]``, a chain of repair buffers from the ring flop in
the centre channel to the east edge) and hold by 0.4 ps at the intake's port
inputs. The global route's own estimate had read +13.1 ps and +7.1 ps, which
is why the flow's repairs left them. The ECO stage repaired on global-route
wires with margins of 10 ps (setup) and 15 ps (hold), added 480 cells,
routed 2,956 nets again with 0 violations and put the fill back. The
extracted hold stayed at +1.6 ps at the same intake inputs, whose
global-route estimate reads about 13 ps better than the extracted wires.

Static IR drop
==============

The drop fell on both rails over the three grid changes, and the worst
point moved from the banks to the line buffer's register files in the south
band. Each figure is sign-off's ir check at the workload's power, against the
top's 1.8%.

============== ==================================== ==================================== ======================
Run            VDD                                  VSS                                  Banks (VDD, VSS)
============== ==================================== ==================================== ======================
top_route_03   3.28%, 23.0 mV at u_bank0            3.45%, 24.1 mV at u_bank1            23.0 mV, 24.1 mV
top_route_04   1.75%, 12.2 mV at u_bank0            1.63%, 11.4 mV at the lane 3         12.2 mV, 10.9 mV
                                                    register file
top_route_06   1.51%, 10.6 mV at the lane 2         1.62%, 11.3 mV at the lane 3         7.8 mV, 6.6 mV
               register file (203.8, 19.1 um)       register file (263.4, 18.7 um)
============== ==================================== ==================================== ======================

At the banks, the wider M5 straps of the bank took the drop from 12.2 to
7.8 mV (VDD) and from 10.9 to 6.6 mV (VSS), although each stack beside the
centre line now holds 16 rows in place of 23. The register files of the line
buffer are fed from the top's own 0.12 um M5 straps through two-row stacks,
which no step here changed. They are the next place to work on if the margin
of 0.18% is to grow.

Sign-off
========

The bank's whole run inside ``make -j2 signoff`` ended in SIGNOFF PASS
(bank_route_04). The top's whole run in the same command reported crossings
failing on one path, ``u_apb.timeout_hold[7]`` to ``scan_out[38]``: the
chains are stitched in placement order, chain 38 now ends on that apb_pclk
flop, and the configuration's entry still named the status synchronizer that
ended it before. The run was stopped, the entry was corrected at commit
cc54c63 (the configuration only), and the top's whole run,
``signoff run signoff/stq_top.toml -j 4 --record``, was repeated on the same
build in 110 minutes. Its lines are in top_route_06_signoff.txt.

It ends in **SIGNOFF FAIL**: 27 checks passed (timing with 96 of 96 slack
items, setup +71.8 ps and hold +7.9 ps; ir; lvs; crossings 12 of 12;
mutants; gatesim; levels on the bank's pass; goals 5 of 5; and the rest),
and drc failed on one rule:

    fail rule/M4.W.3: 310 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (137.14, 45.46) in stq_top, ...

All 310 markers lie inside the banks, at bank x 48.8 to 55.8 um, which is
the register file column. With the bank's M5 straps at 0.216 um the grid
joins the register files' M4 rails to them with ``via4_5_216_96_2_1``, whose
M4 plate is 96 nm tall, four times the 24 nm minimum width. The bank's own
run reads a sample of 36 of its 78 windows and found none. The stacks of the
top's centre line passed (M6.W.2 and M6.AUX.3 have no marker). The item
stands in signoff/pending. The fix is a one-row M4-to-M5 connection in the
bank's register file grid, and both levels must then be built and signed off
again, which did not fit in this run's time.

The run wrote the top's 17 figures to runs/signoff.csv (--record).

Own checks
==========

``make checks`` on the final netlists of this build passed every case:
SLVT 0.62% (bank) and 0.00% (top); hold buffers 6.53% and 4.89% of cell
area; the four-state reset on the RTL, the synthesized and the final
netlists (0 unknown samples); TAP reset to BIST pass in 2,862 cycles of the
20,000 allowed; a shift through all 52 chains (599 to 600 flops in the
bank's, 567 to 568 in the top's); flat timing in every mode (setup +53.2 ps,
hold +2.6 ps, clk skew 44.1 ps at slow and 29.6 ps at fast); and the
floorplan and scan targets of both levels.

The ring link's pins were meant to step over the band of the centre-line
stacks, but the pin script looks for M6 stack shapes ten times taller than
wide, and the final stacks (0.21 x 0.6 um on M6) are not, so it found no
band and placed 38 pins on each edge inside it. Those bits routed with 0
violations. The script is to fail when it finds no band.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 8 of 8 steps at
commit 442be6d, which holds this run's flow and configuration.
