#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Workload power of one level by kind of cell
# ============================================================================

"""Usage: power_breakdown.py BUILD LEVEL

Splits the per-instance power table of the sign-off power check
(BUILD/signoff/LEVEL/power/instances.tsv) by kind of cell, with the names of
BUILD/LEVEL/results/6_final.def, and prints it beside the figures of
BUILD/signoff/LEVEL/report.json. A hardened bank has no row in the table
(its power stands in the report's macro power), so the top's bank row is the
bank's own power_mw (BUILD/signoff/stq_bank/report.json) for each bank, and
what remains of the macro power is the fixed figure per register file.
"""

import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_growth import NAMED_KINDS, netlist_instances, ring_link_repeaters
from def_reader import LayoutError, lef_paths, read_def, read_layout_env, read_lef_macros

HEADER    = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER  = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL  = re.compile(r"^(FILLER|DECAP|TAPCELL)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
BANK_CELL = "stq_bank"

KINDS = ("clock tree", "registers", "ring link", "register files", "register files, fixed figure",
         "banks", "hold buffers", "setup repair", "slew, load and length", "port buffers",
         "spare cells", "other logic", "physical cells")


def pattern_of(kind):
    return dict(NAMED_KINDS)[kind]


def read_power_table(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: missing")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise LayoutError(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise LayoutError(f"{path}:{number}: unparsed line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise LayoutError(f"{path}:{number}: unparsed line")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise LayoutError(f"{path}: no instance")
    return rows


def read_figures(path, names):
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: missing")
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError):
        raise LayoutError(f"{path}: no figures")
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            raise LayoutError(f"{path}: no figure {name}")
    return figures


def ring_port_buffers(design):
    buffers = set()
    for net in design.nets.values():
        if any(instance == "PIN" and pin.startswith("ring_") for instance, pin in net.pins):
            buffers.update(instance for instance, _ in net.pins
                           if re.search(pattern_of("port buffers"), instance))
    return buffers


def kind_of(name, cell, ring_cells):
    if cell.startswith("fakeregfile"):
        return "register files"
    if cell == BANK_CELL:
        return "banks"
    if PHYSICAL.match(cell):
        return "physical cells"
    if name.startswith("spare_"):
        return "spare cells"
    if re.search(pattern_of("clock tree"), name) or CLOCK_GATE.match(cell):
        return "clock tree"
    if name in ring_cells or name.startswith("u_ring"):
        return "ring link"
    if REGISTER.match(cell):
        return "registers"
    for kind in ("hold buffers", "setup repair", "slew, load and length", "port buffers"):
        if re.search(pattern_of(kind), name):
            return kind
    return "other logic"


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    build, level = sys.argv[1:]
    level_dir = os.path.join(build, level)
    signoff_dir = os.path.join(build, "signoff", level)
    try:
        table = read_power_table(os.path.join(signoff_dir, "power", "instances.tsv"))
        figures = read_figures(os.path.join(signoff_dir, "report.json"),
                               ("power_mw", "macro_power_mw", "internal_power_mw",
                                "switching_power_mw", "leakage_power_mw"))
        settings = read_layout_env(level_dir)
        macros = read_lef_macros(lef_paths(settings))
        def_path = os.path.join(level_dir, "results", "6_final.def")
        design = read_def(def_path, want=("components", "nets", "end"))
        design_name = next((line.split()[1] for line in open(def_path) if line.startswith("DESIGN ")), level)
        synthesized = netlist_instances(os.path.join(level_dir, "synth", f"{design_name}.v"))

        # the table must hold every placed instance and nothing else
        missing = [name for name in design.components if name not in table]
        unknown = [name for name in table if name not in design.components]
        if missing:
            raise LayoutError(f"power table lacks {len(missing):,} instances of the DEF (first {missing[0]}), file cut short")
        if unknown:
            raise LayoutError(f"power table holds {len(unknown):,} instances that the DEF has not (first {unknown[0]})")
        for name, (cell, *_) in design.components.items():
            if table[name][0] != cell:
                raise LayoutError(f"{name}: cell {table[name][0]} in the power table, {cell} in the DEF")

        banks = [name for name, (cell, *_) in design.components.items() if cell == BANK_CELL]
        bank_mw = 0.0
        if banks:
            bank_figures = read_figures(os.path.join(build, "signoff", BANK_CELL, "report.json"), ("power_mw",))
            bank_mw = bank_figures["power_mw"]
    except (LayoutError, OSError) as error:
        print(f"FAIL power_breakdown: {error}")
        return 1

    ring_cells = set()
    if any(name.startswith("u_ring") for name in design.components):
        ring_cells = ring_link_repeaters(design, synthesized) | ring_port_buffers(design)

    cells = defaultdict(int)
    power = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_threshold = defaultdict(float)
    ring_parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in table.items():
        kind = kind_of(name, cell, ring_cells)
        cells[kind] += 1
        for index, value in enumerate(values):
            power[kind][index] += 1e3 * value
        threshold = THRESHOLD.search(cell)
        if threshold:
            by_threshold[kind, threshold.group(1)] += 1e3 * values[3]
        if kind == "ring link":
            part = "flops" if name.startswith("u_ring") else \
                   "port buffers" if re.search(pattern_of("port buffers"), name) else "repeaters"
            ring_parts[part][0] += 1
            ring_parts[part][1] += 1e3 * values[0]
            ring_parts[part][2] += 1e3 * values[1]
            ring_parts[part][3] += 1e3 * values[3]

    # bank and register file figures that the report adds to the macro power
    table_macro_mw = power["register files"][3] + power["banks"][3]
    power["banks"][3] = len(banks) * bank_mw
    cells["register files, fixed figure"] = cells["register files"]
    fixed_mw = figures["macro_power_mw"] - table_macro_mw - power["banks"][3]
    power["register files, fixed figure"][3] = fixed_mw

    # A bank report newer or older than the top's run shows as a negative rest.
    if fixed_mw < -1e-3:
        print(f"FAIL power_breakdown: macro_power_mw {figures['macro_power_mw']:.3f} is below the table's "
              f"macros and {len(banks)} banks at {bank_mw:.3f} mW, so the bank report is not the one "
              f"that the top's run used")
        return 1

    total = sum(power[kind][3] for kind in KINDS)
    print(f"{level}: workload power by kind, from {signoff_dir}/power/instances.tsv "
          f"({len(table):,} instances)")
    print(f"{'Kind':<30} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>8} "
          f"{'Total mW':>9} {'Share':>7}")
    for kind in KINDS:
        if not cells[kind]:
            continue
        internal, switching, leakage, kind_total = power[kind]
        if kind in ("banks", "register files, fixed figure"):
            split = f"{'':>9} {'':>9} {'':>8}"
        else:
            split = f"{internal:>9.3f} {switching:>9.3f} {leakage:>8.3f}"
        print(f"{kind:<30} {cells[kind]:>7,} {split} {kind_total:>9.3f} {100 * kind_total / total:>6.1f}%")
    table_sum = [sum(power[kind][index] for kind in KINDS if kind not in ("banks", "register files, fixed figure"))
                 for index in range(3)]
    print(f"{'sum':<30} {len(table):>7,} {table_sum[0]:>9.3f} {table_sum[1]:>9.3f} {table_sum[2]:>8.3f} "
          f"{total:>9.3f} {100.0:>6.1f}%")
    print(f"{'sign-off report':<30} {'':>7} {figures['internal_power_mw']:>9.3f} "
          f"{figures['switching_power_mw']:>9.3f} {figures['leakage_power_mw']:>8.3f} "
          f"{figures['power_mw']:>9.3f}   (macro_power_mw {figures['macro_power_mw']:.3f})")
    for part, (number, internal, switching, part_total) in sorted(ring_parts.items()):
        print(f"ring link, {part:<19} {number:>7,} {internal:>9.3f} {switching:>9.3f} {'':>8} {part_total:>9.3f}")

    # standard cell power by threshold voltage (cell name ends _SL, _L, _R)
    print(f"{'Kind, total mW by threshold':<30} {'SLVT':>9} {'LVT':>9} {'RVT':>9}")
    for kind in KINDS:
        if any(by_threshold[kind, flavour] for flavour in ("SL", "L", "R")):
            print(f"{kind:<30} " + " ".join(f"{by_threshold[kind, flavour]:>9.3f}" for flavour in ("SL", "L", "R")))
    if banks:
        print(f"banks: {len(banks)} times stq_bank power_mw {bank_mw:.3f}; "
              f"fixed figure of {cells['register files']} register files {fixed_mw:.3f} mW")
    else:
        print(f"fixed figure of {cells['register files']} register files {fixed_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
