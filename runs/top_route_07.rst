=====================================================================
top_route_07: both levels from one make signoff, the release layouts
=====================================================================

Both levels at commit 15afced, built by one command from a clean checkout
and an empty build folder::

    git clone ... && ln -s /var/cache/.../build build
    make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4

The command built the bank (bank_route_05), ran the bank's whole sign-off
run beside the top's layout, and built the top with its ECO stage. Against
top_route_06 two things changed in the layout:

* the bank's register file vias have an M4 plate 24 nm tall, which clears
  the M4.W.3 markers of top_route_06 (bank_route_05);
* the ring link's pins step over the band of the stacks beside the banks'
  centre line, since the pin script now finds that band by the stacks'
  own vias (``top_pins: ring link kept off y 103.440 to 108.240 um``).

Build
=====

======================== ========== ======= =============================== ============ ==========================================
Stage                    Setup WNS  TNS     Hold WNS                        Overflow     Cells
======================== ========== ======= =============================== ============ ==========================================
clock tree               +62.4 ps   0       +21.4 ps slow, +6.7 ps fast     --           42,506, hold buffers 3.0% of cell area
global route             --         --      --                              97           --
detailed route           --         --      --                              0 violations 10.6 minutes
ECO (global-route wires) +49.6 ps   --      +8.2 ps before, +15.0 ps after  --           654 cells added, 1,354 nets routed again
ECO and final, extracted +34.9 ps   0       +24.9 ps slow, +12.9 ps fast    0 violations 44,465 (7,583.5 um2), hold buffers 4,612
                                                                                         (5.0%), SLVT 0%
======================== ========== ======= =============================== ============ ==========================================

The worst setup path of the flow's final analysis runs from the ring input
``ring_westbound_in[82]`` to its retiming flop, and the worst hold path lies
between two registers of the fabric data path. The hold at the intake's port
inputs, +1.6 ps in top_route_06, is no longer the worst. Global routing left
97 tracks of overflow (142 in top_route_06), at the third line buffer
register file and the banks' pin rows as before
(runs/top_congestion_final.png), and detailed routing cleared it.

The top has 1,856 cells more than top_route_06 (44,465 against 42,609). The
ring link bits 210 to 249 now enter 5.2 um higher than before, above the
band, and their wires and repair buffers changed with them; the count by
cell type was not compared further.

The router's log of this build, like that of top_route_06, says that it
did not count 2 violations among cells, supplies, fill and blockages (the
first a short on M5). Sign-off's routing, drc and lvs checks judge the
final layout; those two were not looked up.

Sign-off
========

The bank's whole run inside ``make -j2 signoff`` ended in SIGNOFF PASS
(bank_route_05). The top's whole run in the same command reported crossings
failing after 9 minutes, on one path, ``u_apb.u_status_sync.q[2]`` to
``scan_out[38]``: the chains are stitched in placement order, chain 38 now
ends on the last stage of the APB block's status synchronizer, and the
configuration's entry, widened in top_route_06 to the flop that ended the
chain then (``u_apb.timeout_hold[7]``), matched nothing. The run was
stopped, the entry was changed at commit 5a4400f (the configuration only)
to take whichever ``apb_pclk`` flop of the APB block ends the chain, and the
top's whole run, ``signoff run signoff/stq_top.toml -j 4 --record``, was
repeated on the same build in 107 minutes. Its lines are in
top_route_07_signoff.txt.

It ends in **SIGNOFF PASS**: 28 checks passed, lock, frozen, antenna,
rebuilt, faults and record having nothing to judge. Its figures, against
top_route_06, are listed below.

====================== ==================================== ====================================
Figure                 top_route_06                         top_route_07
====================== ==================================== ====================================
verdict                FAIL (drc, rule M4.W.3, 310 markers) PASS
setup (sign-off)       +71.8 ps                             +46.4 ps
hold (sign-off)        +7.9 ps                              +11.7 ps
slack items            96 of 96                             96 of 96
IR drop, VDD           1.51%, 10.6 mV at the lane 2         1.52%, 10.6 mV at the lane 2
                       register file                        register file (203.76, 19.10 um)
IR drop, VSS           1.62%, 11.3 mV at the lane 3         1.62%, 11.3 mV at the lane 0
                       register file                        register file (75.03, 18.72 um)
banks' drop at the top 7.8 mV, 6.6 mV                       7.8 mV, 6.6 mV
workload power         187.5 mW                             188.1 mW
cells, cell area       42,609, 7,397.7 um2                  44,465, 7,583.5 um2
wire                   697,418 um                           686,929 um
drc                    116 of 580 windows, M4.W.3 failed    116 of 580 windows, 0 judged markers
====================== ==================================== ====================================

The banks' drop at the top did not change with the bank's register file
vias, since the top's analysis counts each bank with the power of its own
run, fed at its M5 straps. Mutants caught 27 of 30 (90%) and 18 of 20
control mutants, with the same five survivors as in top_route_06 (the line
buffer's March engine reset and address bit, an inverted register file
write clock, a compare enable and a constant of the issue logic). Crossings
passed 12 of 12 items, and levels passed on the bank's report of the same
build. The run wrote the top's 17 figures to runs/signoff.csv (--record).

Own checks and hand-off
=======================

``make checks`` on the final netlists of this build passed every case
(checks_02), and ``make handoff`` built the views of both levels and passed
the pin check (handoff_03).

Release runs
============

The release runs were made by one ``make -j2 signoff SIGNOFF_FLAGS=--release
THREADS=4`` at commit 47170f0, in the same build folder, where make found
nothing to rebuild. Their lines are in release_1.0_signoff.txt.

* ``stq_bank``: **SIGNOFF PASS**, 29 checks passed (lock and record among
  them, the latter comparing the run's figures with runs/signoff.csv).
* ``stq_top``: **SIGNOFF PASS**, 30 checks passed.

The command then ran the project's own checks on the same netlists again, and
every case passed with the figures of checks_02; make ended with status 0.
