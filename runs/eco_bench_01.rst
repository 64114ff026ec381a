=================================================
eco_bench_01: bench of the release 1.2 change
=================================================

Release 1.2 makes ``STATUS.QUEUE_EMPTY`` count the intake and the snoop path
(the Niccolite-STQ Interface, section 9). The RTL patch
``eco/queue_empty/rtl.patch`` (commit 3dedc36) and the bench patch
``eco/queue_empty/tb.patch`` (commit 00bfa6b) were applied to a copy of
``rtl/`` and ``tb/`` by ``make eco-sources`` (commit c8b0e21), and the
sign-off command ran on ``designs/stq_top_eco.json``. The changed top's own
configuration was not in the project yet, so each run used a copy of
``signoff/stq_top.toml`` outside the repository that differs only in its
``design`` line. The run for the 1.1 RTL used a copy of ``design.json`` whose
bench files come from a copy of ``tb/`` with only the bench patch applied.

1. New cases
============

The cases below were added inside existing runs, which stay twelve.

=============== ==================================================================
Run             Case
=============== ==================================================================
``test=snoop``  one invalidation held behind ``st_inv_ready`` low with every entry
                and machine free, then six, then the delivery read 4 ``apb_pclk``
                cycles later; a snoop taken in the cycle of a delivery, 20 rounds
                one ``clk`` cycle apart against ``apb_pclk``
``test=apb``    a store into an idle queue behind 50 stores with zero byte enables,
                its line held at the fabric, 20 rounds one ``clk`` cycle apart
``test=mbist``  the BIST pass with traffic now expects ``QUEUE_EMPTY`` from the
                model's held transfers; BIST started with an invalidation held at
                the L1; three stores frozen in the intake through a second BIST,
                the flag 0 until ``rst_n``
=============== ==================================================================

2. Fail run on the 1.1 RTL
==========================

With the bench patch on the 1.1 RTL, ``signoff run ... --only design,bench
--out build/signoff_trial/eco_bench_fail -j 2`` failed exactly the three runs
that hold new cases, each at its first new check, and passed the other nine::

   FAIL  bench        14 of 17 items passed, 103 s
         fail run/test=snoop: BENCH FAIL 1 invalidations held at the L1 with every
           entry and machine free: STATUS 00000004, expected 00000000
         fail run/test=mbist: BENCH FAIL STATUS 00000006 after a BIST pass with 6
           transfers frozen in the intake, expected 00000002
         fail run/test=apb: BENCH FAIL STATUS 00000004 in read 0 of round 0, a
           store on its way from the port to bank 0, expected 00000000

A run stops at its first failure, so the later cases were also simulated on
the 1.1 RTL outside sign-off, with a copy of the bench whose failure report
does not stop the run. Every new check failed: the one and the six held
invalidations (5 lines), every round of the snoop sweep (100 lines), every
round of the store sweep (52 lines), and all six ``STATUS`` checks of the
BIST cases, for example::

   BENCH FAIL STATUS 00000005 while BIST runs on an idle queue with an
     invalidation held at the L1, expected 00000001
   BENCH FAIL start level fell with three stores frozen in the intake:
     STATUS 00000004, expected 00000000

3. The store bus register
=========================

The first form of the patch counted only the store port register and the
FIFO of the intake. A pop takes the store's entry credit at the edge that
frees its FIFO place, and the top's empty flop registers the credit count,
so for one cycle the three terms were all 1 while the store sat in the store
bus register. A probe outside the bench saw the flag's register rise for
that one cycle at each of the three stores of ``test=apb`` that entered an
idle queue. The store sweep catches it
when an ``apb_pclk`` edge meets that cycle, and the run on that first form
(``--out build/signoff_trial/eco_bench_cone``) failed::

   fail run/test=apb: BENCH FAIL STATUS 00000004 in read 2 of round 8, a store
     on its way from the port to bank 0, expected 00000000

The intake term now also needs the four ``bank_valid`` flops low, and that
run passes. The cone that the layout change must build is therefore the AND
of the empty flop, ``intake_empty`` (``port_valid``, six ``entry_valid`` and
four ``bank_valid`` flops) and ``snoop_empty`` (``in_valid``, the 4-bit
``count`` and ``st_inv_valid``).

Each term was also removed in turn from a copy of the patched RTL, and the
bench was simulated outside sign-off. The table gives the first failure.

================================ ================================================
Term removed                     Result
================================ ================================================
``bank_valid`` (first form)      ``test=apb``, round 8 of the store sweep
``entry_valid``                  ``test=apb``, round 9; ``test=mbist``, BIST pass
``port_valid``                   every run passes
``in_valid``                     ``test=snoop``, round 6 of the snoop sweep
``count``                        ``test=snoop``, round 5 of the snoop sweep
``st_inv_valid``                 ``test=snoop``, one held invalidation
================================ ================================================

No port can show the store port register. It holds a transfer alone only in
the first cycle of a transfer into an idle queue, so without it the flag falls
one cycle later, inside the lag of the Interface, section 9.

4. Pass run, coverage and mutants
=================================

On the patched copy, ``--only design,bench`` (``eco_bench``) passed 14 of 14
design items and 17 of 17 bench items, and ``--only coverage,mutants``
(``eco_mutants``) passed both checks with the default draw. A second draw
(``--only mutants --seed 2``, ``eco_mutants_seed2``) was run as well. The
results are listed below against the 1.1 top of signoff_02.

============================== ================== ==================
Figure                         1.1 top            changed top
============================== ================== ==================
bench items                    17 of 17           17 of 17
rtl_simulation_s               6.91 to 7.22 s     8.09 s
coverage, lines                100% of 976        100% of 976
coverage, branches             100% of 382        100% of 382
mutants, default, all          27 of 30           27 of 30
mutants, default, control      18 of 20           18 of 20
mutants, seed 2, all           29 of 30           29 of 30
mutants, seed 2, control       19 of 20           19 of 20
``FIGURE store_rate``          1.000              1.000
``FIGURE line_rate``           0.250              0.250
``FIGURE release_cycles``      7                  7
``FIGURE mbist_cycles``        2,909              2,909
============================== ================== ==================

The mutant lines of the default draw read::

   PASS  mutants      2 of 2 items passed, 530 s
     all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
     control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The survivors of the default draw are rows 4, 7, 17, 99 and 105 of
``mutants/mutants.csv``, and those of the second draw rows 10 and 93. They
are the same changes in the same rows as in release 1.1, none in the changed
logic, and the README's table of surviving mutants gives the
reason for each. The default draw put one mutant into the new cone (row 22,
``snoop_empty`` stuck at 0), and the second draw one (row 22,
``intake_empty`` stuck at 0). ``test=full_bank`` caught both.

The 1.1 figures of the bench, coverage and mutants are those of the README
and mutants_01. The 1.1 bench was also simulated outside sign-off: the snoop
run grew from 3,956 to 6,206 cycles, the apb run from 1,867 to 5,027 and the
mbist run from 26,017 to 29,752, within their watchdogs of 12,000, 12,000 and
40,000. The new cases draw from the bench's random sequence, so the random
traffic that follows them in the snoop and mbist runs differs from that of
1.1.

5. Not run
==========

gatesim was not run, so the new cases have not been simulated on the
synthesized or final netlists of the changed top. The runs used a copy of
the top's configuration, not the changed top's own. The removed-term table
and the 1.1 simulation without stops ran outside sign-off, with the kit's
clock gate replaced by a latch model of its own.
