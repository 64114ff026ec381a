=============================================
checks_02: own checks on the release layouts
=============================================

The project's own checks were run with ``make checks THREADS=4`` on the
final databases and netlists of bank_route_05 and top_route_07 (commit
15afced), in the build folder of the ``make -j2 signoff`` run of that
commit, once its layouts stood. Every case passed. The figures are listed
below; they are those of the release netlists.

==============================  ===============================================
Check                           Result
==============================  ===============================================
SLVT share, bank                0.62% of cells (at most 35%)
SLVT share, top                 0.00% of cells
hold buffers, bank              2,546, 6.53% of cell area (under 10%)
hold buffers, top               4,612, 5.02% of cell area
four-state reset, RTL           20,159 samples, 0 unknown
four-state reset, synthesized   20,159 samples, 0 unknown
four-state reset, final         20,159 samples, 0 unknown
TAP reset to BIST pass, final   2,862 fabric cycles (at most 20,000), 20 fail
                                bits clear
scan shift, bank                8 chains of 599 to 600 flops, 0.17% apart,
                                every chain shifts intact
scan shift, top                 20 own chains of 567 to 568 flops, 0.18%
                                apart, 52 chains shift intact through the four
                                banks, 30,536 scan flops
flat timing, slow corner        setup +41.6 ps, hold +24.8 ps, clk skew 36.5 ps
flat timing, fast corner        setup +269.9 ps, hold +11.8 ps, clk skew
                                27.9 ps
floorplan, bank                 every target met (utilization 55.0%, halos,
                                pins, chains)
floorplan, top                  every target met (outline 1.50, channels
                                2.16, 11.66 and 2.16 um, ring pins level,
                                ring flops in the centre channel, 0 intake
                                cells below the north band, chains)
==============================  ===============================================

Flat timing reads both final netlists, the top's SPEF and each bank copy's
SPEF by path, and times all four modes. The shift mode has setup +733.0 ps
(slow), and the capture and mbist modes equal func. The fabric clock
reaches its 30,446 registers between 306.8 and 343.2 ps at the slow corner
and between 179.5 and 207.4 ps at the fast corner. The worst flat hold
(+11.8 ps) is a shift path inside each bank, from the BIST write data
register to the scan input of a write lane register, and equals the bank's
own figure. In the flat timing of top_route_06 the worst hold was +2.6 ps,
at the intake's port inputs; those paths are no longer the worst. The BIST
cycle count is an upper bound, since the status register is polled about
every 1,400 cycles.

The shift, TAP-to-BIST and reset simulations ran in the simulator on the
final netlists with the kit's cell models and no delays. The reset run
starts in four states with every register unknown, holds the three resets
for 40 cycles, and samples the block's outputs for unknown values from the
16th cycle on, through the reset and 600 cycles of stores, a barrier, a
snoop, and register and TAP accesses.
