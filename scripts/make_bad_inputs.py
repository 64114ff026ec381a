#!/usr/bin/env python3
# ============================================================================
# make_bad_inputs.py
# Faulty copies of layouts and netlists for the own checks
# ============================================================================

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"\bSDF[HL]x\d_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return start, end


def scan_flop(text, index):
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) <= index:
        sys.exit(f"only {len(flops)} scan flops in the netlist")
    return flops[index]


# Spares that the faulty metal-only changes take: the first is listed as
# used, the second is connected without being listed.
USED_SPARE = "spare_g010_nand2"
UNLISTED_SPARE = "spare_g011_nor2"
USED_HEADER = "instance\tcell\tx_um\ty_um\tfunction\n"


def reconnect(text, instance, pin):
    """One spare input taken off its tie net onto the first signal net."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    part, count = re.subn(rf"\(\s*{instance}\s+{pin}\s*\)\s?", "", text[start:end], count=1)
    if count != 1:
        sys.exit(f"{instance}/{pin} is on no net")
    net = re.search(r"^\s*-\s+((?!spare_)\S+)", part, re.M)
    part = part[:net.end()] + f" ( {instance} {pin} )" + part[net.end():]
    return text[:start] + part + text[end:]


def spare_component(text, instance):
    start, end = components(text)
    match = re.search(rf"^\s*-\s+{instance}\s+(\S+)\s+\+\s+PLACED\s+\(\s*(\d+)\s+(\d+)\s*\).*$",
                      text[start:end], re.M)
    if match is None:
        sys.exit(f"{instance} is not placed in the DEF")
    return start + match.start(), start + match.end(), match


def used_list(text, instance):
    """The table of used spares, with the one spare of a DEF."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    begin, end, match = spare_component(text, instance)
    net = re.search(rf"^\s*-\s+(\S+)[^;]*?\(\s*{instance}\s+A\s*\)", text[text.index("\nNETS "):], re.M)
    return (USED_HEADER + f"{instance}\t{match.group(1)}\t{int(match.group(2)) / units:.3f}\t"
            f"{int(match.group(3)) / units:.3f}\tNAND2 of {net.group(1)} and a tie\n")


# Faults of the top's ring and intake on its final DEF. The detoured path is
# the input of ring_eastbound bit 2, whose flop's D net gets a jog of
# RING_DETOUR_UM north and back in place of its first M6 run.
RING_PLAN_HEADER = "cell\tmaster\tx_um\ty_um\torient\tnet\n"
RING_DETOUR_PIN  = r"( u_ring.eastbound_out\[2\]$_DFF_P_ D )"
RING_DETOUR_UM   = 25
RING_FLOP        = re.compile(r"^u_ring\.(eastbound|westbound)_out\[(\d+)\]")
DRIVES = {"BUF": ["2", "3", "4", "4f", "5", "6f", "8", "10", "12", "12f", "16f", "24"],
          "INV": ["1", "2", "3", "4", "5", "6", "8", "11", "13"]}


