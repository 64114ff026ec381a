==========================================================
release_1.5: release runs of the bank and the top
==========================================================

The release runs read the build of signoff_06, with the checkout moved on
to commit fb57e00, which adds the run table that signoff_06 renewed and two
run records and changes no source of the layouts. Each run ran alone,
``signoff run signoff/NAME.toml --release -j 4`` from that checkout, placed
beside the locked limits and pending list, after ``make handoff``
(handoff_08). The excerpt release_1.5_signoff.txt holds their check lines::

   SIGNOFF PASS stq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS stq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 05:14 to 05:34 UTC and the top's 05:34 to 06:27 on 23
December 2026. Both passed lock and record (18 and 19 items within 2% of
``runs/signoff.csv``) and their goals (4 of 4 and 8 of 8). The top also
passed levels, on the bank's release report of the same build. Every figure
of both runs' reports equals that of signoff_06 but the bench's simulation
time: top setup +39.8 ps, hold +3.4 ps, 6,703.6 um2, 181.55 mW; bank setup
+55.0 ps, hold +10.3 ps, 3,188.6 um2, 33.96 mW.

The project's own list ``signoff/pending`` is empty. A CI run from a fresh
clone of commit ac2e3fa with an empty HOME (``.ci/run`` with
``CI_JOBS=4``, beside the release runs) passed all 8 steps.

The release run empties the sign-off folder, so the record run's sign-off
folders of both levels were copied aside first; the excerpt of signoff_06
keeps the record run's lines.
