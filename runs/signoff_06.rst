===========================================================
signoff_06: the record run of release 1.5
===========================================================

``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on a clean
checkout of commit e95255a, placed beside the locked limits and pending
list, with an empty build folder, from 03:33 UTC on 23 December 2026. It
built both levels from the RTL, ran the bank's whole sign-off run beside the
top's layout, then the top's whole sign-off run and the own checks
(``make checks``), and ended at 05:08 UTC with status 0. Nothing was run by
hand in between.

1. Verdicts
===========

=========== ================================================= ========================================
Level       Sign-off                                          Checks not applicable
=========== ================================================= ========================================
stq_bank    SIGNOFF PASS, 28 checks (goals 4 of 4)            frozen, antenna, rebuilt, levels,
                                                              faults, record
stq_top     SIGNOFF PASS, 29 checks (goals 8 of 8, levels,    frozen, antenna, rebuilt, faults,
            drc and mutants among them)                       record
=========== ================================================= ========================================

Record wrote the figures of both levels to ``runs/signoff.csv``, and the
lock was compared at each level (3 of 3 items). The project's pending list
was empty. Every own check passed, the two ring wire rules of the floorplan
check among them, and so did the four-state reset check, the TAP-to-BIST
and scan shift simulations on the final netlists, the BIST capture with a
stuck register file bit and flat timing. The lines of the run are
excerpted in signoff_06_signoff.txt.

2. Figures against release 1.4
==============================

The figures of release 1.4 are those of signoff_05. Timing is sign-off's,
at the slow corner for setup and the fast corner for hold, except the flat
figures, which come from the own flat timing check, and the ring link's,
which come from ``scripts/setup_trace.sh`` on this run's final top DEF with
sign-off's slow-corner SPEF in the func mode, run after the record.

=========================================== ============= ============= ===================
Figure                                      Release 1.4   Release 1.5   Target
=========================================== ============= ============= ===================
top cell area                               6,700.0 um2   6,703.6 um2   at most 6,720
bank cell area                              3,188.6 um2   3,188.6 um2   at most 3,190
top workload power                          181.6 mW      181.55 mW     at most 183.0
bank workload power                         33.96 mW      33.96 mW      at most 34.0
top setup slack                             +42.7 ps      +39.8 ps      at least +27.6
bank setup slack                            +55.0 ps      +55.0 ps      at least +51.3
top hold slack                              +2.9 ps       +3.4 ps       met
bank hold slack                             +10.3 ps      +10.3 ps      met
flat setup and hold slack, every mode       +33.8, +3.8   +29.3, +3.8   met
flat clock skew, slow and fast              26.8, 24.3 ps 27.9, 24.0 ps at most 100
top IR drop (worst rail)                    1.09%         1.09%         at most 1.8
bank IR drop                                0.29%         0.29%         at most 0.6
ring link setup slack, inputs and outputs   --            +263.6,       at least +46
                                                          +287.5 ps
ring paths over 1.2 times their span        7 of 1,152    0 of 1,152    none
worst ring input and output wire / span     1.32, 1.28    1.07, 1.06    at most 1.2
stores a cycle, lines a cycle               1.000, 0.250  1.000, 0.250  0.995, 0.2488
release to younger request                  7             7             at most 8
TAP reset to BIST pass                      2,909         2,909         at most 20,000
mutants caught, bank                        27/30, 20/20  27/30, 20/20  26/30, 14/20
mutants caught, top                         27/30, 18/20  27/30, 18/20  26/30, 14/20
top hold buffers                            2,170, 2.44%  2,170, 2.44%  under 10% of area
=========================================== ============= ============= ===================

The worst ring input path is ``ring_eastbound_in[16]`` (151.9 um of wire
over 142.5 um) and the worst output path ``ring_westbound_out[14]``
(152.1 um over 144.2 um). The ring link's worst setup slack is at the flop
``u_ring.eastbound_out[136]`` for the inputs and at the pin
``ring_westbound_out[164]`` for the outputs; its hold slack, at the slow
corner only, is +19.7 ps and +138.2 ps. The flat setup figure is the
capture mode's; func and mbist read +36.2 ps. The TAP-to-BIST simulation on
the final netlists took 2,862 cycles. The mutant survivors are those of
signoff_05: bank rows 3, 8 and 22, top rows 4, 7 and 17 and top control
rows 99 and 104. Coverage is 99.3% of the bank's lines and 97.8% of its
branches, and 100% of the top's lines and branches.

3. Layouts
==========

The final DEF of each level has the MD5 sum below. The bank's equals that
of release 1.4 (signoff_05), and the top's equals that of trial t2 of
route_15_01, built in the team's build folder.

=========== ============
Level       Final DEF
=========== ============
stq_bank    5a02df89
stq_top     3c5ad313
=========== ============

The picture ``runs/stq_top_final.png`` was drawn from this run's build. The
bank's picture and the floorplan picture were not drawn again: the bank's
DEF is unchanged, and the floorplan picture shows no wires.

4. Not checked
==============

No release run (``--release``) was made on this build before this record;
handoff_08 and release_1.5 follow on it. The ring link's hold figures are at the slow
corner only. The register files have typical timing views, so paths and
power through them are estimates, as sign-off notes.
