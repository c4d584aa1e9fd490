# Layout file readers

import glob
import math
import gzip
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def kit_lefs():
    lef = os.path.join(PLATFORM, "lef")
    files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files.append(os.path.join(lef, "fakeram_256x128.lef"))
    return files


def kit_liberty_files():
    lib = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(lib, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")))
    return files


def is_filler(master):
    """Fill without devices. Decaps are spacers too, but they hold transistors."""
    return master.startswith("FILLER")


def is_repeater(master):
    return re.match(r"(BUF|INV|HB[0-9]|CKINV|CKBUF)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


class Rect:
    __slots__ = ("x1", "y1", "x2", "y2")

    def __init__(self, x1, y1, x2, y2):
        self.x1, self.x2 = min(x1, x2), max(x1, x2)
        self.y1, self.y2 = min(y1, y2), max(y1, y2)

    def overlaps(self, other):
        return self.x1 < other.x2 and other.x1 < self.x2 and self.y1 < other.y2 and other.y1 < self.y2

    def inside(self, other):
        return self.x1 >= other.x1 and self.x2 <= other.x2 and self.y1 >= other.y1 and self.y2 <= other.y2

    def grown(self, margin):
        return Rect(self.x1 - margin, self.y1 - margin, self.x2 + margin, self.y2 + margin)

    def __repr__(self):
        return f"({self.x1} {self.y1}) ({self.x2} {self.y2})"


# Liberty

def signal_pin_counts(paths):
    """Input, output and inout pins of every cell, power pins left out."""
    head = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    direction = re.compile(r'\s*direction\s*:\s*"?(\w+)"?')
    counts = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        in_pin = False
        with opener(path, "rt") as text:
            for line in text:
                match = head.match(line)
                if match and depth == 1 and match.group(1) == "cell":
                    cell = match.group(2)
                    counts[cell] = 0
                elif match and cell and depth == 2 and match.group(1) == "pin":
                    in_pin = True
                elif in_pin and depth == 3:
                    found = direction.match(line)
                    if found and found.group(1) in ("input", "output", "inout"):
                        counts[cell] += 1
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    in_pin = False
                if depth <= 1:
                    cell = None
    return counts


# LEF

class Lef:
    def __init__(self):
        self.units = 1000
        self.layers = {}
        self.vias = {}
        self.sites = {}
        self.macros = {}

    def read(self, path):
        with open(path) as text:
            lines = [line.split("#")[0] for line in text.read().split("\n")]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif words[0] in ("VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                while index < len(lines) and lines[index].split()[:2] != ["END", words[1]]:
                    index += 1
                index += 1
            elif words[0] == "DATABASE" and len(words) > 2:
                self.units = int(float(words[2]))
            elif words[0] == "LAYER" and len(words) > 1:
                index = self._layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) > 1:
                index = self._via(lines, index, words[1])
            elif words[0] == "SITE" and len(words) > 1:
                index = self._site(lines, index, words[1])
            elif words[0] == "MACRO" and len(words) > 1:
                index = self._macro(lines, index, words[1])

    def _layer(self, lines, index, name):
        layer = {"type": None, "direction": None, "pitch": None, "width": None, "spacing": None, "offset": None}
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            key = words[0]
            if key == "TYPE":
                layer["type"] = words[1]
            elif key == "DIRECTION":
                layer["direction"] = words[1]
            elif key == "PITCH":
                layer["pitch"] = float(words[1])
            elif key == "WIDTH" and layer["width"] is None:
                layer["width"] = float(words[1])
            elif key == "SPACING" and layer["spacing"] is None and len(words) == 2:
                layer["spacing"] = float(words[1])
            elif key == "OFFSET":
                layer["offset"] = float(words[1])
        self.layers[name] = layer
        return index

    def _via(self, lines, index, name):
        shapes = []
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        self.vias[name] = shapes
        return index

    def _site(self, lines, index, name):
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if not words:
                continue
            if words[0] == "END":
                break
            if words[0] == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
        return index

    def _macro(self, lines, index, name):
        macro = {"class": "", "width": 0.0, "height": 0.0, "pins": {}, "obs": []}
        pin = None
        layer = None
        in_obs = False
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if not words:
                continue
            key = words[0]
            if key == "END" and len(words) > 1 and words[1] == name:
                break
            if key == "CLASS" and pin is None and not in_obs:
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE":
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif key == "OBS":
                in_obs = True
                layer = None
            elif key == "END" and pin is not None and len(words) > 1:
                pin = None
            elif key == "END" and in_obs and len(words) == 1 and pin is None:
                in_obs = False
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer:
                values = [float(v) for v in words[1:] if v not in ("MASK",)][-4:]
                shape = (layer, Rect(*values))
                if pin is not None:
                    pin["shapes"].append(shape)
                elif in_obs:
                    macro["obs"].append(shape)
        self.macros[name] = macro
        return index

    def signal_pins(self, name):
        macro = self.macros[name]
        return [pin for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")]


def read_kit_lef(extra=()):
    lef = Lef()
    for path in list(kit_lefs()) + list(extra):
        lef.read(path)
    return lef


# Placement transforms

def transform(orient, x, y, width, height):
    """Map a master-relative point to the die for a placed origin (x, y)."""
    table = {
        "N": lambda px, py: (x + px, y + py),
        "S": lambda px, py: (x + width - px, y + height - py),
        "FN": lambda px, py: (x + width - px, y + py),
        "FS": lambda px, py: (x + px, y + height - py),
        "W": lambda px, py: (x + height - py, y + px),
        "E": lambda px, py: (x + py, y + width - px),
        "FW": lambda px, py: (x + py, y + px),
        "FE": lambda px, py: (x + height - py, y + width - px),
    }
    return table[orient]


def placed_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


# DEF

class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = []
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.blockages = []
        self._read()

    def _statements(self, lines):
        """Group section lines into statements that start with '-' and end with ';'."""
        current = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "-" and current:
                yield current
                current = []
            current.extend(words)
            if current and current[-1] == ";" and current[0] == "-":
                yield current
                current = []
        if current:
            yield current

    def _read(self):
        opener = gzip.open if self.path.endswith(".gz") else open
        with opener(self.path, "rt") as text:
            lines = text.read().split("\n")
        sections = {}
        section = None
        header = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) >= 2:
                    section = words[0]
                    sections[section] = []
                    continue
                header.append(words)
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            else:
                sections[section].append(line)

        for words in header:
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) for v in words if re.match(r"-?\d+$", v)]
                self.die = [(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
                if len(self.die) == 2:
                    (x1, y1), (x2, y2) = self.die
                    self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
                count_y = int(words[9]) if len(words) > 9 else 1
                step_x = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
                self.rows.append({"name": words[1], "site": words[2], "x": x, "y": y, "orient": words[5],
                                  "count": count_x * count_y, "step": step_x})
            elif words[0] == "TRACKS":
                self.tracks.append({"axis": words[1], "start": int(words[2]), "count": int(words[4]),
                                    "step": int(words[6]), "layers": words[8:-1]})

        for statement in self._statements(sections.get("VIAS", [])):
            self._via(statement)
        for statement in self._statements(sections.get("COMPONENTS", [])):
            self._component(statement)
        for statement in self._statements(sections.get("PINS", [])):
            self._pin(statement)
        for statement in self._statements(sections.get("NETS", [])):
            self._net(statement, self.nets, special=False)
        for statement in self._statements(sections.get("SPECIALNETS", [])):
            self._net(statement, self.special, special=True)
        for statement in self._statements(sections.get("BLOCKAGES", [])):
            self.blockages.append(statement)

    def _via(self, words):
        name = words[1]
        shapes = []
        params = {}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    x1, y1, x2, y2 = (int(v) for v in (words[index + 4], words[index + 5],
                                                       words[index + 8], words[index + 9]))
                    shapes.append((layer, x1, y1, x2, y2))
                    index += 11
                    continue
                if key == "LAYERS":
                    params["layers"] = words[index + 2:index + 5]
                    index += 5
                    continue
                values = []
                cursor = index + 2
                while cursor < len(words) and words[cursor] not in ("+", ";"):
                    values.append(words[cursor])
                    cursor += 1
                params[key] = values
                index = cursor
                continue
            index += 1
        if "layers" in params and "CUTSIZE" in params:
            bottom, cut, top = params["layers"]
            cut_x, cut_y = (int(v) for v in params["CUTSIZE"])
            space_x, space_y = (int(v) for v in params.get("CUTSPACING", ["0", "0"]))
            rows, cols = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
            enclosure = [int(v) for v in params.get("ENCLOSURE", ["0", "0", "0", "0"])]
            offset = [int(v) for v in params.get("OFFSET", ["0", "0", "0", "0"])]
            origin = [int(v) for v in params.get("ORIGIN", ["0", "0"])]
            half_w = (cols * cut_x + (cols - 1) * space_x) / 2
            half_h = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, ex, ey, ox, oy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                          (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                shapes.append((layer, origin[0] + ox - half_w - ex, origin[1] + oy - half_h - ey,
                               origin[0] + ox + half_w + ex, origin[1] + oy + half_h + ey))
            shapes.append((cut, origin[0] - half_w, origin[1] - half_h, origin[0] + half_w, origin[1] + half_h))
        self.vias[name] = shapes

    def _component(self, words):
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
        self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    def _pin(self, words):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "x": None, "y": None,
               "orient": "N", "special": False}
        name = words[1]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                cursor = index + 2
                while words[cursor] != "(":
                    cursor += 1
                values = [int(words[cursor + 1]), int(words[cursor + 2]),
                          int(words[cursor + 5]), int(words[cursor + 6])]
                pin["shapes"].append((words[index + 1], values))
                index = cursor + 8
                continue
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["x"], pin["y"] = int(words[index + 2]), int(words[index + 3])
                pin["orient"] = words[index + 5]
            index += 1
        self.pins[name] = pin

    def pin_rects(self, name):
        pin = self.pins[name]
        if pin["x"] is None:
            return []
        rects = []
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            place = transform(pin["orient"], pin["x"], pin["y"], 0, 0)
            ax, ay = place(x1, y1)
            bx, by = place(x2, y2)
            rects.append((layer, Rect(ax, ay, bx, by)))
        return rects

    def _net(self, words, table, special):
        name = words[1]
        net = {"pins": [], "use": "SIGNAL", "wires": [], "vias": [], "rects": []}
        index = 2
        while index < len(words) and words[index] == "(":
            net["pins"].append((words[index + 1], words[index + 2]))
            index += 4
        layer = None
        width = None
        last = None
        extension = not special
        routing = False
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if word == "+" or word == ";":
                routing = False
                if index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing = True
                    layer = words[index + 2]
                    width = None
                    last = None
                    index += 3
                    if special and index < len(words) and re.match(r"-?\d+$", words[index]):
                        width = int(words[index])
                        index += 1
                    continue
                if index + 1 < len(words) and words[index + 1] == "USE":
                    net["use"] = words[index + 2]
                index += 1
                continue
            if not routing:
                index += 1
                continue
            if word == "NEW":
                layer = words[index + 1]
                width = None
                last = None
                index += 2
                if special and index < len(words) and re.match(r"-?\d+$", words[index]):
                    width = int(words[index])
                    index += 1
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                if last is not None and point != last:
                    net["wires"].append((layer, width, last, point, extension))
                last = point
                index = close + 1
                continue
            if word == "RECT":
                close = words.index(")", index)
                x1, y1, x2, y2 = (int(v) for v in words[index + 2:close])
                base = last or (0, 0)
                net["rects"].append((layer, Rect(base[0] + x1, base[1] + y1, base[0] + x2, base[1] + y2)))
                index = close + 1
                continue
            if word in ORIENTS and net["vias"]:
                index += 1
                continue
            if word in ("SHAPE", "STYLE", "MASK", "TAPERRULE", "VIRTUAL"):
                index += 2
                continue
            if word in ("TAPER",):
                index += 1
                continue
            if word == "DO":
                count_x, count_y = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                via, origin = net["vias"].pop()
                for i in range(count_x):
                    for j in range(count_y):
                        net["vias"].append((via, (origin[0] + i * step_x, origin[1] + j * step_y)))
                index += 7
                continue
            if last is not None and not re.match(r"-?\d+$", word):
                net["vias"].append((word, last))
            index += 1
        table[name] = net

    def wire_rects(self, net, lef):
        """Metal rectangles of a net's wires and vias, by layer."""
        shapes = []
        for layer, width, start, end, extension in net["wires"]:
            if width is None:
                width = round(lef.layers[layer]["width"] * self.units)
            half = width / 2
            grow = half if extension else 0
            if start[1] == end[1]:
                shapes.append((layer, Rect(min(start[0], end[0]) - grow, start[1] - half,
                                           max(start[0], end[0]) + grow, start[1] + half)))
            else:
                shapes.append((layer, Rect(start[0] - half, min(start[1], end[1]) - grow,
                                           start[0] + half, max(start[1], end[1]) + grow)))
        shapes.extend(net["rects"])
        for via, (x, y) in net["vias"]:
            for layer, x1, y1, x2, y2 in self.via_shapes(via, lef):
                shapes.append((layer, Rect(x + x1, y + y1, x + x2, y + y2)))
        return shapes

    def via_shapes(self, via, lef):
        if via in self.vias:
            return self.vias[via]
        if via in lef.vias:
            scale = self.units
            return [(layer, x1 * scale, y1 * scale, x2 * scale, y2 * scale)
                    for layer, x1, y1, x2, y2 in lef.vias[via]]
        raise KeyError(f"via {via} is defined in neither the DEF nor the LEF")

    def instance_box(self, name, lef):
        component = self.components[name]
        macro = lef.macros[component["master"]]
        width, height = placed_size(component["orient"], macro["width"], macro["height"])
        x, y = component["x"], component["y"]
        return Rect(x, y, x + round(width * self.units), y + round(height * self.units))

    def instance_pin_rects(self, name, pin, lef):
        component = self.components[name]
        macro = lef.macros[component["master"]]
        scale = self.units
        place = transform(component["orient"], component["x"], component["y"],
                          macro["width"] * scale, macro["height"] * scale)
        rects = []
        for layer, rect in macro["pins"].get(pin, {"shapes": []})["shapes"]:
            ax, ay = place(rect.x1 * scale, rect.y1 * scale)
            bx, by = place(rect.x2 * scale, rect.y2 * scale)
            rects.append((layer, Rect(ax, ay, bx, by)))
        return rects


def strip_escapes(name):
    return name.replace("\\", "")


# Netlist tracing over a DEF

class Connectivity:
    """Drivers and loads of every net, from the DEF and the LEF pin directions."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net_name, net in design.nets.items():
            loads = []
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    direction = design.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.driver[net_name] = ("PIN", pin)
                    else:
                        loads.append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net_name
                master = design.components[inst]["master"]
                direction = lef.macros[master]["pins"].get(pin, {}).get("direction", "")
                if direction == "OUTPUT":
                    self.driver[net_name] = (inst, pin)
                else:
                    loads.append((inst, pin))
            self.loads[net_name] = loads

    def master(self, inst):
        return self.design.components[inst]["master"]

    def input_net(self, inst):
        for pin in ("A", "CLK"):
            net = self.pin_net.get((inst, pin))
            if net is not None:
                return net
        return None

    def clock_root(self, inst, pin="CLK"):
        """Port that clocks a pin through repeaters and clock gates, and whether it is inverted."""
        net = self.pin_net.get((inst, pin))
        inverted = False
        for _ in range(128):
            if net is None:
                return None, inverted
            source, source_pin = self.driver.get(net, (None, None))
            if source is None:
                return None, inverted
            if source == "PIN":
                return source_pin, inverted
            master = self.master(source)
            if is_clock_gate(master):
                net = self.pin_net.get((source, "CLK"))
            elif is_repeater(master):
                if "INV" in master:
                    inverted = not inverted
                net = self.pin_net.get((source, "A"))
            else:
                return None, inverted
        return None, inverted

    def source(self, inst, pin):
        """First driver of a pin that is not a repeater: ('PIN', port) or (instance, pin)."""
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN" or not is_repeater(self.master(driver[0])):
                return driver
            net = self.pin_net.get((driver[0], "A"))
        return None


# Outline

def polygon_area(points):
    total = 0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def counterclockwise(points):
    total = 0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return points if total > 0 else list(reversed(points))


def inset(points, margin):
    """Move every edge of a rectilinear polygon inward by a margin."""
    points = counterclockwise(points)
    moved = []
    count = len(points)
    for index in range(count):
        before = points[index - 1]
        here = points[index]
        after = points[(index + 1) % count]
        shift = [0, 0]
        for start, end in ((before, here), (here, after)):
            dx, dy = end[0] - start[0], end[1] - start[1]
            length = abs(dx) + abs(dy)
            # The inward normal of a counterclockwise edge points left
            shift[0] += -dy / length * margin
            shift[1] += dx / length * margin
        moved.append((here[0] + shift[0], here[1] + shift[1]))
    return moved


class Outline:
    """The L: a bounding box with its northeast corner cut away."""

    def __init__(self, die):
        self.points = die
        xs = [p[0] for p in die]
        ys = [p[1] for p in die]
        self.x_min, self.x_max, self.y_min, self.y_max = min(xs), max(xs), min(ys), max(ys)
        inner = [p for p in die if self.x_min < p[0] < self.x_max and self.y_min < p[1] < self.y_max]
        self.is_l = len(die) == 6 and len(inner) == 1
        if self.is_l:
            self.corner = inner[0]
        else:
            self.corner = ((self.x_min + self.x_max) // 2, (self.y_min + self.y_max) // 2)
        self.notch = Rect(self.corner[0], self.corner[1], self.x_max, self.y_max)

    def polygon(self):
        if self.is_l:
            return self.points
        x, y = self.corner
        return [(self.x_min, self.y_min), (self.x_max, self.y_min), (self.x_max, y), (x, y),
                (x, self.y_max), (self.x_min, self.y_max)]

    def edge_of(self, rect, tolerance):
        """Name the outline edge that a pin shape lies on, or None."""
        x, y = self.corner
        center_x = (rect.x1 + rect.x2) / 2
        center_y = (rect.y1 + rect.y2) / 2
        edges = (
            ("west", abs(rect.x1 - self.x_min) <= tolerance and self.y_min <= center_y <= self.y_max),
            ("south", abs(rect.y1 - self.y_min) <= tolerance and self.x_min <= center_x <= self.x_max),
            ("east", abs(rect.x2 - self.x_max) <= tolerance and self.y_min <= center_y <= y),
            ("north", abs(rect.y2 - self.y_max) <= tolerance and self.x_min <= center_x <= x),
            ("notch_vertical", abs(rect.x2 - x) <= tolerance and y <= center_y <= self.y_max),
            ("notch_horizontal", abs(rect.y2 - y) <= tolerance and x <= center_x <= self.x_max),
        )
        for name, hit in edges:
            if hit:
                return name
        return None


# Placement padding

def padding_faults(design, lef, padded, site_width):
    """Padded instances with a cell other than fill in the site beside them."""
    rows = {}
    for name, component in design.components.items():
        if component["status"] == "UNPLACED":
            continue
        macro = lef.macros.get(component["master"])
        if macro is None or not macro["class"].startswith("CORE"):
            continue
        box = design.instance_box(name, lef)
        rows.setdefault(component["y"], []).append((box.x1, box.x2, name, component["master"]))
    faults = []
    checked = 0
    for cells in rows.values():
        cells.sort()
        for index, (x1, x2, name, master) in enumerate(cells):
            if master not in padded:
                continue
            checked += 1
            before = index - 1
            while before >= 0 and cells[before][1] > x1 - site_width:
                if not is_filler(cells[before][3]):
                    faults.append((name, master, "west", cells[before][2]))
                    break
                before -= 1
            after = index + 1
            while after < len(cells) and cells[after][0] < x2 + site_width:
                if not is_filler(cells[after][3]):
                    faults.append((name, master, "east", cells[after][2]))
                    break
                after += 1
    return checked, faults


# Reserved tracks

def reserved_grid(design, layer_name, lef, every=4):
    """Origin and spacing of the reserved tracks of one layer, in database units."""
    direction = lef.layers[layer_name]["direction"]
    axis = "Y" if direction == "HORIZONTAL" else "X"
    for track in design.tracks:
        if track["axis"] == axis and layer_name in track["layers"]:
            low = min(p[1] if axis == "Y" else p[0] for p in design.die)
            start, step = track["start"], track["step"]
            # Count from the first track inside the die
            skipped = max(0, math.ceil((low - start) / step))
            first = start + skipped * step
            last = start + (track["count"] - 1) * step
            return axis, first, step * every, last
    raise RuntimeError(f"the DEF has no {axis} tracks for {layer_name}")


def covers_track(low, high, first, pitch, last, half):
    """Whether the span (low, high) reaches the footprint of a reserved track."""
    index = math.floor((low - half - first) / pitch) + 1
    track = first + index * pitch
    return track <= last and track - half < high and track + half > low
