==============
Run records
==============

Each run that decided something has a record of its own, named in the first
column. Slack is at the slow corner for setup and at the fast corner for hold,
in ps. Overflow is the global router's, in tracks. Area is standard cell area
without the register files. A dash marks a figure that the run did not reach.

================ ============== ======== ======== ======== ========== ========= ===========
Run              Stage reached  WNS      TNS      Hold     Overflow   DRC       Area (um2)
================ ============== ======== ======== ======== ========== ========= ===========
bank_place_01    placement      +86.0    0        +19.6    1          --        3,469
top_place_01     placement      +59.8    0        +17.3    --         --        --
bank_route_01    sign-off       -138.3   -1,098   +7.4     1          0         3,366
bank_route_02    sign-off       +79.8    0        +8.9     6          0         3,362
bank_route_03    sign-off       +79.8    0        +8.9     6          0         3,362
top_route_01     routing        +24.2    0        +6.5     105,426    238,292   --
top_route_02     sign-off       +42.2    0        +8.4     365        0         7,407
top_route_03     sign-off       +39.5    0        +7.0     531        0         7,372
flat_hold_01     flat timing    +51.6    0        +2.7     --         --        --
top_grt_01       routing        +37.7    0        +7.6     120        0         7,579
top_route_04     sign-off ir    +45.9    0        +8.2     568        0         7,296
top_route_05     routing        +45.5    0        +5.1     196        0         7,390
bank_route_04    sign-off       +67.4    0        +11.4    25         0         3,339
top_route_06     sign-off       +71.8    0        +7.9     142        0         7,398
bank_route_05    sign-off       +67.4    0        +11.4    25         0         3,339
top_route_07     sign-off       +46.4    0        +11.7    97         0         7,584
signoff_01       sign-off bank  +67.4    0        +11.4    25         0         3,339
signoff_01       sign-off top   +46.4    0        +11.7    97         0         7,584
drc_markers_01   final layout   --       --       --       --         0         --
cell_growth_01   final layout   --       --       --       --         --        7,584
ring_layers_01   final layout   --       --       --       --         --        --
spare_01         subset bank    +44.9    0        +14.1    36         0         3,358
spare_01         subset top     +45.1    0        +11.0    225        0         7,636
edge_01          GDS bank       +39.8    0        +12.6    16         0         3,340
edge_01          GDS top        +69.3    0        +12.1    237        0         7,353
top_grt_02       routing        +55.5    0        +7.8     57         0         7,513
top_ir_01        sign-off ir    +24.7    0        +10.0    57         0         7,396
mutants_01       mutants        --       --       --       --         --        --
signoff_02       sign-off bank  +51.3    0        +13.5    39         0         3,358
signoff_02       sign-off top   +28.0    0        +11.9    169        0         7,470
handoff_04       hand-off       --       --       --       --         --        --
top_grt_03       routing        +13.7    0        +6.9     19         0         --
release_1.1      release bank   +51.3    0        +13.5    39         0         3,358
release_1.1      release top    +28.0    0        +11.9    169        0         7,470
eco_bench_01     bench          --       --       --       --         --        --
timing_loss_01   trace bank     +51.3    0        --       --         --        --
timing_loss_01   trace top      +28.0    0        --       --         --        --
checks_03        checks ECO top +20.2    0        +12.3    --         --        7,470
eco_01           ECO top        +16.3    0        +12.3    --         0         7,470
signoff_03       sign-off bank  +51.3    0        +13.5    39         0         3,358
signoff_03       sign-off ECO   +27.6    0        +11.9    169        0         7,470
release_1.2      release bank   +51.3    0        +13.5    39         0         3,358
release_1.2      release ECO    +27.6    0        +11.9    169        0         7,470
handoff_05       hand-off ECO   --       --       --       --         --        --
bank_route_13_01 final layout   +44.8    0        +10.3    --         --        3,267
bank_route_13_02 sign-off sub   +51.3    0        +13.7    --         --        3,213
bank_route_13_02 sign-off sub   +49.9    0        +11.8    31         0         3,203
bank_route_13_02 sign-off sub   +61.6    0        +10.9    38         0         3,199
bank_route_13_02 sign-off sub   +55.3    0        +12.1    46         0         3,192
bank_route_13_02 sign-off sub   +53.4    0        +11.8    9          0         3,186
bank_route_13_03 sign-off sub   +63.2    0        +12.3    28         0         3,230
bank_route_13_03 sign-off sub   +53.5    0        +12.5    9          0         3,175
bank_route_13_03 sign-off sub   +57.4    0        +11.7    9          0         3,176
base_13_01       final bank     +51.3    0        +13.5    39         0         3,358
base_13_01       final top      +27.6    0        +11.9    169        0         7,470
checks_04        final layout   --       --       --       --         --        --
top_route_13_01  final top      +40.7    0        +2.8     3          0         6,663
signoff_04       sign-off bank  +57.4    0        +11.7    10         0         3,176
signoff_04       sign-off top   +55.1    0        +8.3     3          0         6,663
handoff_06       hand-off       --       --       --       --         --        --
release_1.3      release bank   +57.4    0        +11.7    10         0         3,176
release_1.3      release top    +55.1    0        +8.3     3          0         6,663
checks_05        final layout   --       --       --       --         --        --
route_14_01      final bank     +55.0    0        +10.3    --         0         3,189
route_14_01      final top      +42.7    0        +2.9     --         0         6,700
signoff_05       sign-off bank  +55.0    0        +10.3    --         0         3,189
signoff_05       sign-off top   +42.7    0        +2.9     --         0         6,700
handoff_07       hand-off       --       --       --       --         --        --
route_15_01      final top      +45.9    0        +3.5     43         0         6,751
route_15_01      final top      +35.1    0        +3.9     43         0         6,704
signoff_06       sign-off bank  +55.0    0        +10.3    --         0         3,189
signoff_06       sign-off top   +39.8    0        +3.4     --         0         6,704
handoff_08       hand-off       --       --       --       --         --        --
release_1.5      release bank   +55.0    0        +10.3    --         0         3,189
release_1.5      release top    +39.8    0        +3.4     --         0         6,704
================ ============== ======== ======== ======== ========== ========= ===========

