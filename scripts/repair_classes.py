#!/usr/bin/env python3
# ============================================================================
# repair_classes.py
# Setup repair and hold buffers by net class and stage
# ============================================================================

"""Usage: repair_classes.py BUILD LEVEL

Sorts the setup repair cells, the ring link repeaters and the hold buffers
of BUILD/LEVEL/results/6_final.def by the class of the path they sit on. A
cell's path runs back through buffers and inverters to its driver and on
through them to its loads, and the first class in CLASSES that one of those
ends belongs to names it. A hold buffer whose loads reach a scan flop's SI
pin or a scan port is on the scan shift link. The stage that added a cell comes from the stage
netlists place.v and cts.v, and the repair logs give what each stage
inserted.
"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_growth import NAMED_KINDS, STAGES, netlist_instances, ring_link_repeaters
from def_reader import LayoutError, lef_paths, read_def, read_layout_env, read_lef_macros

REPEATER = re.compile(r"^(BUF|HB\d|INV)")
SCAN_FLOP = re.compile(r"^SDF")
BANK_CELL = "stq_bank"
STAGE_LOGS = ("3_3_place_gp.log", "3_4_place_resized.log", "3_6_place_repair_timing.log",
              "4_1_cts.log", "5_1_grt.log", "5_4_eco.log")
LOG_LINE = re.compile(r"\[INFO RSZ-00(32|38|40|59)\]")

CLASSES = ("scan shift link", "ring", "register file inputs", "store bus", "dispatch bus",
           "fabric ports", "L1 invalidation port", "APB/TAP", "bank barrier, BIST and configuration",
           "scan enable, test mode and reset", "internal")
GROUPS = ("setup repair", "ring link repeaters", "hold buffers")


# ----------------------------------------------------------------------------
# Class of one end of a path
# ----------------------------------------------------------------------------

def port_class(port, bank_level):
    if port.startswith("ring_"):
        return "ring"
    if port.startswith(("scan_in", "scan_out")):
        return "scan shift link"
    if port.startswith(("scan_en", "test_mode", "rst_n")):
        return "scan enable, test mode and reset"
    if bank_level:
        if port.startswith("in_"):
            return "store bus"
        if port.startswith("dsp_"):
            return "dispatch bus"
        return "bank barrier, BIST and configuration"
    if port.startswith("st_inv_"):
        return "L1 invalidation port"
    if port.startswith("st_"):
        return "store bus"
    if port.startswith("fab_"):
        return "fabric ports"
    if port.startswith(("apb_", "tap_")):
        return "APB/TAP"
    return "internal"


def end_class(instance, pin, cell, is_load, bank_level):
    if instance == "PIN":
        return port_class(pin, bank_level)
    if instance.startswith("u_ring"):
        return "ring"
    if is_load and pin == "SI" and SCAN_FLOP.match(cell):
        return "scan shift link"
    if is_load and cell.startswith("fakeregfile"):
        return "register file inputs"
    if cell == BANK_CELL:
        if pin.startswith("in_"):
            return "store bus"
        if pin.startswith("dsp_"):
            return "dispatch bus"
        return "bank barrier, BIST and configuration"
    return None


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, macros, bank_level):
        self.design = design
        self.bank_level = bank_level
        self.driver = {}                  # net -> (instance, pin)
        self.loads = defaultdict(list)    # net -> [(instance, pin)]
        self.inputs = defaultdict(list)   # instance -> input nets
        self.outputs = defaultdict(list)  # instance -> output nets
        for net in design.nets.values():
            if net.use in ("POWER", "GROUND", "CLOCK"):
                continue
            for instance, pin in net.pins:
                if instance == "PIN":
                    if pin in design.ports_in:
                        self.driver[net.name] = (instance, pin)
                    else:
                        self.loads[net.name].append((instance, pin))
                    continue
                cell = design.components[instance][0]
                direction = macros[cell].directions.get(pin)
                if direction is None:
                    raise LayoutError(f"pin {pin} of {cell} ({instance}) has no direction in the LEF")
                if direction == "OUTPUT":
                    self.driver[net.name] = (instance, pin)
                    self.outputs[instance].append(net.name)
                else:
                    self.loads[net.name].append((instance, pin))
                    self.inputs[instance].append(net.name)
        self.upstream_memo = {}
        self.downstream_memo = {}

    def cell(self, instance):
        return "" if instance == "PIN" else self.design.components[instance][0]

    def transparent(self, instance):
        return (instance != "PIN" and REPEATER.match(self.cell(instance))
                and not re.search(dict(NAMED_KINDS)["clock tree"], instance))

    def upstream(self, net):
        """Classes of the driver behind a net, through buffers and inverters."""
        seen = []
        classes = set()
        while net not in self.upstream_memo:
            seen.append(net)
            instance, pin = self.driver.get(net, ("", ""))
            if instance and self.transparent(instance) and self.inputs[instance] \
                    and self.inputs[instance][0] not in seen:
                net = self.inputs[instance][0]
                continue
            if instance:
                found = end_class(instance, pin, self.cell(instance), False, self.bank_level)
                if found:
                    classes.add(found)
            break
        else:
            classes = set(self.upstream_memo[net])
        for net in seen:
            self.upstream_memo[net] = frozenset(classes)
        return classes

    def downstream(self, start):
        """Classes of the loads of a net, through buffers and inverters."""
        if start in self.downstream_memo:
            return self.downstream_memo[start]
        order = []
        stack = [start]
        visited = {start}
        while stack:
            net = stack.pop()
            order.append(net)
            for instance, pin in self.loads[net]:
                if self.transparent(instance):
                    for output in self.outputs[instance]:
                        if output not in visited and output not in self.downstream_memo:
                            visited.add(output)
                            stack.append(output)
        # fold from the far end back, so that every net on the way is kept
        for net in reversed(order):
            classes = set()
            for instance, pin in self.loads[net]:
                if self.transparent(instance):
                    for output in self.outputs[instance]:
                        classes |= self.downstream_memo.get(output, frozenset())
                else:
                    found = end_class(instance, pin, self.cell(instance), True, self.bank_level)
                    if found:
                        classes.add(found)
            self.downstream_memo[net] = frozenset(classes)
        return self.downstream_memo[start]

    def classes(self, instance):
        found = set()
        for net in self.inputs[instance]:
            found |= self.upstream(net)
        for net in self.outputs[instance]:
            found |= self.downstream(net)
        return found


def choose(found, group):
    if group == "ring link repeaters":
        return "ring"

    # Shift runs at 100 MHz and never needs setup repair, so a setup repair
    # cell goes to the scan shift link only when nothing else is on its path.
    order = CLASSES
    if group == "setup repair":
        order = tuple(name for name in CLASSES if name != "scan shift link")
        order = order[:-1] + ("scan shift link", "internal")
    for name in order:
        if name in found:
            return name
    return "internal"


def input_ports(def_path):
    ports = set()
    inside = False
    for line in open(def_path):
        if line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside and "DIRECTION INPUT" in line:
            ports.add(line.split()[1].replace("\\", ""))
    return ports


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    build, level = sys.argv[1:]
    level_dir = os.path.join(build, level)
    try:
        settings = read_layout_env(level_dir)
        macros = read_lef_macros(lef_paths(settings))
        def_path = os.path.join(level_dir, "results", "6_final.def")
        design = read_def(def_path, want=("components", "nets", "end"))
        design_name = next((line.split()[1] for line in open(def_path) if line.startswith("DESIGN ")), level)
        design.ports_in = input_ports(def_path)
        if not design.ports_in:
            raise LayoutError(f"{def_path}: no input port")
        synthesized = netlist_instances(os.path.join(level_dir, "synth", f"{design_name}.v"))
        placed = netlist_instances(os.path.join(level_dir, "place.v"))
        clocked = netlist_instances(os.path.join(level_dir, "cts.v"))
        for name, (cell, *_) in design.components.items():
            if cell not in macros:
                raise LayoutError(f"cell {cell} of {name} is in no LEF")
        log_lines = []
        for log in STAGE_LOGS:
            path = os.path.join(level_dir, "logs", log)
            if os.path.isfile(path):
                log_lines += [f"{log:<28} {line.strip()}" for line in open(path) if LOG_LINE.search(line)]
            elif log != "5_4_eco.log":
                raise LayoutError(f"{path}: missing")
        bank_level = not any(cell == BANK_CELL for cell, *_ in design.components.values())
        netlist = Netlist(design, macros, bank_level)
    except (LayoutError, OSError) as error:
        print(f"FAIL repair_classes: {error}")
        return 1

    ring_repeaters = ring_link_repeaters(design, synthesized) if not bank_level else set()
    setup_pattern = dict(NAMED_KINDS)["setup repair"]
    hold_pattern = dict(NAMED_KINDS)["hold buffers"]

    count = defaultdict(int)
    area = defaultdict(float)
    for name, (cell, *_) in design.components.items():
        if name in synthesized:
            continue
        if name in ring_repeaters:
            group = "ring link repeaters"
        elif re.search(hold_pattern, name):
            group = "hold buffers"
        elif re.search(setup_pattern, name):
            group = "setup repair"
        else:
            continue
        found = choose(netlist.classes(name), group)
        stage = "placement" if name in placed else "clock tree" if name in clocked else "after the clock tree"
        cell_area = macros[cell].width * macros[cell].height
        for key in ((group, found, stage), (group, found, "all"), (group, "all", stage), (group, "all", "all")):
            count[key] += 1
            area[key] += cell_area

    print(f"{level}: setup repair, ring link repeaters and hold buffers by class and stage "
          f"(cells, um2)")
    heading = " ".join(f"{stage:>22}" for stage in STAGES)
    for group in GROUPS:
        if not count[group, "all", "all"]:
            continue
        print()
        print(f"{group:<38} {'Cells':>7} {'Area':>8} {heading}")
        for name in CLASSES + ("all",):
            if not count[group, name, "all"]:
                continue
            stages = " ".join(f"{count[group, name, stage]:>10,} {area[group, name, stage]:>11.1f}"
                              for stage in STAGES)
            print(f"{name:<38} {count[group, name, 'all']:>7,} {area[group, name, 'all']:>8.1f} {stages}")
    print()
    print("repair log lines (inserted or removed in each stage)")
    for line in log_lines:
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
