# Niccolite-STQ

Niccolite-STQ is the store-gathering queue with cumulative barriers of one L2
slice in a 16-core server CPU. It takes stores and barriers from the eight
threads of one core on a credit port, gathers stores to the same 128-byte line
in four bank partitions (`stq_bank`, 16 entries each, line data in four 64x64
register files), and writes whole or partial lines to the fabric through 32
dispatch machines and a line buffer of four 128x64 register files at the top
(`stq_top`). A barrier holds back the younger stores of its thread until every
older store has been acknowledged and every invalidation snooped before it has
reached the L1. The block runs at 900 MHz in ASAP7, with full scan, clock
gating, memory BIST started from an IEEE 1149.1 TAP, and APB3 configuration.

![Floorplan of the routed top: the four banks with their register files, the ring flops in the centre channel, the north and south bands and the pin sides](runs/stq_top_floorplan.png)

The floorplan of the routed top of release 1.3 (signoff_04), drawn without
wires and supply straps by `make runs/stq_top_floorplan.png`
(`PICTURE_BUILD` set to that run's build folder). Releases 1.4 and 1.5
keep the floorplan.

**Signed off: release 1.5, SIGNOFF PASS at the bank and at the top, with
every own check passed.** Release 1.5 lays out the top of release 1.4 again
with the ring link's long nets bounded in length. `make -j2 signoff
SIGNOFF_FLAGS=--record THREADS=4` on a clean checkout of commit e95255a,
placed beside the locked limits and pending list, built both levels, ran the
bank's whole sign-off run (SIGNOFF PASS, 28 checks), the top's (SIGNOFF
PASS, 29 checks, goals, drc, levels and mutants among them) and the own
checks, which all passed, and ended with status 0 (run record signoff_06).
The release runs (`--release`) of both levels on the same build passed too
(run record release_1.5). The project's pending list is empty. Later
commits change only documents and run records.

## Targets and results

Each result names the run record (under `runs/`) that measured it. The
layout figures come from signoff_06 (commit e95255a). Timing is at the slow
corner for setup and the fast corner for hold.

| Target | Specification | Result | Run |
|---|---|---|---|
| fabric clock | 1.111 ns (900 MHz) | bank setup +55.0 ps, hold +10.3 ps (sign-off) | signoff_06 |
| | | top setup +39.8 ps, hold +3.4 ps (sign-off); slack met in all 96 mode and corner items | signoff_06 |
| | | flat: setup +29.3 ps, hold +3.8 ps, every mode | signoff_06 |
| clock skew in the fabric domain | 100 ps through the hierarchy | 27.9 ps flat (slow), 24.0 ps (fast) | signoff_06 |
| stores accepted | at least 0.995 a cycle | 1.000 | bench_01, signoff_06 |
| lines sent | at least 0.2488 a cycle | 0.250 | bench_01, signoff_06 |
| release to younger request | at most 8 cycles | 7 (8 or 9 with a store merging as the release closes the entry, Interface section 14) | bench_01, signoff_06 |
| TAP reset to BIST pass | at most 20,000 cycles | 2,909 (RTL), 2,862 (final netlists) | signoff_06 |
| hold buffers | under 10% of cell area | bank 2.45%, top 2.44% | signoff_06 |
| SLVT cells | at most 35% | bank 0.45%, top 0.0% | signoff_06 |
| outline | 1.5 times as wide as tall | 289.98 x 193.32 um, 1.50 | signoff_06 |
| bank die area | at most 7,450 um2 (57.456 x 129.6 um, frozen) | 57.456 x 129.6 um, 7,446.3 um2 | signoff_06 |
| top die area | at most 56,100 um2 (289.98 x 193.32 um, frozen) | 289.98 x 193.32 um, 56,058.9 um2 | signoff_06 |
| channels | at most 12 um | 2.16, 11.66, 2.16 um | signoff_06 |
| scan chains | at most 600 flops, within 2% | bank 599 to 600 (0.17%), top 567 to 568 (0.18%) | signoff_06 |
| static IR drop | 3% at 1.25 times the workload, shared as 0.6% (bank) and 1.8% (top) at the workload | bank 0.29%, top 1.09% (worst rail) | signoff_06 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | bank 27 of 30 and 20 of 20, top 27 of 30 and 18 of 20 | signoff_06 |
| ring path wire against its span | at most 1.2 times, every ring path | worst input 1.07, worst output 1.06, none over 1.2 | signoff_06 |
| cells | about 108,000 in all: 23,000 a bank, 16,000 of the top's own | 90,296 synthesized, 114,678 final (sizes below) | signoff_04 |

The cell counts were not read again after release 1.3 (signoff_04). The
goals of release 1.3 stay in force and were met by signoff_06: top
6,703.6 um2 of cells (at most 6,720), 181.55 mW (at most 183.0) and
+39.8 ps (at least +27.6); bank 3,188.6 um2 (at most 3,190), 33.96 mW (at
most 34.0) and +55.0 ps (at least +51.3). The top's cell area is 16 um2
under its goal.

The targets of release 1.3 are set against the figures of release 1.2
(signoff_03). The first three rows are goals of the levels' sign-off
configurations, and the others are measured by the project's own scripts.

| Figure | Release 1.2 | Release 1.3 target | Release 1.3 result | Run |
|---|---|---|---|---|
| `cell_area_um2`, top | 7,469.6 | at most 6,720 | 6,663.2 (-10.8%) | signoff_04 |
| `cell_area_um2`, bank | 3,358.4 | at most 3,190 | 3,175.6 (-5.4%) | signoff_04 |
| `power_mw`, sustained-store workload, top | 187.3 | at most 183.0 | 180.6 | signoff_04 |
| `power_mw`, bank | 34.5 | at most 34.0 | 33.7 | signoff_04 |
| `setup_slack_ns`, slow corner | bank +51.3, top +27.6 ps | not lower | bank +57.4, top +55.1 ps | signoff_04 |
| flat setup slack, every mode | +19.5 ps | not lower | +44.3 ps | signoff_04 |
| ring link path setup slack | +27.6 ps (worst ring input) | at least +46 ps | inputs +254.5, outputs +250.6 ps | signoff_04 |
| ring path wire against its span | about twice, the two worst | at most 1.2 times, every ring path | 1,151 of 1,152 within; one input path at 1.21 (open) | signoff_04, top_route_13_01 |
| global route overflow | top 169, bank 39 tracks | recorded | top 3, bank 10 tracks | top_route_13_01, signoff_04 |

The sizes below are read from the synthesis cell report and the final DEF of
each level. Cells are standard cells, and the 20 register files are not
counted. Fill, decap and tap cells are counted in the last column alone.

| Level | Planned | Synthesized | Final | Final with fill, decap and tap | Run |
|---|---|---|---|---|---|
| bank, each | about 23,000 | 16,482 | 19,749 | 45,140 | signoff_04 |
| top's own cells | 16,000 | 24,368 | 35,682 | 117,814 | signoff_04 |
| whole block, top's own and 4 banks | about 108,000 | 90,296 | 114,678 | 298,374 | signoff_04 |

The register files have typical timing views only, so every figure that
rests on them is an estimate with a 10% derate.

## Releases

Each release is signed off at the commit below. The tags are named in the
table too, but a copy of the repository may come without them, so the
commit is what identifies a release.

| Release | Tag | Commit | Change | Record run |
|---|---|---|---|---|
| 1.0 | `v1.0` | 9d480fb | first sign-off of both levels | signoff_01, bank_route_05, top_route_07 |
| 1.1 | `v1.1` | 28dd5f2 | respin of both levels: spare cells, edge keep-out, chain ends, line buffer supply | signoff_02, release_1.1 |
| 1.2 | `v1.2` | e8da828 | metal-only ECO on the routed 1.1 top for `STATUS.QUEUE_EMPTY` | signoff_03, release_1.2 |
| 1.3 | `v1.3` | 1f44345 | area and power respin of both levels from the 1.2 function | signoff_04, release_1.3, handoff_06 |
| 1.4 | `v1.4` | bb90cfc | four function faults mended, both levels laid out again | signoff_05, route_14_01, handoff_07 |
| 1.5 | `v1.5` | e95255a | the top laid out again with the ring link's long nets bounded in length | signoff_06, route_15_01, handoff_08, release_1.5 |

For releases 1.3 to 1.5 the commit is that of the record run, and the tag
marks the later commit with its records and documents, whose build inputs
are the same. Releases 1.4 and 1.5 are rebuilt from their commits beside the
lock. An older release is rebuilt from its own commit, with no lock folder
beside the clone. The lock that sign-off compares the project with holds the
limits and the pending list, and no bench files, since the bench was opened
for the function mends of release 1.4; an older commit's lock check may fail
beside it. The steps
are the same for every release.

1. Clone the repository, beside the lock folder for releases 1.4 and 1.5
   and into a folder without one for the older releases, and check out the
   release's commit (for example `git checkout e95255a`).
2. Make `build/` a link to an empty folder.
3. Run `make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4`, then
   `make handoff`.

For 1.0 this is the command of signoff_01, which gives the layouts of
bank_route_05 and top_route_07. For 1.1 it is the command of signoff_02. For
1.2 it is the command of signoff_03: it builds both 1.1 levels, makes the
changed top from the patches in that commit's `eco/` folder, and signs off
the bank and the changed top. At that commit `make signoff-top` runs the 1.1
top's own sign-off. For 1.5 it is the command of signoff_06, which ran
through in one go. The thread count is part of the result, because the
layout tools give the same layout again only at the same count.

## Release 1.5

Release 1.5 lays out the top of release 1.4 again so that every ring path
keeps within 1.2 times its span, as release 1.3 set. The RTL, the bench,
the constraints and the bank's layout are those of release 1.4; the bank's
final DEF is the same (run record signoff_06).

* Ring link (route_15_01). In release 1.4 the nets from the banks' pins on
  their south edge to the south band's cells climbed over the banks on M6
  and M7 into the lowest rows of the ring's band, and the ring nets routed
  round them: 2 input and 5 output paths were over 1.2 times their span,
  the worst at 1.32. Each of the 1,152 long nets is now bounded to 1.05
  times the distance of its pins plus 1 um in global routing, detailed
  routing and the ECO stage (`flow/scripts/top_ring_length.tcl`), which
  makes the router take them first. The worst ring input path now has 1.07
  times its span and the worst output path 1.06.
* ECO. The top's ECO stage runs the power recovery again, at most twice,
  while it ends more than 2 ps above its 40 ps margin and its last run
  changed cells; with the bound, the first run had left the top 31 um2 over
  its area goal.
* The layout's hooks set the router's net rules through the procedures of
  `tools/layout_rules.tcl`; the rules are those of release 1.4, whose clock
  tree DEF the top gave again with them before the bound.

The top's sign-off figures went as the table below shows (signoff_05
against signoff_06).

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| cell area | 6,700.0 um2 | 6,703.6 um2 |
| workload power | 181.6 mW | 181.55 mW |
| setup slack, slow corner | +42.7 ps | +39.8 ps |
| hold slack, fast corner | +2.9 ps | +3.4 ps |
| ring paths over 1.2 times their span | 7 of 1,152 | none |

## Release 1.4

Release 1.4 mends four faults of the release 1.3 function and lays out both
levels again with them. Each fault has a bench case that fails on release
1.3 and passes on 1.4 (run records route_14_01 and signoff_05).

* Dispatch. A store that merged into an entry in the cycle a release closed
  it let the entry be selected in its write cycle, with the full bit of the
  mask before the merge. A release close now waits when a store hits the
  entry in that cycle, so the entry is eligible two cycles after the write,
  as every write makes it. Such a store puts the younger request in cycle 8
  or 9 after the acknowledgment (Interface, section 14); without one the
  release takes 7 cycles as before. Bench: the merge_release sweep in the
  barrier run.
* ERR_STATUS. An event that came while another of its bit was crossing
  waited for a four-phase handshake to end, so the bit could come back after
  a clear written within the stated lag. Each bit now toggles a level held
  for 14 `clk` cycles, and an event during the hold merges into the toggle
  on its way. Bench: the err_clear sweep in the errors run.
* STATUS. The three levels cross as one word that changes one bit per `clk`
  edge, changes toward work first, so a read returns only a combination
  that the `clk` side held (BIST_RUNNING and BIST_DONE crossed as two
  unrelated bits). A zero-delay simulation cannot show a split sample; the
  sign-off configuration's crossing entry gives the word's scheme. The word
  is set only at power-up, so an APB reset alone leaves it (bench:
  status_after_apb_reset in the resets run).
* BIST_STATUS. `rst_n` cleared the fail bits while the TAP's copy of done
  still read 1, so a capture just after `rst_n` read a failing BIST as a
  pass. The fail bits are now kept until a new start is accepted. Bench: the
  bist_capture sweep in the mbist run, and `make sim-bist-fault`, which runs
  it with a stuck register file bit and is part of `make checks`.
* The senders of both APB crossings in the `clk` domain take the APB reset
  through a new two-flop synchronizer (`u_apb_clk_reset_sync`), so a queue
  reset alone flips no level.
* Layout (route_14_01): the top's ECO stage runs the power recovery again
  when its first run changed nothing, repairs slew once more on its own
  routed wires, and repairs hold at -1 ps without padding narrow ends; the
  bank's ECO stage takes its power recovery floor from the setup goal and
  repairs hold at 5 ps.
* Documents: the Interface and Integration Notes answer eight points that a
  reader had to guess or was told wrongly, and the Design Review gives the
  review of this change (section 6, S17 to S19).

## Release 1.3

Release 1.3 is a respin of both levels from the function of release 1.2,
which recovers area and power without giving away setup slack and mends the
layout weaknesses that releases 1.1 and 1.2 left listed. The outline, pin
sides and order, bank row, channels, clock plan, modes, constraints and the
supply mesh are those of release 1.1. Against release 1.2 it changes the
following.

* The `QUEUE_EMPTY` change of release 1.2 is part of `rtl/` and `tb/`
  (commit 4ce6675), and the four bench files equal the locked bench. The
  ECO level of release 1.2 and its make and CI steps are gone from main.
* Ring link (run record top_route_13_01). Each bit has a BUFx6f at its
  input pin and an INVx6 beside its flop, placed by the floorplan script
  before global placement and held from the repairs with the bit's two long
  nets; the output port buffers are fixed at their pins. The 2,863 ring
  repeaters of release 1.2 are gone, and the ring flops' clock is held
  within 5 ps of the registers' mean arrival.
* Buffering at the top. Global placement no longer keeps the buffering of
  its timing passes (1,125 um2 in release 1.2), and the 340 store bus
  drivers are INVx8 cells held with their nets, whose slew the ECO stage
  repairs on extracted wires where it must.
* Hold. The repairs after the clock tree may use the delay cells HB1xp67 to
  HB4xp67, repair hold misses only before routing, and the ECO stage of
  each level repairs hold on extracted wires (bank_route_13_01 to
  bank_route_13_03, top_route_13_01).
* Power recovery after routing, as a scripted stage: at the bank
  `flow/scripts/power_recovery.tcl` swaps thresholds and downsizes cells
  that keep 58 ps of setup slack, at the top the ECO stage runs the timing
  repair's power recovery at a 40 ps margin with the ring link held. The
  bank's clock tree is built for a slew of 60 ps, which cut its power.
* Intake band. The band script runs again, with legalization, after every
  repair that can move intake cells, and the floorplan check fails on an
  intake cell below the band at placement and on the final layout.
* The floorplan check's final stage measures every ring path's wire against
  its span and holds the planned ring cells to their cells and places
  (run record checks_04).
* Sign-off goals of release 1.3 in `signoff/stq_bank.toml` and
  `signoff/stq_top.toml`: cell area, workload power and setup slack.

The area and power went as the table below shows, in um2 and mW, against
release 1.2 (signoff_03 and base_13_01 against signoff_04).

| Kind | Top area 1.2 | Top area 1.3 | Bank area 1.2 | Bank area 1.3 |
|---|---|---|---|---|
| setup repair, and slew, load and length | 717.3 | 314.7 | 101.5 | 87.8 |
| hold buffers | 443.6 | 242.3 | 223.6 | 81.6 |
| ring link repeaters (1.3: the planned cells) | 343.0 | 151.2 | -- | -- |
| clock tree | 213.4 | 208.1 | 56.7 | 42.2 |
| all standard cells | 7,469.6 | 6,663.2 | 3,358.4 | 3,175.6 |
| workload power | 187.3 | 180.6 | 34.5 | 33.7 |

Of the top's 6.7 mW, 3.3 mW come from the four banks and 3.4 mW from the
top's own cells (22.9 against 19.5 mW), most of them from the setup repair
(4.4 against 0.1 mW).


## Release 1.2

Release 1.2 is the first functional change after release 1.1, made as a
metal-only ECO on the routed 1.1 top. The bank is unchanged, and the RTL,
flow scripts and sign-off configurations of release 1.1 stay as they were,
so that make rebuilds the 1.1 layouts exactly (signoff_03 gave the final
DEFs of signoff_02 again). Against release 1.1 it changes the following.

* `STATUS.QUEUE_EMPTY` now also needs the store port register, the intake
  FIFO, the store bus register to the banks, the snoop input register, the
  snoop FIFO and the `st_inv` output register empty, so that it can serve
  as the block's idle indication. The BIST start keeps the condition of
  release 1.1, and after a start the flag reads 0 while the frozen FIFO
  holds transfers, until `rst_n` (Interface, section 9; Integration Notes,
  section 12). The store bus register was added to the terms first set out because
  without it the flag read 1 for one cycle after a store left an idle
  intake (run record eco_bench_01).
* At commit e8da828 the RTL and bench changes are the patches of
  `eco/queue_empty/`, which `make eco-sources` applies to a copy under
  `build/stq_top_eco/src`. The new bench cases fail on the 1.1 RTL and pass
  on the patched copy, and the bench still has 12 runs (eco_bench_01).
* The synthesis of the patched RTL differs from the 1.1 synthesis in
  exactly one register, `u_apb.queue_empty_q`. The ECO's layout script
  (`eco/queue_empty/layout.tcl`) builds its new input from 20 spare gates
  of six groups on the 1.1 top's final database and routes the 44 touched
  nets again. Every other wire is put back as it was in 1.1 (eco_01).
* `signoff/stq_top_eco.toml` signs off the changed top with the top's
  locked limits, a `[frozen]` table (ports, pins, pin order, outline,
  placement, base layers, clock tree, and the layers V6, M7, V7, M8, V8 and
  M9) and goals of 0 on cells added, removed, moved and resized.
* `make handoff` delivers the bank and the changed top, with the ECO list
  and the spare map of the used spares, and checks that the top's LEF is
  that of release 1.1 (handoff_05, and release_1.2 on the build of
  signoff_03).

The changed path into the status register has +446.4 ps of setup slack
and +53.9 ps of hold slack in every mode (+887.5 and +39.4 ps in 1.1, from
the flow's extraction without OCV, signoff_03). The GDS comparison of the
two tops finds M2 to M6 and V1 to V5 changed, 10 masks, each with its
reason in `eco/queue_empty/layer_reasons.tsv`. M5 and M6 change because two
existing nets that gained or lost a pin had M5 and M6 wire in 1.1 and were
routed again.

![The nets that the ECO changed, alone, over the routed top](runs/stq_top_eco_nets.png)

The 44 nets of the ECO over the changed top of signoff_03, drawn by
`make runs/stq_top_eco_nets.png` at commit e8da828.

The ECO level's files that this section names (`eco/`,
`signoff/stq_top_eco.toml`, the changed top's make and CI steps) stand at
commit e8da828. Commit 4ce6675 folded both patches into `rtl/` and `tb/` as
the source of release 1.3, and main no longer holds the ECO level.

## Release 1.1

Release 1.1 is one respin of both levels from the RTL frozen at commit
560b74c. It makes the block ready for a metal-only change and keeps signal
metal off its edges, and it answers the weaknesses left in release 1.0. The
function is unchanged. Against release 1.0 it changes the following.

* Spare cells at both levels: groups of eight (an inverter, a buffer,
  NAND2, NOR2, AOI21, OAI21, AO22 and a plain flop) with a tie cell, 24
  groups in each bank on a 15 um grid and 59 at the top on a 23 um grid,
  216 and 531 cells or about 1% of each level (run record spare_01). The
  flops have no scan and stay off the chains. The hand-off carries a map of
  every spare, and `make check-spares` holds each to its cell and place.
* An edge keep-out at both levels: routing blockages of 36 nm on M2 and M3
  and 72 nm on M4 to M7 along every edge, with gaps at the pins. The
  nearest signal metal now stands 67 nm from an edge, where release 1.0 had
  wires 17 to 64 nm inside the top's edges (run record edge_01).
  `make check-edge-metal` measures it.
* Each scan chain ends on a flop chosen at the stitch and kept by the
  reorder after the clock tree. The chain that crosses from `clk` to
  `apb_pclk` ends on `u_apb.timeout_value[0]`, which its crossing entry
  names again, and `make check-chain-ends` checks every end (run record
  edge_01).
* The line buffer's register files hang on 0.216 um M5 straps with the
  bank's 24 nm via plates, and the store bus may take M4 and M5 at global
  routing to reach the banks' pins (run records top_ir_01 and top_grt_02).
  The top's IR drop fell from 1.52% (VDD) and 1.62% (VSS) to 1.11% and
  1.05%.
* New cases in the barrier run catch one survivor of the default mutant
  draw and three of a second draw. The survivors that no port can show are
  listed below with their reasons (run record mutants_01).
* The 635 markers of OpenROAD's rule check on the final top DEF of release
  1.0 are explained: none stands when the checker's grid moves, and the
  router's own check finds none on the same DEF (run record
  drc_markers_01). On the layout of release 1.1 the same check lists 585,
  and none of them stands either (signoff_02). The top's cell growth and
  the bus wire by layer are measured (cell_growth_01, ring_layers_01).

## Open items

The following items are open or weak. None of them is a failing check, and
the project's pending list is empty.

* The lock's pending list still holds the row
  `checks:floorplan:ring_input_wire`. The rule passes on this layout, and the
  project's own list does not carry the row.
* Hold slack is tighter than in release 1.2: +3.4 ps at the top (+11.9 in
  1.2, +8.3 in 1.3), +10.3 ps in the bank and +3.8 ps flat (signoff_06),
  since the ECO stages repair hold on extracted wires with margins of -1 ps
  (top) and 5 ps (bank) instead of padding on estimates.
* The top's cell area is 16 um2 under its goal of 6,720 um2 (signoff_06).
  With the ring bound, the repair during global routing added 0.1% of area
  where release 1.4's had taken 0.1% off, and only the ECO's second power
  recovery brought the top under its goal (route_15_01). A small change to
  the top's layout can move its area by more than that margin.
* The flow's own slack reads below sign-off's at the top (+35.1 ps after
  the ECO stage against sign-off's +39.8 ps in release 1.5, route_15_01 and
  signoff_06; +40.7 against +55.1 ps in release 1.3), so the power
  recovery's margin leaves that much unspent.
* The pins of the north and south edges other than `clk` and the scan pins
  are placed by the pin placer at each layout, so their places differ
  between releases (`tap_tck` stands 22 um further west in release 1.5
  than in 1.3, Integration Notes section 5), and a chip must take them from
  each release's views.
* The clock tree of the top took between 727 and 1,301 cells in trials
  with nearly the same placement (top_route_13_01); the cause was not
  found.
* The store bus nets are held before routing and freed for slew repair
  after it, so their slew is met on extracted wires only: the top's ECO
  stage repairs their slew on its estimate and again on its own routed
  wires (route_14_01).
* The flow times `apb_presetn` against its APB input budget and leaves its
  path into `clk` free, while sign-off's modes take the pin as asynchronous
  with a 1 ns bound from it (`constraints/stq_top/crossings.tcl`). Every
  path from the pin meets either form with room, but the two differ.
* An error event in the first three `clk` cycles after `apb_presetn` rises
  is lost, like one during the APB reset (Interface, section 10.2).
* The release bound of 8 cycles holds without contention. A store to the
  younger line that merges into its entry as the release closes it puts the
  request in cycle 8 or 9 (Interface, section 14).
* Hold buffers remain on paths short by design: the banks' input ports,
  scan links between neighbouring flops (382 in the bank, whose chains are
  not reordered by clock leaf) and the register files' inputs, which need
  50 ps of hold (bank_route_13_01). At the top the intake FIFO's clock-gated
  entries take hold buffers on their data inputs.
* Each spare group's one tie cell feeds about 15 pins, which the repair
  steps report and leave, since the tie nets are held. The channels between
  banks 0 and 1 and between banks 2 and 3 hold no rows and no spares. The
  5 um limit of `make check-spares` on a spare's move is the project's own.
* The bank's chain ends are chosen at the stitch from placement, and the
  chain-end check finds an end moved after the stitch, not a poor choice.
* The register files' vias draw V4.M5.AUX.2 markers of the kit's deck, a
  rule that sign-off counts among those that stock blocks break and does
  not judge (28,843 in the top's windows of signoff_02).
* The register files have typical timing views only, so paths through
  them, the timing views, power and IR drop are estimates.
* A later metal-only change should rewire only the branches it changes, as
  the spare map's summary says: release 1.2 changed M2 to M6 and V1 to V5
  where its own nets could have kept M5, M6, V4 and V5.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks on
the bank, and its lock, design, bench, coverage and mutant checks on the
top; then the bank's flow through global placement with its constraint,
macro and supply checks, the equivalence proof of that netlist, the early
sign-off of both levels and the floorplan check.

| Command | What it does |
|---|---|
| `make LEVEL=stq_bank gds` | synthesis, floorplan, placement, scan, clock tree, routing and GDS of a level (`stq_top` likewise, after its bank) |
| `make handoff` | the hand-off views of the bank and the top (GDS, netlists, constraints by mode, LEF, Liberty per corner, SPEF, scan chain order, the spare cell map) in `build/handoff/`, then the pin check of the views |
| `make -j2 signoff` | both levels from a clean checkout to GDS, a whole sign-off run of the bank (beside the top's layout) and then of the top, then the own checks; it fails when any of them fails, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the own checks: SLVT share, hold buffers, four-state reset, TAP-to-BIST and scan shift simulations on the final netlists, flat timing in every mode, the floorplan and scan targets, the spare cells, signal metal against the edge keep-out and each scan chain's named end |
| `make check-handoff`, `make check-handoff-bad` | the pin check of the hand-off views, and the same check on the top's LEF with one pin renamed, where it must fail |
| `make checks-bad` | each own check on a faulty input, where it must fail, and the spare check with a list of used spares (`--used`, for a later metal-only change) on faulty copies of the top's final DEF and once on a good one, where it must pass |
| `make figures` | OpenROAD's rule check of the top's final DEF with its marker classes, the cell growth by kind and the bus wire by layer (`FIGURES_BUILD` names another build) |
| `scripts/flat_timing.sh` | flat setup, hold and skew across the hierarchy in every mode |
| `make model` | the two Murphi models of the ordering rules (outside CI) |

Builds go to `build/`. The project needs the machine's `signoff` command,
which is its sign-off, OpenROAD-flow-scripts with the ASAP7 platform, and the
team's synthesis, layout, simulation and equivalence tools, whose versions and
roles are listed in `tools/README.rst`. Open items of sign-off stand in
`signoff/pending` with their figures.

## Documents

- Niccolite-STQ Specification: the design, clocks, modes, ordering rules,
  floorplan, power, test and budgets.
- Niccolite-STQ Interface: every port and register, the protocols and the
  outcome where requests meet.
- Niccolite-STQ Integration Notes.
- Niccolite-STQ Design Review: the review cases and what covers each.
- Bank Scan Chain Map and the top's chains.
- Run records, under `runs/`.

## RTL freeze

The RTL was frozen at commit 560b74c. Release 1.2 changed `QUEUE_EMPTY`
(folded into `rtl/` at commit 4ce6675), and release 1.4 changes the bank's
dispatch eligibility, the APB crossings and the BIST fail bits and adds the
APB reset's synchronizer into `clk` (commits 295107c to 7d4a221), each for a
fault that a bench case shows. The bench files were open for that change and
hold new cases, none removed. Release 1.5 changes no RTL and no bench file.
Coverage stands at 100% of the top's lines and branches and 99.3% and 97.8%
of the bank's (signoff_06). A later RTL change needs a reason from a report, a review or a failing test.

## Surviving mutants

The mutant check of signoff_01 left four survivors in the bank and five in
the top. One of the bank's, an inverted term of its in-flight register, is
now caught by the barrier run, and so are three of the bank's survivors in a
second draw (`--seed 2`), as run record mutants_01 describes. signoff_02,
on the bench of release 1.1, caught 27 of 30 at both levels in the default
draw, and signoff_03 caught 27 of 30 (18 of 20 in control logic) on the
changed top with the bench of release 1.2, leaving the same top rows as
signoff_02 (eco_bench_01 gives a second draw, 29 of 30). signoff_04, on
the respun layouts of release 1.3 with the locked bench, caught 27 of 30
and 20 of 20 in the bank and 27 of 30 and 18 of 20 at the top, with the
same survivors: bank rows 3, 8 and 22, top rows 4, 7 and 17, and top
control rows 99 and 105 (row 91 proved equivalent). signoff_05, on the
respun layouts and bench of release 1.4, caught 27 of 30 and 20 of 20 in the
bank and 27 of 30 and 18 of 20 at the top, with the same survivors (the
top's control row 105 now draws as row 104, and the bank's dispatch row at
line 215). signoff_06, on the same RTL and bench with the top laid out
again for release 1.5, left the same survivors at both levels. The other
survivors of both draws change nothing at the top's ports
with fault-free register file models, a zero-delay simulation and resets of
the specified length. They are listed below by their draw and their row in
`mutants/mutants.csv`, with the reason read from their cone.

| Level | Draw | Row | Change | Why no port shows it |
|---|---|---|---|---|
| bank | default | 3 | `stq_march.sv:62`, bit 0 of the down-order March address stuck at 1 | The down elements visit the odd rows twice and the even rows never. Every read still returns its expected value from a fault-free register file, done comes in the same cycle, and every row holds 0 at the end either way. |
| bank | default | 8 | `stq_clock_gate.sv:13`, clock inverted at the field gate of entry 15 | The fields load on the falling edge before the rising edge that would load them, with the same values, because all their inputs come from rising-edge flops. The gate opens only while entry 15 is free, and in those cycles every use of the fields is masked by `entry_valid[15]`. |
| bank | default | 22 | `stq_bank_dispatch.sv:211`, `beat_load` stuck at 1 | `dsp_beat_valid` stays 1 and the beat register loads every cycle. The top never reads `dsp_beat_valid` and takes `dsp_beat_data` only in the four cycles after `BEAT_LATENCY`, in which the register holds the same beat either way. Only a bench at the bank's own ports would see it. |
| bank | seed 2 | 14 | `stq_march.sv:80`, bit 1 of a constant of the March state logic inverted | The constant feeds a branch of the state multiplexer that is selected under one condition only, and under that same condition the next multiplexer passes its other input, so the constant never reaches the state register. |
| bank | seed 2 | 17 | `stq_march.sv:160`, `run` stuck at 1 where `done` clears | The engine's done stays set after `bist_run` falls, until `rst_n`. A new run waits for the line buffer's engine, which tests twice the rows and finishes later, so the top's done comes in the same cycle. |
| bank | seed 2 | 31 | `stq_march.sv:56`, the element 4 term of the down order inverted | Every element but element 4 runs downward, and element 4 upward. March still reads each row one step after it wrote it and never reads and writes one row in a cycle, so fault-free register files return every expected value in this order too. |
| bank | seed 2 | 90, 93 | `stq_bank_dispatch.sv:211` and `212`, `beat_load` stuck at 1, and its reset value stuck at 1 | As bank row 22 of the default draw. The second one only loads the beat register and raises `dsp_beat_valid` during reset. |
| top | default | 4 | `stq_fabric_data.sv:237`, lost reset of the acknowledgment input register (`ack_valid`) | The register can be 1 only in the cycle after the first reset edge, when every machine's sent bit is already clear, so no machine is freed, and the error event that it raises is still held in reset at the next edge. Only a one-cycle `rst_n` pulse sets `BAD_ACK_TAG`, and `rst_n` must stay low for at least 8 cycles. |
| top | default | 7 | `stq_march.sv:62`, line buffer March address bit 5 inverted | Every March access goes to the row with bit 5 inverted, a fixed relabelling of the rows, so each read finds the value that March wrote there. |
| top | default | 17 | `stq_sram_64x64.sv:17`, clock inverted at the write clock of bank 2's lane 0 register file | Each write lands half a cycle early with the same inputs. A read would differ only if it sampled the row written at the same edge, and neither a bank (first read at least two cycles after the last write) nor March reads and writes one row in one cycle. |
| top | default | 99 | `stq_march.sv:140`, line buffer March compare enable stuck at 0 | The compare never runs, which shows only on a read that mismatches, and a fault-free register file never gives one. |
| top | default | 105 | `stq_fabric_data.sv:398`, `issue` set to 1 where `read_position[3]` is set | `read_position` stays within three beats of the head line's expected beat, so it never exceeds 6 and the branch is never taken. The same reason excludes the branch from coverage. |
| top | seed 2 | 10 | `stq_march.sv:82`, `element == 3'd5` stuck at 1 in bank 2's March engine | Bank 2's engine ends after its first element, which only writes. It makes no read that could fail, and it finishes before the line buffer's engine, whose done sets the top's done, so the result and its cycle are unchanged. |
| top | seed 2 | 93 | `stq_bank_sram.sv:47`, the March read enable inverted at bank 1's lane 1 register file | The register file reads where March does not and holds its output through March's reads. The value that it holds through each element's reads is a row that the element before wrote with the value this element expects, so with fault-free contents every compare passes. |
