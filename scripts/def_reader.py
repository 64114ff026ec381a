# ============================================================================
# def_reader.py
# Reader of the final DEF, LEF sizes and layout settings
# ============================================================================

import os
import re
import shlex


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------------

def read_layout_env(level_dir):
    path = os.path.join(level_dir, "layout.env")
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: missing")
    settings = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"export\s+(\w+)=(.*)$", line)
        if not match:
            raise LayoutError(f"{path}:{number}: unparsed line")
        value = shlex.split(match.group(2))
        settings[match.group(1)] = value[0] if value else ""
    for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
        if name not in settings:
            raise LayoutError(f"{path}: {name} is not set")
    return settings


def lef_paths(settings):
    paths = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"{path}: missing")
    return paths


# ----------------------------------------------------------------------------
# LEF macros
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}      # pin name -> [(layer, x1, y1, x2, y2)] in um
        self.directions = {}  # pin name -> INPUT, OUTPUT or INOUT


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for number, line in enumerate(open(path), 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise LayoutError(f"{path}:{number}: unparsed SIZE")
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins.setdefault(pin, [])
            elif words[0] == "DIRECTION" and pin is not None:
                macro.directions[pin] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer is not None:
                numbers = [float(w) for w in words[1:5] if w != "MASK"]
                macro.pins[pin].append((layer, *numbers))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = layer = None
                elif words[1] == macro.name:
                    if macro.width is None:
                        raise LayoutError(f"{path}: macro {macro.name} has no SIZE")
                    macro = None
    if not macros:
        raise LayoutError("no macro in the LEF files")
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []       # (instance or PIN, pin name)
        self.use = "SIGNAL"
        self.segments = []   # (layer, x1, y1, x2, y2) centre lines in DEF units
        self.patches = []    # (layer, x1, y1, x2, y2) RECT shapes in DEF units
        self.vias = []       # (bottom layer, via name, x, y)


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}   # name -> (cell, x, y, orientation)
        self.ports = {}        # name -> [(layer, x1, y1, x2, y2)] placed shapes
        self.nets = {}
        self.special = []      # (net, layer, x1, y1, x2, y2) strap rectangles


def statements(path, first, last):
    """Statements of one DEF section, each as its list of tokens."""
    inside = False
    tokens = []
    for line in open(path):
        if not inside:
            if line.startswith(first):
                inside = True
            continue
        if line.startswith(last):
            if tokens:
                raise LayoutError(f"{path}: {first} ends inside a statement")
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    raise LayoutError(f"{path}: no {last} after {first}" if inside else f"{path}: no {first} section")


def routed_shapes(net, tokens, start, path):
    layer = None
    point = None
    index = start
    while index < len(tokens):
        word = tokens[index]
        if word in ("+", ";"):
            break
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if word in ("TAPER", "MASK") or word.startswith("TAPERRULE"):
            index += 2 if word in ("MASK", "TAPERRULE") else 1
            continue
        if word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise LayoutError(f"{path}: net {net.name}: unparsed point")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                net.segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            values = [int(v) for v in tokens[index + 2:index + 6]]
            net.patches.append((layer, point[0] + values[0], point[1] + values[1],
                                point[0] + values[2], point[1] + values[3]))
            index += 7
            continue
        if word == "VIRTUAL":
            point = None
            index += 1
            continue
        if re.match(r"^[A-Za-z]", word) and point is not None:
            net.vias.append((layer, word, point[0], point[1]))
            index += 1
            continue
        raise LayoutError(f"{path}: net {net.name}: unparsed word {word}")
    return index


def read_def(path, want=("components", "nets")):
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: missing")
    design = Design()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                design.die = tuple(numbers[:4])
            elif line.startswith("COMPONENTS"):
                break
    if design.units is None or design.die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if "end" in want:
        with open(path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(path) - 200))
            if b"END DESIGN" not in handle.read():
                raise LayoutError(f"{path}: no END DESIGN, file cut short")

    if "components" in want:
        for tokens in statements(path, "COMPONENTS", "END COMPONENTS"):
            if tokens[0] != "-":
                raise LayoutError(f"{path}: unparsed component {' '.join(tokens[:4])}")
            name, cell = tokens[1].replace("\\", ""), tokens[2]
            x = y = None
            orientation = ""
            for index, word in enumerate(tokens):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    orientation = tokens[index + 5]
            design.components[name] = (cell, x, y, orientation)

    if "ports" in want:
        for tokens in statements(path, "PINS", "END PINS"):
            name = tokens[1]
            shapes = []
            layer = None
            location = None
            rects = []
            for index, word in enumerate(tokens):
                if word == "LAYER":
                    layer = tokens[index + 1]
                    values = [int(v) for v in tokens[index + 3:index + 9] if v.lstrip("-").isdigit()]
                    rects.append((layer, values[0], values[1], values[2], values[3]))
                elif word in ("PLACED", "FIXED"):
                    location = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                    for layer, x1, y1, x2, y2 in rects:
                        shapes.append((layer, location[0] + x1, location[1] + y1,
                                       location[0] + x2, location[1] + y2))
                    rects = []
            design.ports[name] = shapes

    if "nets" in want:
        for tokens in statements(path, "NETS", "END NETS"):
            if tokens[0] != "-":
                raise LayoutError(f"{path}: unparsed net {' '.join(tokens[:4])}")
            net = Net(tokens[1].replace("\\", ""))
            index = 2
            while index < len(tokens):
                word = tokens[index]
                if word == "(":
                    net.pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                    index += 4
                elif word == "+" and tokens[index + 1] == "USE":
                    net.use = tokens[index + 2]
                    index += 3
                elif word == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = routed_shapes(net, tokens, index + 1, path)
                elif word == "+":
                    index += 2
                else:
                    index += 1
            design.nets[net.name] = net

    if "special" in want:
        for tokens in statements(path, "SPECIALNETS", "END SPECIALNETS"):
            name = tokens[1]
            layer = width = None
            point = None
            for index, word in enumerate(tokens):
                if word in ("ROUTED", "NEW", "FIXED"):
                    layer, width = tokens[index + 1], int(tokens[index + 2])
                    point = None
                elif word == "(" and layer is not None:
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None and width:
                        half = width // 2
                        across_x = 0 if point[1] == y else half
                        across_y = half if point[1] == y else 0
                        design.special.append((name, layer, min(point[0], x) - across_x,
                                               min(point[1], y) - across_y, max(point[0], x) + across_x,
                                               max(point[1], y) + across_y))
                    point = (x, y)
    return design
