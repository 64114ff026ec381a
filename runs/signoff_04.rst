===========================================================
signoff_04: the record run of release 1.3
===========================================================

One ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on a clean
checkout of commit 1f44345, placed beside the locked limits and bench, with
an empty build folder. It built both levels from the RTL, ran the bank's
whole sign-off run beside the top's layout, then the top's whole run, and
then the project's own checks. It started at 00:11:14 and ended at
01:21:48 UTC on 22 December 2026. Nothing was run by hand in between.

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

Record wrote 16 figures of the bank and 17 of the top to
``runs/signoff.csv``. The lock was compared (3 of 3 items at each level).

The own checks all passed but one rule of the floorplan check: one ring
input path of 576 has 1.21 times its span, so ``make checks`` and with it
the make command ended with status 2. That item stands in
``signoff/pending`` (run record top_route_13_01 gives its cause and the
attempts). The lines of the run are excerpted in signoff_04_signoff.txt.

2. Figures against release 1.2
==============================

The figures of release 1.2 are those of signoff_03. Timing is sign-off's,
at the slow corner for setup and the fast corner for hold, except the flat
figures, which come from the own flat timing check, and the ring link's,
which come from ``scripts/setup_trace.sh`` on the final DEF with sign-off's
slow-corner SPEF in the func mode.

=========================================== ============= ============= ===================
Figure                                      Release 1.2   Release 1.3   Target of 1.3
=========================================== ============= ============= ===================
top cell area                               7,469.6 um2   6,663.2 um2   at most 6,720
bank cell area                              3,358.4 um2   3,175.6 um2   at most 3,190
top workload power                          187.3 mW      180.6 mW      at most 183.0
bank workload power                         34.5 mW       33.7 mW       at most 34.0
top setup slack                             +27.6 ps      +55.1 ps      not lower
bank setup slack                            +51.3 ps      +57.4 ps      not lower
top hold slack                              +11.9 ps      +8.3 ps       met
bank hold slack                             +13.5 ps      +11.7 ps      met
flat setup slack, every mode                +19.5 ps      +44.3 ps      not lower
flat hold slack, every mode                 +12.3 ps      +8.4 ps       met
flat skew, slow and fast                    29.9, 33.8 ps 25.9, 18.6 ps at most 100
ring link setup slack, inputs and outputs   +27.6 ps      +254.5,       at least +46
                                            (inputs)      +250.6 ps
ring paths over 1.2 times their span        --            1 of 1,152    none
top IR drop, VDD and VSS                    1.11, 1.05%   1.08, 1.03%   at most 1.8
bank IR drop                                0.29%         0.29%         at most 0.6
top global route overflow                   169 tracks    3 tracks      recorded
bank global route overflow                  39 tracks     10 tracks     recorded
top hold buffers, share of cell area        5.9%          3.6%          under 10%
bank hold buffers, share of cell area       6.7%          2.6%          under 10%
SLVT share, bank and top                    0.5, 0.0%     0.36, 0.0%    at most 35
mutants caught, bank                        27/30, 20/20  27/30, 20/20  at least as in 1.2
mutants caught, top                         27/30, 18/20  27/30, 18/20  at least as in 1.2
=========================================== ============= ============= ===================

The bench figures are those of release 1.2: 1.000 stores a cycle, 0.250
lines a cycle, 7 cycles to release and 2,909 cycles from TAP reset to BIST
pass (2,862 on the final netlists). Coverage is 100% of the top's lines and
branches and 99.3% and 97.8% of the bank's.

3. Where area and power went
============================

The cell growth of each level (``scripts/cell_growth.py``) is below, with
release 1.2's from base_13_01. Ring link repeaters are the 1,152 planned
cells in release 1.3.

======================== ============== ============== ============== ==============
Kind                     Top 1.2 (um2)  Top 1.3 (um2)  Bank 1.2       Bank 1.3
======================== ============== ============== ============== ==============
synthesized, kept        5,512.9        5,539.4        2,890.6        2,882.9
setup repair             682.6          80.7           101.5          87.8
slew, load and length    34.7           234.0          --             --
hold buffers             443.6          242.3          223.6          81.6
ring link repeaters      343.0          151.2          --             --
clock tree               213.4          208.1          56.7           42.2
port buffers             163.2          131.4          58.3           53.5
spares, ties, scan       76.1           76.2           27.5           27.5
all standard cells       7,469.6        6,663.2        3,358.4        3,175.6
======================== ============== ============== ============== ==============

The workload power by kind (``scripts/power_breakdown.py`` on sign-off's
power table) is below in mW. The top's figure holds the four banks at
their own run's power.

======================== ============== ============== ============== ==============
Kind                     Top 1.2        Top 1.3        Bank 1.2       Bank 1.3
======================== ============== ============== ============== ==============
banks                    138.1          134.8          --             --
register files           26.4           26.4           24.8           24.8
ring link                7.1            6.1            --             --
registers                4.8            5.0            5.4            5.4
setup repair             4.4            0.1            0.1            0.1
clock tree               2.8            3.1            2.9            2.5
hold buffers             1.2            0.5            0.5            0.1
other                    2.5            4.6            0.8            0.8
total                    187.3          180.6          34.5           33.7
======================== ============== ============== ============== ==============

4. Layouts
==========

The final DEF and GDS of each level have these MD5 sums, for comparison
with a later rebuild. The top's final DEF equals that of trial t13a of
top_route_13_01.

=========== ============ ============
Level       Final DEF    GDS
=========== ============ ============
stq_bank    0b434fb7     68567c3e
stq_top     33db4aab     516fc8a5
=========== ============ ============

The pictures ``runs/stq_top_final.png``, ``runs/stq_bank_final.png``,
``runs/stq_top_floorplan.png`` and the congestion map
``runs/top_congestion_final.png`` were drawn from this run's build.

5. Not checked
==============

The ring link's hold figures of ``setup_trace.sh`` are at the slow corner
only. The register files have typical timing views, so paths and power
through them are estimates, as sign-off notes.