The hold figures of the placement runs are taken with ideal clocks. The
slack of bank_route_02, bank_route_03, top_route_03 and of the sign-off runs
from bank_route_04 on is sign-off's, on extracted wires; the others are the
flow's own, those of the routed runs on extracted wires too. The DRC column of the
routed runs counts the router's violations; top_route_01 gives the worst of
its stopped attempts. checks_01 and checks_02 record the project's own
checks and the flat timing on the final layouts of both levels, checks_02
on those of bank_route_05 and top_route_07, the release layouts.
checks_03 records the same checks on the top changed by the ECO, beside the
1.1 bank, with the flat timing of the ECO layout's routing at commit 7d2d13c.
Its slack is that of flat timing, and its area that of the ECO top's cells.
flat_hold_01 times both final layouts of top_route_03 flat and the top with
the banks' views side by side.

signoff_01 is the one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 9d480fb and an empty build folder that built both
levels, signed both off and ran the own checks. It gave the layouts and
figures of bank_route_05 and top_route_07 again, and its excerpt is
signoff_01_signoff.txt.

signoff_02 is the one ``make -j2 signoff SIGNOFF_FLAGS=--record`` of
release 1.1, from a clean checkout of commit f6e25e2 and an empty build
folder, with spare cells, the edge keep-out, the chain ends chosen at the
stitch and the line buffer's wider straps. Its excerpt is
signoff_02_signoff.txt, and release_1.1 gives the release runs on its build.

top_grt_03 is a probe outside the flow that left the supply stacks off the
third line buffer register file. It confirms the cause of the top's
overflow, but cuts that register file's supply off, so it is not a layout
of the project.

spare_01 adds spare cell groups to both levels. Its slack is that of a
sign-off run of some checks on each level's final layout, not of a whole
run.
edge_01 builds both levels with routing blockages along the die edges and
with each scan chain's end chosen at the stitch. Its slack is the flow's, on
extracted wires, and it ran sign-off's routing, drc, structure and crossings
only.
mutants_01 records the bench, coverage and mutant checks of both levels on
the benches of commits 3bcf91d and a56edda, with the default draw and
``--seed 2``, the new barrier cases that catch the bank's in-flight survivor
of signoff_01 and three bank survivors of the second draw, and why each
other survivor shows at no port of the top.

eco_bench_01 records the bench, coverage and mutant checks of the release
1.2 change on the patched source copy, the fail run of the new cases on the
1.1 RTL, and the store bus register term that a first form of the RTL patch
left out.

handoff_01 to handoff_03 record the hand-off views that ``make handoff``
writes and their pin check, handoff_01 from bank_route_03 and top_route_03,
handoff_02 from bank_route_04 and top_route_06, and handoff_03 from the
release layouts of bank_route_05 and top_route_07.

handoff_05 records the hand-off of release 1.2, the 1.1 bank and the top
changed by the ECO, with the ECO list, the used spares marked in the spare
map and the check that the ECO top's LEF equals the 1.1 top's. Its views
come from a trial build of the ECO, which the final sign-off run rebuilds.

drc_markers_01, cell_growth_01 and ring_layers_01 explain three figures of
the top's final layout of signoff_01 with ``make figures``: the 635 markers
that OpenROAD's rule check lists on the DEF read back (all of them at the
check's tile edges, so the DRC column gives the router's own count on that
DEF), the growth from 23,819 synthesized cells to 44,465 by kind, and the
wire of the nets kept to M6 and M7 on other layers. drc_markers_01 also
records sign-off's drc of the top on a second draw of windows
(``--seed 2``), which passed.

