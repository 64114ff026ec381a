==========================================================
eco_01: the QUEUE_EMPTY change as a metal-only ECO
==========================================================

The ECO stage (``make LEVEL=stq_top_eco gds``) was developed on a build of
the 1.1 top that make had rebuilt from commit 28dd5f2, whose final DEF has
the MD5 of signoff_02 (c6429534...). The figures below come from the
stage at commit 0640891 on that build. A second build of the same commit in
another clone and folder gave the same final DEF (MD5 dd0a9d45...), so the
stage repeats at four threads.

Change
======

Synthesis of the patched RTL was compared with the 1.1 synthesis register
by register, every point decided::

   registers_changed: 1 of 26528 points: u_apb.queue_empty_q$_DFF_P_

That register's D comes from a NAND2 (``_37414_``) of the reset term and
the buffered QN of ``queue_empty``. The new term is the AND of the QN
outputs of 17 flops (store port register, six FIFO valid flops, four store
bus valid flops, snoop count, snoop output and input registers). It is
built from 20 spares in six groups: four quads of NAND2 and NOR2 in the
north band, AND2s (AO22 with its B inputs left on the tie net) that join
them, a BUFx4 down the centre channel, an AND2 with the snoop input
register beside it (group 27), and an inverter and NAND2 beside the status
register (group 4) that feed ``_37414_/A`` in place of the old net. The
quads take the group nearest their flops. No cell is added, removed, moved
or resized.

Routing
=======

Three findings shaped the stage.

- A detailed route of the 1.1 database with no edit at all routes 55 nets
  again (tapers at pins of non-default-rule nets, patches), on M1 to M7.
  With the edit, 69 untouched nets moved or were routed again. The frozen
  check of a first trial failed on V4 to M7 for that reason.
- So every signal wire is taken down before the edit (47,079 nets, 2 s),
  and after each detailed route the wires of untouched nets that changed
  are written back exactly. A new wire that then breaks a rule against a
  net put back is routed again, with the nets it met and every net the
  router moved before routed first. On this database it settles in four
  rounds (31, 22, 1 and 0 violations).
- The buffered QN of ``queue_empty`` leaves ``_37414_/A`` and the QN of the
  store port register gains a load. Both had M5 and M6 wire in 1.1 and are
  routed again, so M5, M6 and their vias change whatever the ECO's own
  nets use. The touched nets are therefore held to M2 to M6. Held to M2 to
  M4, the restore did not settle within six rounds (three violations left,
  all on the south run along the top of the south band).

A trial that kept an untouched net on the router's wire where it broke a
rule settled, but changed M5, M6 and M7 on 13, 7 and 2 moved nets. A first
pairing of the quads, which ANDed the last two in a group far from both,
needed eleven rounds. Neither is in the stage.

Figures
=======

The 1.1 column is the rebuilt 1.1 top, the ECO column the stage's result.
Slack of the changed path is from an OpenROAD session on the final DEF and
the flow's SPEF without OCV derates (``scripts/eco_paths.sh``), worst over
the four modes; the others are the flow's final analysis.

============================= ================ ================
Figure                        1.1              ECO
============================= ================ ================
cells                         44,718           44,718
spares used                   --               20 of 531
nets changed                  --               44 (20 new)
untouched nets changed        --               0
router violations             0                0
status register setup, slow   +887.5 ps        +446.4 ps
status register hold, fast    +39.4 ps         +53.9 ps
worst start (setup)           queue_empty      u_snoop.count[1]
setup WNS (flow, slow)        +16.4 ps         +16.3 ps
hold WNS (flow, fast)         +12.3 ps         +12.3 ps
changed masks (GDS XOR)       --               M2-M6, V1-V5
============================= ================ ================

The GDS comparison (``make compare-layers``) reads::

   compare_layers: 46 layers compared, 10 changed: 5 metal masks (M2 M3 M4 M5 M6), 5 via masks (V1 V2 V3 V4 V5), 0 other layers

M1 keeps its mask, since every new via lands inside a spare's or a flop's
M1 pin. The frozen check files each via under every layer it spans, so its
layer list holds V6, M7, V7, M8, V8 and M9 and leaves M1 out.

Sign-off checks on this build, outside a whole run (``--only``): frozen 13
of 13, equiv, rtl, structure, crossings, placement, routing, lvs, size and
levels passed, cells added, removed, moved and resized 0, nets rerouted 44
(trial eco_b); drc passed on the default draw (trial eco_drc). goals failed
there only because the bench did not run in that trial.

Not checked here
================

The changed path's slack with sign-off's own extraction and 5% OCV is in
signoff_03, not here. The stage's convergence is shown on this one
database; a different edit can need more rounds than the loop allows, and
the stage then fails with FLW-1108. The store port register's QN is
reached through its own net, not behind the hold buffer that it drives,
which would have kept that net's M5 wire.
