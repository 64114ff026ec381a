==========================================================
release_1.3: release runs of the bank and the top
==========================================================

The release runs read the build of signoff_04, with the checkout moved on
to commit dbdbb3b, which adds the run table that signoff_04 renewed and
changes no source of the layouts. Each run ran alone, ``signoff run
signoff/NAME.toml --release -j 4`` from that checkout, placed beside the
locked limits and bench. The excerpt release_1.3_signoff.txt holds their
check lines::

   SIGNOFF PASS stq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS stq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 01:25 to 01:45 UTC and the top's 01:45 to 02:35 on 22
December 2026. Both passed lock and record (18 and 19 items within 2% of
``runs/signoff.csv``) and their goals (4 of 4 and 8 of 8). The top also
passed levels, on the bank's release report of the same build. The figures
equal those of signoff_04: top setup +55.1 ps, hold +8.3 ps, 6,663.2 um2,
180.6 mW; bank setup +57.4 ps, hold +11.7 ps, 3,175.6 um2, 33.7 mW.

The project's own list ``signoff/pending`` holds one row, the ring input
path over 1.2 times its span, under a key of the project's own; the
release runs did not refuse it.

``make handoff`` on the same build is recorded in handoff_06. A CI run from
a fresh clone of commit a3bb357 with an empty HOME (``.ci/run`` with
``CI_JOBS=4``, beside the bank's release run) passed all 8 steps in 17.7
minutes.

The release run empties the sign-off folder, so the record run's
``report.json``, power, IR and mutant folders of each level were copied
aside first; the excerpt of signoff_04 keeps the record run's lines.
