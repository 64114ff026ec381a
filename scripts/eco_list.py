#!/usr/bin/env python3
# ============================================================================
# eco_list.py
# ECO list of the changed top for hand-off
# ============================================================================

import argparse
import os
import re
import sys

SPARES_HEADER = ["instance", "cell", "x_um", "y_um", "function"]
NETS_HEADER = ["net", "change", "pins"]
LAYERS_HEADER = ["layer", "name", "kind", "xor_um2", "polygons", "labels"]
REASONS_HEADER = ["layer", "reason"]
CHANGES = ("new", "reconnected")
TIE_NET = re.compile(r"spare_g\d+_low$")


class ListError(Exception):
    pass


def read_table(path, header):
    try:
        with open(path) as handle:
            found = handle.readline().rstrip("\n").split("\t")
            if found != header:
                raise ListError(f"{path}: header is not {' '.join(header)}")
            rows = []
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header) or not all(fields):
                    raise ListError(f"{path}:{number}: unparsed line")
                rows.append(fields)
    except OSError as error:
        raise ListError(str(error))
    return rows


def unique(rows, path):
    keys = {}
    for row in rows:
        if row[0] in keys:
            raise ListError(f"{path}: {row[0]} is listed twice")
        keys[row[0]] = row
    return keys


def main():
    parser = argparse.ArgumentParser(description="write the ECO list of the changed top")
    parser.add_argument("--spares", default="build/stq_top_eco/reports/eco_spares.tsv")
    parser.add_argument("--nets", default="build/stq_top_eco/reports/eco_nets.tsv")
    parser.add_argument("--layers", default="build/stq_top_eco/reports/layers_changed.tsv")
    parser.add_argument("--reasons", default="eco/queue_empty/layer_reasons.tsv")
    parser.add_argument("--out", default="build/stq_top_eco/reports/eco_list",
                        help="path of the list without .txt or .tsv")
    arguments = parser.parse_args()
    name = "eco_list"

    try:
        spares = unique(read_table(arguments.spares, SPARES_HEADER), arguments.spares)
        nets = unique(read_table(arguments.nets, NETS_HEADER), arguments.nets)
        layers = read_table(arguments.layers, LAYERS_HEADER)
        reasons = unique(read_table(arguments.reasons, REASONS_HEADER), arguments.reasons)
        if not spares:
            raise ListError(f"{arguments.spares}: no spare used")
        if not nets:
            raise ListError(f"{arguments.nets}: no net changed")
        if not layers:
            raise ListError(f"{arguments.layers}: no layer compared")
        spares = {instance: (instance, cell, float(x), float(y), function)
                  for instance, cell, x, y, function in spares.values()}
        layers = [(layer, layer_name, kind, float(area), int(polygons), int(labels))
                  for layer, layer_name, kind, area, polygons, labels in layers]
    except ListError as error:
        print(f"FAIL {name}: {error}")
        return 1
    except ValueError as error:
        print(f"FAIL {name}: unparsed number: {error}")
        return 1

    # ----------------------------------------------------------------------------
    # Spares against nets
    # ----------------------------------------------------------------------------

    failures = []
    connected = set()
    for net, change, pins in nets.values():
        if change not in CHANGES:
            failures.append(f"{net} has change {change}, not {' or '.join(CHANGES)}")
        for pin in pins.split():
            instance, slash, pin_name = pin.rpartition("/")
            if not instance or not pin_name:
                failures.append(f"{net}: {pin} is not INSTANCE/PIN")
            elif instance.startswith("spare_") and not TIE_NET.match(net):
                connected.add(instance)
    for instance in sorted(set(spares) - connected):
        failures.append(f"{instance} is listed as used but on no changed net")
    for instance in sorted(connected - set(spares)):
        failures.append(f"{instance} is on a changed net but not listed as used")

    # ----------------------------------------------------------------------------
    # Changed layers and their reasons
    # ----------------------------------------------------------------------------

    changed = [layer for layer in layers if layer[4] or layer[5]]
    listed = []
    for layer, layer_name, kind, area, polygons, labels in changed:
        reason = reasons.get(layer_name) or reasons.get(layer)
        if reason is None:
            failures.append(f"layer {layer_name} ({layer}) changed but has no reason in {arguments.reasons}")
            continue
        listed.append((layer, layer_name, kind, area, polygons, labels, reason[1]))
    changed_names = {layer[0] for layer in changed} | {layer[1] for layer in changed}
    unused_reasons = sorted(set(reasons) - changed_names)

    if failures:
        for failure in failures[:20]:
            print(f"FAIL {name}: {failure}")
        return 1

    # ----------------------------------------------------------------------------
    # List as text and as a table
    # ----------------------------------------------------------------------------

    counts = {kind: sum(1 for layer in listed if layer[2] == kind) for kind in ("metal", "via", "other")}
    new_nets = sum(1 for net in nets.values() if net[1] == "new")
    lines = [f"Spares used: {len(spares)}", ""]
    lines.append(f"{'instance':<24} {'cell':<24} {'x_um':>10} {'y_um':>10}  function")
    for instance, cell, x, y, function in sorted(spares.values()):
        lines.append(f"{instance:<24} {cell:<24} {x:>10.3f} {y:>10.3f}  {function}")
    lines += ["", f"Nets changed: {len(nets)} ({new_nets} new, {len(nets) - new_nets} reconnected)", ""]
    lines.append(f"{'net':<32} {'change':<12} pins")
    for net, change, pins in sorted(nets.values()):
        lines.append(f"{net:<32} {change:<12} {pins}")
    plural = {kind: "" if count == 1 else "s" for kind, count in counts.items()}
    lines += ["", f"Layers changed: {len(listed)} ({counts['metal']} metal mask{plural['metal']}, "
              f"{counts['via']} via mask{plural['via']}, {counts['other']} other layer{plural['other']})", ""]
    lines.append(f"{'layer':<8} {'name':<12} {'xor_um2':>12} {'polygons':>9} {'labels':>7}  reason")
    for layer, layer_name, kind, area, polygons, labels, reason in listed:
        lines.append(f"{layer:<8} {layer_name:<12} {area:>12.6f} {polygons:>9d} {labels:>7d}  {reason}")

    rows = [["kind", "name", "cell", "x_um", "y_um", "change", "detail"]]
    for instance, cell, x, y, function in sorted(spares.values()):
        rows.append(["spare", instance, cell, f"{x:.3f}", f"{y:.3f}", "used", function])
    for net, change, pins in sorted(nets.values()):
        rows.append(["net", net, "-", "-", "-", change, pins])
    for layer, layer_name, kind, area, polygons, labels, reason in listed:
        rows.append(["layer", layer_name if layer_name != "-" else layer, "-", "-", "-", "changed", reason])

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(f"{arguments.out}.txt", "w") as text:
        text.write("\n".join(lines) + "\n")
    with open(f"{arguments.out}.tsv", "w") as table:
        table.writelines("\t".join(row) + "\n" for row in rows)

    print("\n".join(lines))
    for layer in unused_reasons:
        print(f"note: {arguments.reasons} gives a reason for {layer}, which did not change")
    print(f"PASS {name}: {len(spares)} spares, {len(nets)} nets, {len(listed)} layers changed, "
          f"written to {arguments.out}.txt and .tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
