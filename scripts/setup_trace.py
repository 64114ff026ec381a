#!/usr/bin/env python3
# ============================================================================
# setup_trace.py
# Stages, wire and layers of traced setup paths
# ============================================================================

"""Usage: setup_trace.py BUILD LEVEL TRACE_FOLDER

Reads worst.rpt, ends.rpt (where present) and paths.tsv that
setup_trace.sh wrote into TRACE_FOLDER, and the final DEF of LEVEL in
BUILD. For every path in full it prints each stage (driving pin, cell, cell
delay, wire delay, fanout, the net's routed wire by layer and the distance
from the driver to the next cell), and for the rows of paths.tsv it writes
rows.tsv with each path's wire by layer, repeaters and span. Wire is the
length of the routed centre lines; patches and vias are not counted.
"""

import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import LayoutError, read_def

LAYERS   = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
UPPER    = ("M6", "M7")
REPEATER = re.compile(r"^(BUF|INV|HB)")
PERIOD   = 1111.0
SETUP_UNCERTAINTY = 35.0


def wire_by_layer(design, name):
    net = design.nets.get(name)
    if net is None:
        raise LayoutError(f"net {name} not in the DEF")
    lengths = defaultdict(float)
    for layer, x1, y1, x2, y2 in net.segments:
        lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / design.units
    return lengths


def place_of(design, pin):
    """Origin of a cell or of a pin's cell, or the centre of a port's first shape, in um."""
    if pin in design.components:
        cell, x, y, orientation = design.components[pin]
        return (x / design.units, y / design.units)
    if "/" not in pin:
        shapes = design.ports.get(pin)
        if not shapes:
            return None
        layer, x1, y1, x2, y2 = shapes[0]
        return ((x1 + x2) / 2 / design.units, (y1 + y2) / 2 / design.units)
    instance = pin.rsplit("/", 1)[0]
    if instance not in design.components:
        return None
    cell, x, y, orientation = design.components[instance]
    return (x / design.units, y / design.units)


def distance(a, b):
    if a is None or b is None:
        return None
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def layer_text(lengths):
    total = sum(lengths.values())
    if total == 0:
        return "0.0"
    parts = [f"{layer} {lengths[layer]:.1f}" for layer in LAYERS if lengths.get(layer, 0) >= 0.05]
    return f"{total:.1f} ({', '.join(parts)})"


# ----------------------------------------------------------------------------
# Reports in full
# ----------------------------------------------------------------------------

