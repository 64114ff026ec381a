#!/usr/bin/env python3
# ============================================================================
# compare_layers.py
# Layer by layer XOR of two GDS layouts
# ============================================================================

import argparse
import concurrent.futures
import glob
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"M\d+$")
VIA = re.compile(r"V\d+$")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
PROPERTY_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
PROPERTY_SOURCE = re.compile(r"^\s*(\d+)/(\d+)")


class LayerError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names of the kit
# ----------------------------------------------------------------------------

def technology_file():
    path = os.environ.get("KLAYOUT_TECH_FILE")
    if path:
        return path
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        raise LayerError("neither KLAYOUT_TECH_FILE nor PLATFORM_DIR is set")
    found = glob.glob(os.path.join(platform, "KLayout", "*.lyt"))
    if len(found) != 1:
        raise LayerError(f"{len(found)} technology files in {platform}/KLayout, not one")
    return found[0]


def layer_names(path):
    """Names of the flow's DEF layer map, then of the layer properties."""
    try:
        technology = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise LayerError(f"{path}: {error}")
    mapping = technology.findtext("reader-options/lefdef/layer-map") or ""
    names = {}
    for name, layer, datatype in MAP_ENTRY.findall(mapping):
        names.setdefault((int(layer), int(datatype)), name)
    if not any(METAL.match(name) for name in names.values()):
        raise LayerError(f"{path}: no metal layer in the DEF layer map")

    properties_name = technology.findtext("layer-properties_file")
    if properties_name:
        properties_path = os.path.join(os.path.dirname(path), properties_name)
        try:
            properties = ElementTree.parse(properties_path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise LayerError(f"{properties_path}: {error}")
        for entry in properties.iter("properties"):
            source = PROPERTY_SOURCE.match(entry.findtext("source") or "")
            name = PROPERTY_NAME.sub("", entry.findtext("name") or "").strip()
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def kind_of(name):
    if METAL.match(name):
        return "metal"
    if VIA.match(name):
        return "via"
    return "other"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise LayerError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayerError(f"{path} is not readable: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayerError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def texts_of(layout, top, layer):
    """Flat labels of one layer as (text, x, y) in database units."""
    if layer is None:
        return set()

    # layers without a label in any cell
    labelled = any(next(iter(cell.shapes(layer).each(db.Shapes.STexts)), None) is not None
                   for cell in layout.each_cell())
    if not labelled:
        return set()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    found = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


# Both layouts, read once before the worker processes fork, and the deep
# shape store of each worker.
LAYOUTS = []
STORES = []


def compare_layer(key):
    """XOR area, polygon count and label count of one layer, or None if empty."""
    if not STORES:
        STORES.append(db.DeepShapeStore())
    reference, reference_top, changed, changed_top = LAYOUTS
    reference_index = reference.find_layer(*key)
    changed_index = changed.find_layer(*key)
    regions = []
    for top, index in ((reference_top, reference_index), (changed_top, changed_index)):
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), STORES[0]))
    reference_texts = texts_of(reference, reference_top, reference_index)
    changed_texts = texts_of(changed, changed_top, changed_index)
    if all(region.is_empty() for region in regions) and not reference_texts and not changed_texts:
        return None
    difference = regions[0] ^ regions[1]
    area = difference.area() * reference.dbu * reference.dbu
    return area, difference.count(), len(reference_texts ^ changed_texts)


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS layouts layer by layer")
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--tsv", help="table of every layer")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one layer each at a time")
    arguments = parser.parse_args()
    name = "compare_layers"

    try:
        names = layer_names(technology_file())
        reference, reference_top = read_layout(arguments.reference)
        changed, changed_top = read_layout(arguments.changed)
        if abs(reference.dbu - changed.dbu) > 1e-12:
            raise LayerError(f"database units differ: {reference.dbu} and {changed.dbu} um")
    except LayerError as error:
        print(f"FAIL {name}: {error}")
        return 1

    # ----------------------------------------------------------------------------
    # XOR of every layer
    # ----------------------------------------------------------------------------

    # Both layouts of a worker go into one deep shape store, so the unchanged
    # bank and cell views are compared once per cell and only the XOR is
    # flattened. The workers take a layer at a time.
    LAYOUTS.extend([reference, reference_top, changed, changed_top])
    layers = set()
    for layout in (reference, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    layers = sorted(layers)

    try:
        # A worker that dies breaks the pool and fails the run, where a
        # multiprocessing.Pool would wait for it for ever.
        if arguments.threads > 1:
            with concurrent.futures.ProcessPoolExecutor(arguments.threads,
                                                        multiprocessing.get_context("fork")) as pool:
                results = list(pool.map(compare_layer, layers))
        else:
            results = [compare_layer(key) for key in layers]
    except RuntimeError as error:
        print(f"FAIL {name}: {str(error).splitlines()[0]}")
        return 1

    rows = []
    for (layer, datatype), result in zip(layers, results):
        if result is None:
            continue
        layer_name = names.get((layer, datatype), "-")
        rows.append((f"{layer}/{datatype}", layer_name, kind_of(layer_name)) + result)

    if not rows:
        print(f"FAIL {name}: no shapes on any layer")
        return 1

    # ----------------------------------------------------------------------------
    # Table and summary
    # ----------------------------------------------------------------------------

    print(f"{'layer':<8} {'name':<20} {'kind':<6} {'xor_um2':>14} {'polygons':>9} {'labels':>7}")
    for row in rows:
        print(f"{row[0]:<8} {row[1]:<20} {row[2]:<6} {row[3]:>14.6f} {row[4]:>9d} {row[5]:>7d}")

    if arguments.tsv:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.tsv)), exist_ok=True)
        with open(arguments.tsv, "w") as table:
            table.write("layer\tname\tkind\txor_um2\tpolygons\tlabels\n")
            for row in rows:
                table.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.6f}\t{row[4]}\t{row[5]}\n")

    changed_rows = [row for row in rows if row[4] or row[5]]
    summary = []
    for kind, title in (("metal", "metal mask"), ("via", "via mask"), ("other", "other layer")):
        names_changed = [row[1] if row[1] != "-" else row[0] for row in changed_rows if row[2] == kind]
        title += "" if len(names_changed) == 1 else "s"
        summary.append(f"{len(names_changed)} {title}" + (f" ({' '.join(names_changed)})" if names_changed else ""))
    if reference_top.name != changed_top.name:
        print(f"note: the top cells are named {reference_top.name} and {changed_top.name}")
    print(f"{name}: {len(rows)} layers compared, {len(changed_rows)} changed: {', '.join(summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
