#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cells of a final layout against their insertion
# ============================================================================

import argparse
import math
import re
import sys

MOVE_MAX_UM = 5.0
PLACE_TOLERANCE_UM = 0.0005
USED_HEADER = ["instance", "cell", "x_um", "y_um", "function"]

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                       re.S)
NET = re.compile(r"-\s+(\S+)(.*)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TIE_NET = re.compile(r"spare_g\d+_low$")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise ValueError(f"no {name} section")
    return text[text.index(";", start) + 1:end]


def read_def(path):
    """Cell, place and orientation of each spare, and the net on each spare pin."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE line")
    units = int(units.group(1))
    placed = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = COMPONENT.search(entry)
        if match and match.group(1).startswith("spare_"):
            placed[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                      int(match.group(4)) / units, match.group(5))
    pins_on = {}
    for entry in section(text, "NETS").split(";"):
        match = NET.search(entry)
        if not match:
            continue
        for instance, pin in CONNECTION.findall(match.group(2).split("+")[0]):
            if instance.startswith("spare_"):
                pins_on[(instance, pin)] = match.group(1)
    return placed, pins_on


def read_table(path, header):
    with open(path) as handle:
        found = handle.readline().rstrip("\n").split("\t")
        if found[:len(header)] != header:
            raise ValueError(f"{path}: unexpected header")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(found) or not fields[0]:
                raise ValueError(f"{path}:{number}: unparsed line")
            rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser(description="check the spare cells of a final layout")
    parser.add_argument("level")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--inserted", help="map written at insertion")
    parser.add_argument("--used", help="spares that an ECO connected, with their new function")
    parser.add_argument("--base", help="final DEF that the ECO started from")
    arguments = parser.parse_args()
    build = f"build/{arguments.level}"
    def_file = arguments.def_file or f"{build}/results/6_final.def"
    inserted_file = arguments.inserted or f"{build}/reports/spare_cells_inserted.tsv"
    name = f"check_spares {arguments.level}" + (" ECO" if arguments.used else "")

    try:
        inserted = {}
        for fields in read_table(inserted_file, ["instance", "cell", "group", "x_um", "y_um"]):
            inserted[fields[0]] = (fields[1], float(fields[3]), float(fields[4]))
        if not inserted:
            raise ValueError(f"{inserted_file}: no spare cells")

        used = {}
        if arguments.used:
            for fields in read_table(arguments.used, USED_HEADER):
                if fields[0] in used:
                    raise ValueError(f"{arguments.used}: {fields[0]} is listed twice")
                used[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), fields[4])
            if not used:
                raise ValueError(f"{arguments.used}: no spare listed as used")

        placed, pins_on = read_def(def_file)
        base_placed, base_pins_on = read_def(arguments.base) if arguments.base else ({}, {})
        if arguments.base and not base_placed:
            raise ValueError(f"{arguments.base}: no spare cells")
    except (OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    # ----------------------------------------------------------------------------
    # Cells and places
    # ----------------------------------------------------------------------------

    failures = []
    removed = sorted(set(inserted) - set(placed))
    added = sorted(set(placed) - set(inserted))
    if removed:
        failures.append(f"{len(removed)} spares removed, first {removed[0]}")
    if added:
        failures.append(f"{len(added)} spare names not inserted as spares, first {added[0]}")

    farthest = 0.0
    for instance, (cell, x, y) in sorted(inserted.items()):
        if instance not in placed:
            continue
        final_cell, final_x, final_y = placed[instance][:3]
        if final_cell != cell:
            failures.append(f"{instance} is {final_cell}, inserted as {cell}")
        distance = math.hypot(final_x - x, final_y - y)
        farthest = max(farthest, distance)
        if distance > MOVE_MAX_UM:
            failures.append(f"{instance} moved {distance:.2f} um, limit {MOVE_MAX_UM} um")

    # An ECO changes metal only, so every spare keeps the exact cell, place
    # and orientation of the layout that the ECO started from.
    if arguments.base:
        for instance in sorted(set(inserted) - set(base_placed)):
            failures.append(f"{instance} is not in {arguments.base}")
        for instance, before in sorted(base_placed.items()):
            after = placed.get(instance)
            if after is None or instance not in inserted:
                continue
            if after[0] != before[0]:
                failures.append(f"{instance} is {after[0]}, {before[0]} before the ECO")
            if math.hypot(after[1] - before[1], after[2] - before[2]) > PLACE_TOLERANCE_UM:
                failures.append(f"{instance} is at ({after[1]:.3f}, {after[2]:.3f}), "
                                f"({before[1]:.3f}, {before[2]:.3f}) before the ECO")
            if after[3] != before[3]:
                failures.append(f"{instance} is turned {after[3]}, {before[3]} before the ECO")

    # ----------------------------------------------------------------------------
    # Spares that the ECO used
    # ----------------------------------------------------------------------------

    pins_of = {}
    for (instance, pin), net in pins_on.items():
        pins_of.setdefault(instance, {})[pin] = net
    base_pins_of = {}
    for (instance, pin), net in base_pins_on.items():
        base_pins_of.setdefault(instance, {})[pin] = net

    for instance, (cell, x, y, function) in sorted(used.items()):
        if instance not in inserted:
            failures.append(f"{instance} is listed as used but is not a spare")
            continue
        if instance not in placed:
            failures.append(f"{instance} is listed as used but missing from {def_file}")
            continue
        final_cell, final_x, final_y = placed[instance][:3]
        if cell != final_cell:
            failures.append(f"{instance} is listed as {cell} but placed as {final_cell}")
        if math.hypot(final_x - x, final_y - y) > PLACE_TOLERANCE_UM:
            failures.append(f"{instance} is listed at ({x:.3f}, {y:.3f}) but placed at "
                            f"({final_x:.3f}, {final_y:.3f})")
        if all(TIE_NET.match(net) for net in pins_of.get(instance, {}).values()):
            failures.append(f"{instance} is listed as used but has no connection off its tie net")

    # ----------------------------------------------------------------------------
    # Connections of the spares left free
    # ----------------------------------------------------------------------------

    for (instance, pin), net in sorted(pins_on.items()):
        if instance in inserted and instance not in used and not TIE_NET.match(net):
            failures.append(f"{instance}/{pin} is on {net}")
    for instance, (cell, x, y) in sorted(inserted.items()):
        if instance in used:
            continue
        if cell.startswith("DFF") and not TIE_NET.match(pins_on.get((instance, "CLK"), "")):
            failures.append(f"{instance}/CLK is not tied off")
        if arguments.base:
            before = base_pins_of.get(instance, {})
            after = pins_of.get(instance, {})
            for pin in sorted(set(before) | set(after)):
                if before.get(pin) != after.get(pin):
                    failures.append(f"{instance}/{pin} is on {after.get(pin, 'no net')}, "
                                    f"{before.get(pin, 'no net')} before the ECO")

    flops = sum(1 for cell, x, y in inserted.values() if cell.startswith("DFF"))
    print(f"{arguments.level}: {len(inserted)} spares inserted ({flops} flops), {len(placed)} in {def_file}, "
          f"farthest move {farthest:.2f} um" + (f", {len(used)} listed as used" if arguments.used else ""))
    for failure in failures[:20]:
        print(f"FAIL {name}: {failure}")
    if failures:
        return 1
    kept = f"{len(placed)} spares kept their cells, {farthest:.2f} um farthest move"
    if arguments.base:
        kept += f", every place as in {arguments.base}"
    if arguments.used:
        kept += f", {len(used)} used, {len(placed) - len(used)} untouched"
    print(f"PASS {name}: {kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