OUTPUT_LINE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
INPUT_LINE  = re.compile(r"^\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
PORT_LINE   = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\(in\)")
NET_LINE    = re.compile(r"^\s+(\S+)\s+\(net\)")
TIME_LINE   = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+(?:[v^]\s+)?(.+?)\s*$")


def read_paths(path):
    """Each path of a report as a dict: start, end, slack, the launch and
    capture clock pins with their times, the notes of the required time and
    the data stages."""
    paths = []
    current = None
    for line in open(path):
        text = line.rstrip("\n")
        if text.startswith("Startpoint:"):
            current = {"start": text.split()[1], "end": None, "stages": [], "part": "launch",
                       "slack": None, "notes": {}, "last_input": None}
            paths.append(current)
            continue
        if current is None:
            continue
        if text.startswith("Endpoint:"):
            current["end"] = text.split()[1]
            continue
        if "slack (" in text:
            current["slack"] = float(text.split()[0])
            continue
        if "data arrival time" in text and current["part"] == "data":
            current["part"] = "required"
            continue
        time = TIME_LINE.match(text)
        if time and time.group(3) in ("clock uncertainty", "clock reconvergence pessimism",
                                      "library setup time", "input external delay"):
            current["notes"][time.group(3)] = (float(time.group(1)), float(time.group(2)))
            if time.group(3) == "input external delay":
                current["part"] = "data"
                current["launch_pin"] = current["last_input"]
            continue
        port = PORT_LINE.match(text)
        output = OUTPUT_LINE.match(text)
        if output and current["part"] == "launch":
            last = current["last_input"]
            if last and last[0].endswith("/CLK") and not output.group(7).endswith("/GCLK"):
                current["part"] = "data"
                current["launch_pin"] = last
        if current["part"] == "data" and (port or output):
            match = port or output
            current["stages"].append({"pin": match.group(7), "cell": "port" if port else output.group(8),
                                      "fanout": int(match.group(1)), "cap": float(match.group(2)),
                                      "slew": float(match.group(3)), "delay": float(match.group(4)),
                                      "time": float(match.group(5)), "net": None, "wire": 0.0,
                                      "load": None})
            continue
        net = NET_LINE.match(text)
        if net and current["part"] == "data" and current["stages"]:
            current["stages"][-1]["net"] = net.group(1)
            continue
        pin = INPUT_LINE.match(text)
        if pin:
            current["last_input"] = (pin.group(5), float(pin.group(3)))
            if current["part"] == "data" and current["stages"] and current["stages"][-1]["load"] is None:
                current["stages"][-1]["wire"] = float(pin.group(2))
                current["stages"][-1]["load"] = pin.group(5)
            if current["part"] == "required":
                current["capture_pin"] = (pin.group(5), float(pin.group(3)))
    return paths


def print_path(design, path, out):
    stages = path["stages"]
    out.write(f"Path {path['start']} -> {path['end']}, slack {path['slack']:.1f} ps\n")
    launch = path.get("launch_pin")
    capture = path.get("capture_pin")
    if "input external delay" in path["notes"]:
        out.write(f"  input delay counted from {launch[0]}: {launch[1]:.1f} ps\n" if launch else "")
        out.write(f"  input external delay ends at {path['notes']['input external delay'][1]:.1f} ps\n")
    elif launch:
        out.write(f"  launch clock at {launch[0]}: {launch[1]:.1f} ps\n")
    if capture:
        out.write(f"  capture clock at {capture[0]}: {capture[1] - PERIOD:.1f} ps after the edge\n")
    for key in ("library setup time", "clock reconvergence pessimism"):
        if key in path["notes"]:
            out.write(f"  {key}: {path['notes'][key][0]:.1f} ps\n")
    out.write(f"  {'stage':<44} {'cell':<22} {'cell ps':>7} {'wire ps':>7} {'fo':>3} "
              f"{'to next um':>10}  net wire um by layer\n")
    total = defaultdict(float)
    repeaters = 0
    for stage in stages:
        lengths = wire_by_layer(design, stage["net"]) if stage["net"] else {}
        for layer, length in lengths.items():
            total[layer] += length
        if REPEATER.match(stage["cell"]):
            repeaters += 1
        gap = distance(place_of(design, stage["pin"]), place_of(design, stage["load"])) if stage["load"] else None
        gap_text = f"{gap:.1f}" if gap is not None else "-"
        out.write(f"  {stage['pin']:<44} {stage['cell']:<22} {stage['delay']:>7.1f} {stage['wire']:>7.1f} "
                  f"{stage['fanout']:>3} {gap_text:>10}  {layer_text(lengths)}\n")
    span = distance(place_of(design, stages[0]["pin"]), place_of(design, path["end"])) if stages else None
    wire = sum(total.values())
    upper = sum(total.get(layer, 0) for layer in UPPER)
    span_text = f"{span:.1f} um" if span is not None else "-"
    share = 100 * (wire - upper) / wire if wire else 0.0
    out.write(f"  data path {stages[-1]['time'] + stages[-1]['wire'] - stages[0]['time'] + stages[0]['delay']:.1f} ps"
              f" from the start pin, {len(stages)} stages, {repeaters} repeaters, wire {layer_text(total)},"
              f" {share:.1f}% off M6 and M7, span {span_text}\n\n")


# ----------------------------------------------------------------------------
# One row per path
# ----------------------------------------------------------------------------

def write_rows(design, trace, out):
    source = os.path.join(trace, "paths.tsv")
    lines = open(source).read().splitlines()
    if not lines or not lines[0].startswith("start\tend\tslack_ps"):
        raise LayoutError(f"{source}: no header")
    rows = []
    with open(os.path.join(trace, "rows.tsv"), "w") as handle:
        handle.write("\t".join(["start", "end", "slack_ps", "data_ps", "capture_ps", "setup_ps", "stages",
                                "repeaters", "wire_um", "off_upper_um", "span_um"] + list(LAYERS)) + "\n")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 7:
                raise LayoutError(f"{source}:{number}: unparsed row")
            start, end, slack, start_time, arrival, capture, stage_text = fields
            slack, start_time, arrival, capture = map(float, (slack, start_time, arrival, capture))
            stages = [item.split(",") for item in stage_text.split()]
            total = defaultdict(float)
            repeaters = 0
            for pin, cell, net in stages:
                for layer, length in wire_by_layer(design, net).items():
                    total[layer] += length
                if REPEATER.match(cell):
                    repeaters += 1
            wire = sum(total.values())
            upper = sum(total.get(layer, 0) for layer in UPPER)
            span = distance(place_of(design, start), place_of(design, end))
            setup = capture + PERIOD - SETUP_UNCERTAINTY - slack - arrival
            row = {"start": start, "end": end, "slack": slack, "data": arrival - start_time,
                   "capture": capture, "setup": setup, "stages": len(stages), "repeaters": repeaters,
                   "wire": wire, "off": wire - upper, "span": span if span is not None else float("nan")}
            rows.append(row)
            handle.write("\t".join([start, end] + [f"{row[key]:.1f}" for key in
                                   ("slack", "data", "capture", "setup")] +
                                   [str(row["stages"]), str(row["repeaters"])] +
                                   [f"{row[key]:.1f}" for key in ("wire", "off", "span")] +
                                   [f"{total.get(layer, 0):.1f}" for layer in LAYERS]) + "\n")
    out.write(f"{len(rows)} rows in {os.path.join(trace, 'rows.tsv')}\n")
    for key in ("slack", "data", "capture", "setup", "stages", "repeaters", "wire", "off", "span"):
        values = [row[key] for row in rows]
        out.write(f"  {key:<10} min {min(values):8.1f}  median {statistics.median(values):8.1f}"
                  f"  mean {statistics.mean(values):8.1f}  max {max(values):8.1f}\n")
    wire = sum(row["wire"] for row in rows)
    off = sum(row["off"] for row in rows)
    out.write(f"  wire off M6 and M7: {off:.1f} of {wire:.1f} um ({100 * off / wire:.2f}%)\n")


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        sys.exit(2)
    build, level, trace = sys.argv[1:]
    try:
        design = read_def(os.path.join(build, level, "results", "6_final.def"),
                          want=("components", "ports", "nets", "end"))
        out = sys.stdout
        for name in ("worst.rpt", "ends.rpt"):
            path = os.path.join(trace, name)
            if not os.path.isfile(path):
                if name == "worst.rpt":
                    raise LayoutError(f"{path}: missing")
                continue
            paths = read_paths(path)
            if not paths:
                raise LayoutError(f"{path}: no path")
            out.write(f"== {name}\n\n")
            for item in paths:
                if not item["stages"] or item["slack"] is None:
                    raise LayoutError(f"{path}: path to {item['end']} unparsed")
                print_path(design, item, out)
        write_rows(design, trace, out)
    except LayoutError as error:
        print(f"FAIL setup_trace: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
