#!/usr/bin/env python3
# ============================================================================
# cell_growth.py
# Cells of the top added after synthesis, by kind
# ============================================================================

"""Usage: cell_growth.py BUILD [LEVEL]

Sorts the cells of BUILD/LEVEL/results/6_final.def (LEVEL stq_top unless
given) into those of the synthesized netlist and those that the layout flow
added, by the names that each step gives its cells and by cell type. The
stage that added a cell comes from the stage netlists place.v and cts.v.
Areas are LEF sizes. Physical cells (fill, decap, tap) are listed apart.
"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import LayoutError, lef_paths, read_def, read_layout_env, read_lef_macros

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE      = re.compile(r"^TIE(HI|LO)")
REPEATER = re.compile(r"^(BUF|HB\d|INV)")

# kind, instance name pattern; the first that matches names the kind
NAMED_KINDS = (
    ("spare cells",             r"^spare_"),
    ("port buffers",            r"^(input|output)\d+$"),
    ("hold buffers",            r"^hold\d+$"),
    ("clock tree",              r"^(clkbuf_|clkinv_|sram_clock_buffer_|regfile_clkbuf_)|_clock_delay\d*$"),
    ("scan buffers and latches", r"^scan_(in_buffer|out_buffer|lockup)_"),
    ("setup repair",            r"^(rebuffer|remap|split|clone|gate_clone)\d+"),
    ("slew, load and length",   r"^(max_length|load_slew|max_cap|fanout|wire)\d+"),
)

KINDS = ("synthesized, kept", "spare cells", "ties", "port buffers", "hold buffers", "clock tree",
         "scan buffers and latches", "ring link repeaters", "setup repair",
         "slew, load and length", "other")
STAGES = ("placement", "clock tree", "after the clock tree")


def netlist_instances(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: missing")
    names = {}
    last = ""
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            names[match.group(2).lstrip("\\")] = match.group(1)
        if line.strip():
            last = line.strip()
    if not names:
        raise LayoutError(f"{path}: no cell instance found")
    if last != "endmodule":
        raise LayoutError(f"{path}: does not end with endmodule, file cut short")
    return names


def ring_link_nets(design):
    """Ring port nets and ring flop nets, extended through added repeaters."""
    nets = set()
    for net in design.nets.values():
        for instance, pin in net.pins:
            if instance == "PIN" and pin.startswith("ring_"):
                nets.add(net.name)
            elif instance.startswith("u_ring") and pin in ("D", "QN"):
                nets.add(net.name)
    return nets


def ring_link_repeaters(design, synthesized):
    """Repeaters added on the ring link, followed from its ports and flops."""
    added = {name for name, (cell, *_) in design.components.items()
             if name not in synthesized and REPEATER.match(cell)
             and not any(re.search(pattern, name) for _, pattern in NAMED_KINDS[:5])}
    pins_of = defaultdict(list)
    for net in design.nets.values():
        for instance, pin in net.pins:
            if instance in added:
                pins_of[instance].append(net.name)
    ring_nets = ring_link_nets(design)
    repeaters_on_ring = set()
    grown = True
    while grown:
        grown = False
        for instance, nets in pins_of.items():
            if instance not in repeaters_on_ring and ring_nets & set(nets):
                repeaters_on_ring.add(instance)
                ring_nets.update(nets)
                grown = True
    return repeaters_on_ring


def classify(name, cell, synthesized, repeaters_on_ring):
    if name in synthesized:
        return "synthesized, kept"
    if name.startswith("spare_"):
        return "spare cells"
    if TIE.match(cell):
        return "ties"
    for kind, pattern in NAMED_KINDS[1:5]:
        if re.search(pattern, name):
            return kind
    if name in repeaters_on_ring:
        return "ring link repeaters"
    for kind, pattern in NAMED_KINDS[5:]:
        if re.search(pattern, name):
            return kind
    return "other"


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    level = sys.argv[2] if len(sys.argv) == 3 else "stq_top"
    level_dir = os.path.join(sys.argv[1], level)
    try:
        settings = read_layout_env(level_dir)
        macros = read_lef_macros(lef_paths(settings))
        synthesized = netlist_instances(os.path.join(level_dir, "synth", f"{level}.v"))
        placed = netlist_instances(os.path.join(level_dir, "place.v"))
        clocked = netlist_instances(os.path.join(level_dir, "cts.v"))
        design = read_def(os.path.join(level_dir, "results", "6_final.def"),
                          want=("components", "nets", "end"))
        for name, (cell, *_) in design.components.items():
            if cell not in macros:
                raise LayoutError(f"cell {cell} of {name} is in no LEF")
        synthesized_cells = 0
        synthesized_area = 0.0
        for name, cell in synthesized.items():
            if cell not in macros:
                raise LayoutError(f"cell {cell} of {name} in the synthesized netlist is in no LEF")
            if not macros[cell].kind.startswith("BLOCK"):
                synthesized_cells += 1
                synthesized_area += macros[cell].width * macros[cell].height
    except LayoutError as error:
        print(f"FAIL cell_growth: {error}")
        return 1

    repeaters_on_ring = ring_link_repeaters(design, synthesized)

    count = defaultdict(int)
    area = defaultdict(float)
    by_stage = defaultdict(int)
    physical = defaultdict(lambda: [0, 0.0])
    others = defaultdict(int)
    blocks = 0
    for name, (cell, *_) in design.components.items():
        macro = macros[cell]
        cell_area = macro.width * macro.height
        if macro.kind.startswith("BLOCK"):
            blocks += 1
            continue
        if PHYSICAL.match(cell):
            group = "tap" if cell.startswith("TAPCELL") else "fill and decap"
            physical[group][0] += 1
            physical[group][1] += cell_area
            continue
        kind = classify(name, cell, synthesized, repeaters_on_ring)
        count[kind] += 1
        area[kind] += cell_area
        if kind == "other":
            others[re.sub(r"\d+", "N", name)[:40]] += 1
        if kind != "synthesized, kept":
            stage = "placement" if name in placed else "clock tree" if name in clocked else "after the clock tree"
            by_stage[kind, stage] += 1

    final_cells = sum(count.values())
    print(f"{level}: {synthesized_cells:,} cells synthesized ({synthesized_area:,.1f} um2), {final_cells:,} final, "
          f"{synthesized_cells - count['synthesized, kept']:,} synthesized cells removed, "
          f"{blocks} macros not counted")
    print(f"{'Kind':<26} {'Cells':>7} {'Area (um2)':>11} {'Share':>7} "
          + " ".join(f"{stage:>20}" for stage in STAGES))
    total_area = sum(area.values())
    for kind in KINDS:
        if not count[kind] and kind != "other":
            continue
        stages = " ".join(f"{by_stage[kind, stage]:>20,}" if kind != "synthesized, kept" else f"{'':>20}"
                          for stage in STAGES)
        print(f"{kind:<26} {count[kind]:>7,} {area[kind]:>11,.1f} "
              f"{100 * area[kind] / total_area:>6.1f}% {stages}")
    print(f"{'all standard cells':<26} {final_cells:>7,} {total_area:>11,.1f} {100.0:>6.1f}%")
    for group, (number, group_area) in sorted(physical.items()):
        print(f"{group + ' (physical)':<26} {number:>7,} {group_area:>11,.1f}")
    for pattern, number in sorted(others.items(), key=lambda item: -item[1])[:10]:
        print(f"other: {pattern} {number}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
