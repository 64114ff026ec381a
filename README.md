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

The floorplan of the routed top (top_route_06, with the register files of
bank_route_04), drawn without wires and supply straps by
`make runs/stq_top_floorplan.png`.

**Not signed off.** The bank ends in SIGNOFF PASS, and the top in SIGNOFF
FAIL on one check, drc. One `make -j2 signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 56f3e50 built both levels and ran the bank's whole
sign-off run, which passed 27 checks (bank_route_04). The top's whole run in
that command reported crossings failing, since the scan chains are ordered by
placement and the configuration named the previous last flop of chain 38.
That run was stopped, the entry was corrected (commit cc54c63, the
configuration only), and the top's whole run was repeated on the same build
(top_route_06). It passes 27 checks, timing, IR drop, lvs, crossings and the
bank's level among them, and fails drc on rule M4.W.3 with 310 markers, all
in the banks' register file columns. The bank's wider M5 straps of this
layout made the grid join the register files' M4 rails with a two-row via
whose M4 plate is 96 nm tall, which the rule bars. The bank's own run, which
reads a sample of its windows, found none. The item stands in `signoff/pending` with its fix,
which needs both levels built and signed off again. The project's own checks
pass on the final netlists.

## Targets and results

Each result names the run record (under `runs/`) that measured it. The
layout figures come from one `make -j2 signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 56f3e50 (bank_route_04 and top_route_06), with the
top's sign-off run repeated at commit cc54c63, which changes one entry of the
top's sign-off configuration. Timing is at the slow corner for setup and the
fast corner for hold.

| Target | Specification | Result | Run |
|---|---|---|---|
| fabric clock | 1.111 ns (900 MHz) | bank setup +67.4 ps, hold +11.4 ps (sign-off) | bank_route_04 |
| | | top setup +71.8 ps, hold +7.9 ps (sign-off); slack met in all 96 mode and corner items | top_route_06 |
| | | flat: setup +53.2 ps, hold +2.6 ps, every mode | top_route_06 |
| clock skew in the fabric domain | 100 ps through the hierarchy | 44.1 ps flat (slow), 29.6 ps (fast) | top_route_06 |
| stores accepted | at least 0.995 a cycle | 1.000 | bench_01, top_route_06 |
| lines sent | at least 0.2488 a cycle | 0.250 | bench_01, top_route_06 |
| release to younger request | at most 8 cycles | 7 | bench_01, top_route_06 |
| TAP reset to BIST pass | at most 20,000 cycles | 2,909 (RTL), 2,862 (final netlists) | bench_01, top_route_06 |
| hold buffers | under 10% of cell area | bank 6.5%, top 4.9% | top_route_06 |
| SLVT cells | at most 35% | bank 0.6%, top 0.0% | top_route_06 |
| outline | 1.5 times as wide as tall | 289.98 x 193.32 um, 1.50 | top_route_06 |
| bank die area | at most 7,450 um2 (57.456 x 129.6 um, frozen) | 57.456 x 129.6 um, 7,446.3 um2 | bank_route_04 |
| top die area | at most 56,100 um2 (289.98 x 193.32 um, frozen) | 289.98 x 193.32 um, 56,058.9 um2 | top_route_06 |
| start utilization | 54% | bank 55.0% | bank_route_04 |
| channels | at most 12 um | 2.16, 11.66, 2.16 um | top_route_06 |
| scan chains | at most 600 flops, within 2% | bank 599 to 600 (0.17%), top 567 to 568 (0.18%) | top_route_06 |
| static IR drop | 3% at 1.25 times the workload, shared as 0.6% (bank) and 1.8% (top) at the workload | bank 0.21% against 0.6% | bank_route_04 |
| | | top VDD 1.51%, VSS 1.62% against 1.8% | top_route_06 |
| cells | about 108,000 in all: 23,000 a bank, 16,000 of the top's own | 89,747 synthesized, 126,813 final (sizes below) | bank_route_04, top_route_06 |

The sizes below are read from the synthesis cell report and the final cell
type report of each level (`build/LEVEL/synth/cells.txt` and
`build/LEVEL/final.cells.txt`). Cells are standard cells, and the 20 register
files are not counted. The final count holds the timing repair, clock tree,
hold buffers and the top's ECO. Fill, decap and tap cells are in the final
DEF but not in the netlists, and are counted in the last column alone.