Three pictures of top_route_07 are drawn by make from its final DEF.
stq_top_final.png shows the cells and signal wires
(``make runs/stq_top_final.png``), stq_top_floorplan.png the floorplan with
the register files of bank_route_05 (``make runs/stq_top_floorplan.png``), and
stq_top_supply.png the M8 and M9 supply mesh (``make runs/stq_top_supply.png``).
stq_bank_final.png shows bank_route_05 (``make runs/stq_bank_final.png``), and
top_congestion_final.png the global route's overflow of top_route_07, drawn
by ``scripts/congestion_map.py`` from the router's congestion report.

The slack of top_grt_01 and top_grt_02 is the global route's own, on its
estimated wires, and their area is that of the global route. top_ir_01 is
the final layout of the same build. Its slack is the flow's own on extracted
wires, and only its power and ir checks and a drc run were made.
top_congestion_ir01.png and top_congestion_grt02.png show the global
route's overflow before and after the change of top_grt_02.

timing_loss_01 traces the worst setup paths of signoff_02 against those of
signoff_01 at both levels, in timing sessions of its own on the two final
layouts with sign-off's extracted wires, which give sign-off's slack again.
Its slack is that of signoff_02. It names the repeater chains of a few ring
link input nets, detoured by the repair after placement and downsized by
the repair after global routing, as the cause of the top's loss, and the
placement-borne spread of the dispatch tag select as that of the bank. Two
probes in scratch sessions put the downsized repeaters back to their sizes
after the clock tree. No layout was made.

signoff_03 is the one ``make -j2 signoff SIGNOFF_FLAGS=--record`` of
release 1.2, from a clean checkout of commit 0640891 and an empty build
folder. It rebuilt both 1.1 levels with the final DEFs of signoff_02,
applied the metal-only ECO of eco_01 to the top and signed off the bank and
the changed top. The overflow of the changed top is that of the 1.1 top it
starts from. release_1.2 gives the release runs and the hand-off on its
build.

The bank_route_13 runs are trial builds of the 1.3 bank, made one after
another in one build folder and judged by sign-off subsets on copies of
their final DEF, GDS and netlist. The row of bank_route_13_01 is its trial
1, with the flow's own slack on extracted wires. The rows of
bank_route_13_02 are its trials 2, 4, 6, 9 and 11, in that order, with
sign-off's slack from subsets of timing, power and placement (trial 11 also
routing and ir), and those of bank_route_13_03 its trials 7, 12 and 13.
Trial 13, at commit 7415981 (and 69e501d, with the same final DEF), also
passed routing, ir, structure, grid, macros, equiv, lvs, gatesim and drc. The
DRC column of these rows counts the router's violations after the ECO
stage.

checks_04 runs the floorplan check's final stage, with the ring path wire
against its span, the held ring cells and the intake band, on the final DEF
of the top that signoff_03 built, and its faulty copies.

base_13_01 measures the base of release 1.3 on the signoff_03 build, whose
figures it repeats: the cell growth of both levels, the sustained-store
workload power split by kind of cell from sign-off's power table, and the
setup repair cells, ring link repeaters and hold buffers by net class and
stage. It gives each lever of the release its expected area and power, and
finds the top's area and power targets within reach only at the upper end
of the levers and the bank's out of reach by them. No layout was made.
The bank_route_13 runs are trial builds of the 1.3 bank, made one after
another in one build folder and judged by sign-off subsets on copies of
their final DEF, GDS and netlist. The row of bank_route_13_01 is its trial
1, with the flow's own slack on extracted wires. The rows of
bank_route_13_02 are its trials 2, 4, 6, 9 and 11, in that order, with
sign-off's slack from subsets of timing, power and placement (trial 11 also
routing and ir), and those of bank_route_13_03 its trials 7, 12 and 13.
Trial 13, at commit 7415981 (and 69e501d, with the same final DEF), also
passed routing, ir, structure, grid, macros, equiv, lvs, gatesim and drc. The
DRC column of these rows counts the router's violations after the ECO
stage.


top_route_13_01 records the thirteen trials of the 1.3 top. Its row is
trial t13a, the settings of the release, with the flow's own slack on its
extraction after the ECO stage; sign-off's figures of the same settings are
in signoff_04.

signoff_04 is the one ``make -j2 signoff SIGNOFF_FLAGS=--record`` of
release 1.3, from a clean checkout of commit 1f44345 and an empty build
folder. Both levels passed sign-off; the own checks passed but for one ring
input path over 1.2 times its span, which is listed as open.

handoff_06 gives the hand-off views of release 1.3, written on the build of
signoff_04.

release_1.3 gives the release runs of both levels on the build of
signoff_04.

checks_05 runs the floorplan check's faults on the final top of
signoff_04 with the ring plan of that build.

route_15_01 traces the ring wire misses of the release 1.4 top and gives
its two trials, t1 with the ring long nets bounded and t2 with the ECO's
power recovery run again as well. Their rows give the flow's own slack
after the ECO stage.

signoff_06 is the one ``make -j2 signoff SIGNOFF_FLAGS=--record`` of
release 1.5, from a clean checkout of commit e95255a and an empty build
folder. Both levels passed sign-off and every own check passed. handoff_08
gives the hand-off views written on its build.

release_1.5 gives the release runs of both levels on the build of
signoff_06.