def ring_plan_standin(source):
    """A table of planned ring cells for a layout made before the plan. The
    1.2 layout has repeaters between each port buffer and its flop, so the
    table takes for each bit the cell that drives the flop's D and the cell
    that drives the output port's buffer, each with the net that reaches
    that load, as the planned cells' long nets do."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from def_reader import read_def

    design = read_def(source)
    net_of = {}
    port_nets = {}
    for net in design.nets.values():
        for instance, pin in net.pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                port_nets[pin] = net
    flops = {}
    for name, (cell, *_) in design.components.items():
        match = RING_FLOP.match(name)
        if match and cell.startswith("SDF"):
            flops[(match.group(1), int(match.group(2)))] = name

    def driver(net):
        drivers = [instance for instance, pin in net.pins if pin in ("Y", "QN")]
        if len(drivers) != 1:
            sys.exit(f"net {net.name} has {len(drivers)} drivers")
        return drivers[0]

    def row(cell, net):
        if "[" in cell:
            sys.exit(f"{cell}: a planned cell must not be a bus bit")
        master, x, y, orient = design.components[cell]
        return (f"{cell}\t{master}\t{x / design.units:.3f}\t{y / design.units:.3f}\t{orient}\t{net.name}\n")

    rows = [RING_PLAN_HEADER]
    for direction in ("eastbound", "westbound"):
        bits = sorted(bit for side, bit in flops if side == direction)
        for bit in bits:
            flop = flops[(direction, bit)]
            rows.append(row(driver(net_of[(flop, "D")]), net_of[(flop, "D")]))
            port_net = port_nets.get(f"ring_{direction}_out[{bit}]")
            if port_net is None:
                sys.exit(f"ring_{direction}_out[{bit}] is on no net")
            buffer = driver(port_net)
            inner = net_of[(buffer, "A")]
            if driver(inner) == flop:
                rows.append(row(buffer, port_net))
            else:
                rows.append(row(driver(inner), inner))
    if len(rows) == 1:
        sys.exit("no ring flop in the DEF")
    return "".join(rows)


def planned_cell(plan, index):
    lines = read(plan).splitlines()
    if lines[0] + "\n" != RING_PLAN_HEADER or len(lines) <= index + 1:
        sys.exit(f"{plan}: no row {index + 1} under the planned ring cells' header")
    return lines[index + 1].split("\t")[0]


def component_line(text, instance):
    start, end = components(text)
    match = re.search(rf"^\s*-\s+{re.escape(instance)}\s+(\S+)\s+[^;\n]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*$",
                      text[start:end], re.M)
    if match is None:
        sys.exit(f"{instance} is not placed in the DEF")
    return start + match.start(), start + match.end(), match


def main():
    parser = argparse.ArgumentParser(description="write one faulty copy of a build product")
    parser.add_argument("fault", choices=["slvt", "hold", "unreset_output", "scan_cut", "scan_enable",
                                          "scan_no_lockup", "pin_renamed", "spare_resized",
                                          "spare_moved", "edge_wire", "chain_end", "spare_used",
                                          "spare_used_moved", "spare_used_resized", "spare_used_removed",
                                          "spare_unlisted", "spare_used_list", "not_spare_list",
                                          "ring_plan_standin", "ring_detour", "ring_held_resized",
                                          "ring_held_moved", "intake_moved"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--plan", help="table of planned ring cells, for the held-cell faults")
    arguments = parser.parse_args()
    if arguments.fault == "ring_plan_standin":
        write(arguments.target, ring_plan_standin(arguments.source))
        return 0
    if arguments.fault in ("ring_held_resized", "ring_held_moved") and not arguments.plan:
        sys.exit(f"{arguments.fault} needs --plan")
    text = read(arguments.source)

    # every RVT cell of the DEF becomes its SLVT twin
    if arguments.fault == "slvt":
        start, end = components(text)
        part = re.sub(r"(\s\S+_ASAP7_75t)_R\b", r"\1_SL", text[start:end])
        text = text[:start] + part + text[end:]

    # every hold buffer of the DEF grown to the largest buffer
    elif arguments.fault == "hold":
        start, end = components(text)
        part = re.sub(r"^(\s*-\s+hold\d+\s+)BUFx\w+?(_ASAP7_75t_\w+)", r"\1BUFx16f\2",
                      text[start:end], flags=re.M)
        text = text[:start] + part + text[end:]

    # st_credit taken from a flop with no reset, which stays unknown
    elif arguments.fault == "unreset_output":
        text, count = re.subn(r"\.(\w+)\(st_credit\)", r".\1(st_credit_cut)", text)
        if count != 1:
            sys.exit(f"st_credit is driven {count} times")
        addition = ("  wire unreset_toggle;\n"
                    "  DFFHQNx1_ASAP7_75t_R unreset_flop (.CLK(clk), .D(unreset_toggle), "
                    ".QN(unreset_toggle));\n"
                    "  assign st_credit = unreset_toggle;\n")
        text = re.sub(r"\bendmodule\b", addition + "endmodule", text, count=1)

    # one chain link cut: a scan input on a net that nothing drives
    elif arguments.fault == "scan_cut":
        flop = scan_flop(text, 1000)
        cell = re.sub(r"\.SI\([^)]*\)", ".SI(scan_link_cut)", flop.group(0))
        text = text[:flop.start()] + cell + text[flop.end():]

    # one flop that scan_en does not reach, so it captures D in shift
    elif arguments.fault == "scan_enable":
        flop = scan_flop(text, 1000)
        cell = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0))
        text = text[:flop.start()] + cell + text[flop.end():]

    # the first lockup latch of the netlist turned into a buffer
    elif arguments.fault == "scan_no_lockup":
        latch = re.search(r"\bDLLx\d_ASAP7_75t_\w+\s+(\S+)\s*\([^;]*\);", text)
        if latch is None:
            sys.exit("no lockup latch in the netlist")
        data = re.search(r"\.D\(([^)]*)\)", latch.group(0)).group(1)
        output = re.search(r"\.Q\(([^)]*)\)", latch.group(0)).group(1)
        cell = f"BUFx2_ASAP7_75t_R {latch.group(1)} (.A({data}), .Y({output}));"
        text = text[:latch.start()] + cell + text[latch.end():]

    # a 2 um M4 wire of the first routed net, 18 nm inside the south edge
    elif arguments.fault == "edge_wire":
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M)
        nets = text.index("\nNETS ")
        routed = text.index("+ ROUTED ", nets)
        end = text.index(";", routed)
        x, y = int(die.group(1)) + 2000, int(die.group(2)) + 30
        text = text[:end] + f"\n      NEW M4 ( {x} {y} ) ( {x + 2000} {y} ) " + text[end:]

    # the first chain named with the end of the second chain
    elif arguments.fault == "chain_end":
        lines = text.splitlines(keepends=True)
        if len(lines) < 3:
            sys.exit("fewer than two chain ends in the table")
        first, second = lines[1].split("\t"), lines[2].split("\t")
        first[1] = second[1]
        lines[1] = "\t".join(first)
        text = "".join(lines)

    # one signal pin of a LEF renamed: fab_req_ready becomes fab_req_rdy
    elif arguments.fault == "pin_renamed":
        text, count = re.subn(r"^(\s*(?:PIN|END)\s+)fab_req_ready\b", r"\1fab_req_rdy", text, flags=re.M)
        if count != 2:
            sys.exit(f"fab_req_ready stands in {count} PIN and END lines, not 2")

    # the first spare flop of the DEF resized
    elif arguments.fault == "spare_resized":
        start, end = components(text)
        part, count = re.subn(r"^(\s*-\s+spare_\w+_dff\s+)DFFHQNx1(_ASAP7_75t_\w+)", r"\1DFFHQNx2\2",
                              text[start:end], count=1, flags=re.M)
        if count != 1:
            sys.exit("no spare flop in the DEF")
        text = text[:start] + part + text[end:]

    # the first spare flop of the DEF moved 20 um east
    elif arguments.fault == "spare_moved":
        start, end = components(text)
        part, count = re.subn(r"^(\s*-\s+spare_\w+_dff\s+\S+\s+\+\s+PLACED\s+\(\s*)(\d+)",
                              lambda match: match.group(1) + str(int(match.group(2)) + 20000),
                              text[start:end], count=1, flags=re.M)
        if count != 1:
            sys.exit("no placed spare flop in the DEF")
        text = text[:start] + part + text[end:]

    # one spare input of the top reconnected, as a metal-only change does
    elif arguments.fault == "spare_used":
        text = reconnect(text, USED_SPARE, "A")

    # the used spare moved one site east
    elif arguments.fault == "spare_used_moved":
        begin, end, match = spare_component(text, USED_SPARE)
        line = match.group(0).replace(f"( {match.group(2)} ", f"( {int(match.group(2)) + 54} ", 1)
        text = text[:begin] + line + text[end:]

    # the used spare resized from x1 to x2
    elif arguments.fault == "spare_used_resized":
        begin, end, match = spare_component(text, USED_SPARE)
        line = match.group(0).replace("NAND2x1_", "NAND2x2_", 1)
        text = text[:begin] + line + text[end:]

    # the used spare deleted with its connections
    elif arguments.fault == "spare_used_removed":
        begin, end, match = spare_component(text, USED_SPARE)
        text = text[:begin] + text[end + 1:]
        text = re.sub(rf"\(\s*{USED_SPARE}\s+\S+\s*\)\s?", "", text)

    # a second spare reconnected but left off the used list
    elif arguments.fault == "spare_unlisted":
        text = reconnect(text, UNLISTED_SPARE, "A")

    # the table of used spares for a DEF with USED_SPARE reconnected
    elif arguments.fault == "spare_used_list":
        text = used_list(text, USED_SPARE)

    # the same table with an instance that is not a spare added
    elif arguments.fault == "not_spare_list":
        start, end = components(text)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        other = re.search(r"^\s*-\s+((?!spare_)\S+)\s+(BUF\S+)\s+\+\s+PLACED\s+\(\s*(\d+)\s+(\d+)\s*\)",
                          text[start:end], re.M)
        if other is None:
            sys.exit("no placed buffer in the DEF")
        text = used_list(text, USED_SPARE) + (f"{other.group(1)}\t{other.group(2)}\t"
                                               f"{int(other.group(3)) / units:.3f}\t"
                                               f"{int(other.group(4)) / units:.3f}\trepeater\n")

    # the first M6 run of one ring flop's D net jogged north and back on M7
    elif arguments.fault == "ring_detour":
        pin = text.find(RING_DETOUR_PIN, text.index("\nNETS "))
        if pin < 0:
            sys.exit(f"{RING_DETOUR_PIN} is on no net")
        begin = text.rfind("\n    - ", 0, pin)
        end = text.index(";", pin)
        run = re.compile(r"(ROUTED|NEW) M6 \( (\d+) (\d+) \) \( (\d+) \* \)")
        match = run.search(text, begin, end)
        if match is None:
            sys.exit(f"the net of {RING_DETOUR_PIN} has no M6 run")
        x1, y, x2 = int(match.group(2)), int(match.group(3)), int(match.group(4))
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        north = y + RING_DETOUR_UM * units
        jog = (f"{match.group(1)} M7 ( {x1} {y} ) ( * {north} )\n"
               f"      NEW M6 ( {x1} {north} ) ( {x2} * )\n"
               f"      NEW M7 ( {x2} {north} ) ( * {y} )")
        text = text[:match.start()] + jog + text[match.end():]

    # the first planned ring cell one drive step larger
    elif arguments.fault == "ring_held_resized":
        instance = planned_cell(arguments.plan, 0)
        begin, end, match = component_line(text, instance)
        cell = re.match(r"(BUF|INV)x(\w+?)_(ASAP7_75t_\w+)$", match.group(1))
        if cell is None or cell.group(2) not in DRIVES[cell.group(1)]:
            sys.exit(f"{instance} is a {match.group(1)}, not a buffer or inverter")
        drives = DRIVES[cell.group(1)]
        step = drives.index(cell.group(2)) + 1
        larger = f"{cell.group(1)}x{drives[step if step < len(drives) else step - 2]}_{cell.group(3)}"
        line = match.group(0).replace(f" {match.group(1)} ", f" {larger} ", 1)
        text = text[:begin] + line + text[end:]

    # the second planned ring cell moved 20 sites east
    elif arguments.fault == "ring_held_moved":
        instance = planned_cell(arguments.plan, 1)
        begin, end, match = component_line(text, instance)
        line = match.group(0).replace(f"( {match.group(2)} ", f"( {int(match.group(2)) + 20 * 54} ", 1)
        text = text[:begin] + line + text[end:]

    # the first intake cell moved to the middle of the die's height, in the bank row
    elif arguments.fault == "intake_moved":
        start, end = components(text)
        intake = re.search(r"^\s*-\s+(u_intake\S*)\s", text[start:end], re.M)
        if intake is None:
            sys.exit("no intake cell in the DEF")
        begin, end, match = component_line(text, intake.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        middle = (int(die.group(2)) + int(die.group(4))) // 2 // 270 * 270
        line = match.group(0).replace(f" {match.group(3)} )", f" {middle} )", 1)
        text = text[:begin] + line + text[end:]

    write(arguments.target, text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
