==========================================================
release_1.2: release runs of the bank and the changed top
==========================================================

The release runs read the build of signoff_03, with the checkout moved on
to commit 1558973, which adds the run table that signoff_03 renewed and
changes no source of the layouts. Each run ran alone, ``signoff run
signoff/NAME.toml --release -j 4`` from that checkout, placed beside the
locked limits. The excerpt release_1.2_signoff.txt holds their check
lines::

   SIGNOFF PASS stq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS stq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both passed lock and record (18 and 19 items within 2% of
``runs/signoff.csv``). The changed top also passed frozen (13 of 13),
goals (9 of 9, cells added, removed, moved and resized 0) and levels, on
the bank's release report of the same build. Its figures equal those of
signoff_03: setup +27.6 ps, hold +11.9 ps, IR drop 1.11% (VDD) and 1.05%
(VSS), mutants 27 of 30 and 18 of 20.

A second draw of the changed top's DRC windows (``--only drc --seed 2``,
own ``--out``) passed; signoff_03 gives how much of the changed nets both
draws reach. ``make handoff`` on the same build, with the checkout at
e874c11, delivered the bank and the changed top in 2.6 minutes. The pin
check passed at both levels, and the changed top's LEF equals the 1.1 top's
byte for byte::

   PASS check_handoff stq_top_eco: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=2160 def_pins=2160 lef_pins=2160 ...
   PASS check_same_lef stq_top_eco: build/handoff/stq_top_eco/stq_top.lef equals build/stq_top/abstract/stq_top.lef byte for byte, ...

The hand-off's DEF of the changed top has the MD5 of signoff_03's
(dd0a9d45...), its spare map marks 20 of 531 spares as used, and its ECO
list gives the 20 spares, the 44 nets and the 10 changed masks. Its
MANIFEST names commit e874c11.

The release run empties the sign-off folder, so the record run's
``report.json`` of each level was copied aside first; the excerpt of
signoff_03 keeps the record run's lines. The bank's release run went side
by side with a CI run of commit 7884ca0 and took 23 minutes.
