===========================================================
signoff_05: the record run of release 1.4
===========================================================

``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on a clean
checkout of commit bb90cfc, placed beside the locked limits and pending
list, with an empty build folder, from 00:57 UTC on 23 December 2026. It
built both levels from the RTL and ran the bank's whole sign-off run beside
the top's layout (SIGNOFF PASS). The top's whole run then refused to start:
its folder held tracebacks that an earlier run, stopped by hand as its
clone was replaced at the same path, had written there at 00:57. The folder
was emptied, and the rest of the make command's sequence was run by hand on
the same build: ``signoff run signoff/stq_top.toml -j 4 --record`` from
01:27, then ``make checks``. Nothing else was run in between.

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
lock was compared at each level (3 of 3 items). The own checks all passed
but two rules of the floorplan check: 2 ring input paths and 5 ring output
paths of 576 each have more than 1.2 times their span, so ``make checks``
ended with status 2. Both rules stand in ``signoff/pending``; run record
route_14_01 gives the cause. Among the checks that passed are the four-state
reset check, the TAP-to-BIST and scan shift simulations on the final
netlists, the BIST capture with a stuck register file bit and flat timing.
The lines of the run are excerpted in signoff_05_signoff.txt.

2. Figures against release 1.3
==============================

The figures of release 1.3 are those of signoff_04. Timing is sign-off's,
at the slow corner for setup and the fast corner for hold, except the flat
figures, which come from the own flat timing check.

=========================================== ============= ============= ===================
Figure                                      Release 1.3   Release 1.4   Target
=========================================== ============= ============= ===================
top cell area                               6,663.2 um2   6,700.0 um2    at most 6,720
bank cell area                              3,175.6 um2   3,188.6 um2   at most 3,190
top workload power                          180.6 mW      181.6 mW       at most 183.0
bank workload power                         33.7 mW       33.96 mW      at most 34.0
top setup slack                             +55.1 ps      +42.7 ps       at least +27.6
bank setup slack                            +57.4 ps      +55.0 ps      at least +51.3
top hold slack                              +8.3 ps       +2.9 ps         met
bank hold slack                             +11.7 ps      +10.3 ps      met
flat setup and hold slack, every mode       +44.3, +8.4   +33.8, +3.8        met
top IR drop, VDD and VSS                    1.08, 1.03%   1.09% (worst)     at most 1.8
bank IR drop                                0.29%         0.29%         at most 0.6
flat clock skew, slow and fast              25.9, 18.6 ps 26.8, 24.3 ps at most 100
stores a cycle, lines a cycle               1.000, 0.250  1.000, 0.250  0.995, 0.2488
release to younger request                  7             7             at most 8
TAP reset to BIST pass                      2,909         2,909         at most 20,000
mutants caught, bank                        27/30, 20/20  27/30, 20/20  26/30, 14/20
mutants caught, top                         27/30, 18/20  27/30, 18/20     26/30, 14/20
ring paths over 1.2 times their span        1 of 1,152    7 of 1,152    none
=========================================== ============= ============= ===================

The bank's mutant survivors are rows 3, 8 and 22 as in release 1.3 (the
dispatch row now at line 215). Coverage is 99.3% of the bank's lines and
97.8% of its branches, and 100% of the top's lines and branches. The top's survivors are rows 4, 7 and 17, and control rows 99 and 104 (the change of 1.3's row 105).

3. Layouts
==========

The final DEF of each level has the MD5 sum below. Both equal those of
trial t5 of route_14_01, built in the team's build folder.

=========== ============
Level       Final DEF
=========== ============
stq_bank    5a02df89
stq_top     39b48c53
=========== ============

4. Not checked
==============

The whole make command did not run through in one go (section 1). No
release run (``--release``) and no hand-off run was made on this build
before this record; handoff_07 follows on it. The register files have typical timing views, so paths and
power through them are estimates, as sign-off notes.