| Level | Planned | Synthesized | Final | Final with fill, decap and tap | Run |
|---|---|---|---|---|---|
| bank, each | about 23,000 | 16,482 | 21,051 | 44,742 | bank_route_04 |
| top's own cells | 16,000 | 23,819 | 42,609 | 129,745 | top_route_06 |
| whole block, top's own and 4 banks | about 108,000 | 89,747 | 126,813 | 308,713 | bank_route_04, top_route_06 |

The whole block came out of synthesis at 83% of the planned size and ends at
117% of it after layout. The physical-only cells are 23,691 in each bank
(22,495 fill and decap, 1,196 tap) and 87,136 at the top (81,801 fill and
decap, 5,335 tap).

Global routing of the top ends with 142 tracks of overflow (top_route_06),
all of it at the third line buffer register file, whose lane logic stands on
both sides of it, and at the banks' north and south pin rows. Detailed
routing clears it with 0 violations. Run record top_grt_01 gives the cause
and runs/top_congestion_final.png the map.

The register files have typical timing views only, so every figure that rests
on them is an estimate with a 10% derate.

## Release 1.0

Release 1.0 is to hold both levels at their final layouts, their hand-off
views and the documents listed below. It is not released: the top fails drc
(see above), and the release runs (`signoff run signoff/NAME.toml
--release`) of both levels have not been made. The hand-off of the layouts
of bank_route_04 and top_route_06 is built and checked. `make handoff`
writes, for each level, the merged GDS, the final netlist with and without
the physical-only cells, the constraints of each mode in flat form, the LEF,
the Liberty views at the slow, typical and fast corners, the SPEF and the
timing reports of the hand-off, and then checks the views' pins against the
RTL and the layout (run record handoff_02). The Integration Notes list every
file.

To rebuild it, clone the repository, make `build/` a link to an empty
folder, and run `make -j2 signoff SIGNOFF_FLAGS=--record THREADS=4` and then
`make handoff`. On this machine the layouts took about 35 minutes, the bank's
sign-off run 36 minutes beside them, and the top's 110 minutes.

The following items are open besides the drc item.

* The top's sign-off run of top_route_06 was repeated outside the `make
  signoff` command, after a configuration entry was corrected (see above).
* 38 ring link pins on each edge stand in the band of the supply stacks
  beside the banks' centre line. The pin script looks for M6 stack shapes ten
  times taller than wide, and the stacks of the final grid (0.21 x 0.6 um on
  M6) are not, so it found no band. The pins routed with 0 violations. The
  script is to fail when it finds no band.
* Global routing of the top ends with 142 tracks of overflow at the third
  line buffer register file (top_grt_01), which detailed routing clears.
* Hold margin is thin at the intake's port inputs: +7.9 ps in the top's
  sign-off, +1.6 ps in the flow's final analysis and +2.6 ps flat.
* The top's IR drop leaves 0.18% of its 1.8% share, at the line buffer's
  register files, which are still fed through two-row stacks.

## Using the repository

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks on
both levels and the mutant check on the top, the bank's flow through global placement
with its constraint, macro and supply checks, the equivalence proof of that
netlist, the early sign-off of both levels and the floorplan check.

| Command | What it does |
|---|---|
| `make LEVEL=stq_bank gds` | synthesis, floorplan, placement, scan, clock tree, routing and GDS of a level (`stq_top` likewise, after its bank) |
| `make handoff` | the hand-off views of both levels (GDS, netlists, constraints by mode, LEF, Liberty per corner, SPEF and reports) in `build/handoff/`, then the pin check of the views |
| `make -j2 signoff` | both levels from a clean checkout to GDS, a whole sign-off run of each (the bank's beside the top's layout), then the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the own checks: SLVT share, hold buffers, four-state reset, TAP-to-BIST and scan shift simulations on the final netlists, flat timing in every mode and the floorplan and scan targets |
| `make check-handoff`, `make check-handoff-bad` | the pin check of the hand-off views, and the same check on a LEF with one pin renamed, where it must fail |
| `make checks-bad` | each own check on a faulty input, where it must fail |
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

The RTL is frozen at commit 560b74c, after the routed runs and the four-state
reset check called for its last change (`fab_dat_last` reset with
`fab_dat_valid`). Coverage stood at 100% of the top's lines and branches, with
three exclusions that `signoff/stq_top.toml` gives with their reasons, and at
99.3% of the bank's lines and 97.8% of its branches. A later RTL change needs
a reason from a report, a review or a failing test.
