#!/usr/bin/env python3
# ============================================================================
# drc_window_cover.py
# Changed nets' wire inside sign-off's DRC windows
# ============================================================================

import argparse
import glob
import re
import sys

import klayout.db as db

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*\(\s*(\S+)\s+(\S+)\s*(?:-?\d+\s*)?\)")


def windows_of(folder):
    boxes = []
    for name in glob.glob(f"{folder}/window*.gds"):
        layout = db.Layout()
        layout.read(name)
        # A window keeps every shape that reaches into it whole, so supply
        # straps and rails span the die. The cuts of V1, V2 or V3, which are
        # never long, give the window.
        box = None
        for layer in (21, 25, 35):
            index = layout.find_layer(layer, 0)
            if index is not None and not layout.top_cell().dbbox_per_layer(index).empty():
                box = layout.top_cell().dbbox_per_layer(index)
                break
        if box is None:
            raise ValueError(f"{name}: no cuts of V1 to V3")
        boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError(f"{folder}: no window GDS")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="changed wire inside DRC windows")
    parser.add_argument("drc_folder")
    parser.add_argument("def_file")
    parser.add_argument("nets_tsv")
    arguments = parser.parse_args()
    try:
        windows = windows_of(arguments.drc_folder)
        with open(arguments.nets_tsv) as handle:
            handle.readline()
            names = {line.split("\t")[0] for line in handle if line.strip()}
        text = open(arguments.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        start = text.index("\nNETS ")
        body = text[text.index(";", start) + 1:text.index("\nEND NETS", start)]
        total = inside = 0.0
        covered = set()
        found = set()
        for entry in body.split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match or match.group(1) not in names:
                continue
            found.add(match.group(1))
            for segment in SEGMENT.finditer(entry):
                x1, y1 = int(segment.group(2)), int(segment.group(3))
                x2 = x1 if segment.group(4) == "*" else int(segment.group(4))
                y2 = y1 if segment.group(5) == "*" else int(segment.group(5))
                x1, x2 = sorted((x1 / units, x2 / units))
                y1, y2 = sorted((y1 / units, y2 / units))
                length = (x2 - x1) + (y2 - y1)
                total += length
                longest = None
                for left, bottom, right, top in windows:
                    if x2 >= left and x1 <= right and y2 >= bottom and y1 <= top:
                        clipped = (min(x2, right) - max(x1, left)) + (min(y2, top) - max(y1, bottom))
                        longest = max(clipped, longest or 0.0)
                if longest is not None:
                    inside += longest
                    covered.add(match.group(1))
        missing = names - found
        if missing:
            raise ValueError(f"nets not in {arguments.def_file}: {' '.join(sorted(missing))}")
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL drc_window_cover: {error}")
        return 1
    print(f"drc_window_cover: {len(windows)} windows, {len(covered)} of {len(names)} changed nets "
          f"have wire inside them, {inside:.1f} of {total:.1f} um of their wire: {' '.join(sorted(covered))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
