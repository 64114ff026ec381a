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

The floorplan of the routed top (top_route_03, with the register files of
bank_route_03), drawn without wires and supply straps by
`make runs/stq_top_floorplan.png`.

**Not signed off.** Both levels are routed to GDS at 900 MHz with setup and
hold met at both corners, flat and at each level. The bank is signed off: its
whole sign-off run on a clean rebuild ends in SIGNOFF PASS (bank_route_03).
The top's whole run ends in SIGNOFF OPEN (top_route_03): 28 checks pass, drc,
lvs, timing and the bank's level among them, and the static IR drop stands
open at 3.28% (VDD) and 3.45% (VSS) against the top's 1.8%. Every open item
stands in `signoff/pending` with its figure and cause.

## Targets and results

Each result names the run record (under `runs/`) that measured it. Timing is
at the slow corner for setup and the fast corner for hold.

| Target | Specification | Result | Run |
|---|---|---|---|
| fabric clock | 1.111 ns (900 MHz) | bank setup +79.8 ps, hold +8.9 ps (sign-off) | bank_route_03 |
| | | top setup +39.5 ps, hold +7.0 ps (sign-off); slack met in all 96 mode and corner items | top_route_03 |
| | | flat: setup +51.6 ps, hold +2.7 ps, every mode | top_route_03 |
| clock skew in the fabric domain | 100 ps through the hierarchy | 57.4 ps flat | top_route_03 |
| stores accepted | at least 0.995 a cycle | 1.000 | bench_01 |
| lines sent | at least 0.2488 a cycle | 0.250 | bench_01 |
| release to younger request | at most 8 cycles | 7 | bench_01 |
| TAP reset to BIST pass | at most 20,000 cycles | 2,909 (RTL), 2,862 (final netlists) | bench_01, top_route_03 |
| hold buffers | under 10% of cell area | bank 7.4%, top 5.2% | top_route_03 |
| SLVT cells | at most 35% | bank 0.7%, top 0.0% | top_route_03 |
| outline | 1.5 times as wide as tall | 289.98 x 193.32 um, 1.50 | top_route_03 |
| bank die area | at most 7,450 um2 (57.456 x 129.6 um, frozen) | 57.456 x 129.6 um, 7,446.3 um2 | bank_route_03 |
| top die area | at most 56,100 um2 (289.98 x 193.32 um, frozen) | 289.98 x 193.32 um, 56,058.9 um2 | top_route_03 |
| start utilization | 54% | bank 55.0% | bank_place_01 |
| channels | at most 12 um | 2.16, 11.66, 2.16 um | top_route_03 |
| scan chains | at most 600 flops, within 2% | bank 599 to 600 (0.17%), top 567 to 568 (0.18%) | top_route_03 |
| static IR drop | 3% at 1.25 times the workload, shared as 0.6% (bank) and 1.8% (top) at the workload | bank 0.34% against 0.6% | bank_route_03 |
| | | top VDD 3.28%, VSS 3.45% against 1.8% (open) | top_route_03 |
| cells | about 108,000 in all: 23,000 a bank, 16,000 of the top's own | 89,749 synthesized, 129,531 final (sizes below) | bank_route_03, top_route_03 |

The sizes below are read from the synthesis cell report and the final cell
type report of each level (`build/LEVEL/synth/cells.txt` and
`build/LEVEL/final.cells.txt`). Cells are standard cells, and the 20 register
files are not counted. The final count holds the timing repair, clock tree
and hold buffers. Fill, decap and tap cells are in the final DEF but not in
the netlists, and are counted in the last column alone.

| Level | Planned | Synthesized | Final | Final with fill, decap and tap | Run |
|---|---|---|---|---|---|
| bank, each | about 23,000 | 16,482 | 21,541 | 45,315 | bank_route_03 |
| top's own cells | 16,000 | 23,821 | 43,367 | 130,602 | top_route_03 |
| whole block, top's own and 4 banks | about 108,000 | 89,749 | 129,531 | 311,862 | bank_route_03, top_route_03 |

The whole block came out of synthesis at 83% of the planned size and ends at
120% of it after layout. The physical-only cells are 23,774 in each bank
(12,376 decap, 10,202 fill, 1,196 tap) and 87,235 at the top (56,320 decap,
25,580 fill, 5,335 tap).

The register files have typical timing views only, so every figure that rests
on them is an estimate with a 10% derate.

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
