#!/usr/bin/env python3
"""Floorplan, pin, macro, keep-out, scan and layer check of a placed noise_cut_met DEF."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import time
from collections import defaultdict, deque

# Targets
UTILIZATION = 0.62
OUTLINE_TOLERANCE = 0.01
ASPECT_LIMITS = (1.3, 1.7)
KEEPOUT_UM = 30.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
MACRO_MASTER = "fakeram_256x64"
MACRO_PAIRS = 4
CHANNEL_UM = (6.0, 10.0)
MACRO_TOP_GAP_UM = 2.0
CHAIN_CLOCKS = ["clk_core"] * 7 + ["pclk"]
RESET_PORTS = ("core_reset_n", "presetn")
TOP_SIGNAL_LAYER = "M7"
CHIP_LAYERS = ("M8", "M9")
PIN_SIDES = [
    ("west", ("clk_core", "core_reset_n", "tower_*"), 132),
    ("east", ("result_*",), 89),
    ("north", ("pclk", "presetn", "apb_*", "scan_*"), 100),
]
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
SHOWN_PER_KIND = 10

BUFFER = re.compile(r"^(BUF|HB)\d*x")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


class InputError(Exception):
    pass


# Failures
class Report:
    def __init__(self):
        self.failed = 0
        self.kinds = defaultdict(int)

    def fail(self, item, message, kind=None):
        self.failed += 1
        key = (item, kind or message)
        self.kinds[key] += 1
        if self.kinds[key] <= SHOWN_PER_KIND:
            print(f"FAIL {item}: {message}", flush=True)

    def close(self):
        for (item, kind), count in self.kinds.items():
            if count > SHOWN_PER_KIND:
                print(f"FAIL {item}: {count - SHOWN_PER_KIND} more of this kind ({kind})")

    @staticmethod
    def note(message):
        print(f"  {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Geometry
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(rects, target):
    clipped = [(max(r[0], target[0]), max(r[1], target[1]), min(r[2], target[2]), min(r[3], target[3]))
               for r in rects if overlaps(r, target)]
    xs = sorted({target[0], target[2]} | {c for r in clipped for c in (r[0], r[2])})
    ys = sorted({target[1], target[3]} | {c for r in clipped for c in (r[1], r[3])})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in clipped):
                return False
    return True


def transform(orient, x, y, width, height):
    """Where a point of a width x height master lands under an orientation, from the placed lower-left corner."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FE": (height - y, width - x), "FW": (y, x),
    }[orient]


def place_rect(rect, orient, origin, width, height):
    (x1, y1), (x2, y2) = (transform(orient, rect[0], rect[1], width, height),
                          transform(orient, rect[2], rect[3], width, height))
    return (origin[0] + min(x1, x2), origin[1] + min(y1, y2), origin[0] + max(x1, x2), origin[1] + max(y1, y2))


def um(value, dbu):
    return value / dbu


# LEF
class Library:
    def __init__(self):
        self.layers = []
        self.layer_type = {}
        self.layer_width = {}
        self.vias = {}
        self.masters = {}
        self.sites = {}

    def read(self, path):
        with open(path) as stream:
            tokens = []
            for match in TOKEN.finditer(stream.read()):
                token = match.group(0)
                if token[0] == "#":
                    continue
                if token[0] != '"' and len(token) > 1 and token.endswith(";"):
                    tokens += [token[:-1], ";"]
                else:
                    tokens.append(token)
        self.tokens = tokens
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "MACRO":
                index = self.read_macro(index)
            elif token == "LAYER":
                index = self.read_layer(index)
            elif token == "VIA":
                index = self.read_via(index)
            elif token == "SITE":
                index = self.read_site(index)
            elif token in ("VIARULE", "NONDEFAULTRULE"):
                index = self.block_end(index, tokens[index + 1])
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE",
                           "IRDROP", "ARRAY"):
                index = self.block_end(index, token)
            elif token == "BEGINEXT":
                index = tokens.index("ENDEXT", index) + 1
            elif token == "END" and tokens[index + 1] == "LIBRARY":
                break
            else:
                index = tokens.index(";", index) + 1
        del self.tokens

    def block_end(self, index, name):
        tokens = self.tokens
        for position in range(index + 1, len(tokens) - 1):
            if tokens[position] == "END" and tokens[position + 1] == name:
                return position + 2
        raise InputError(f"LEF block {name} has no END")

    def statements(self, start, end):
        statement = []
        for token in self.tokens[start:end]:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    def read_layer(self, index):
        name = self.tokens[index + 1]
        end = self.block_end(index, name)
        for statement in self.statements(index + 2, end - 2):
            if statement[:1] == ["TYPE"]:
                self.layer_type[name] = statement[1]
            elif len(statement) == 2 and statement[0] == "WIDTH" and name not in self.layer_width:
                self.layer_width[name] = float(statement[1])
        if self.layer_type.get(name) in ("ROUTING", "CUT"):
            self.layers.append(name)
        return end

    def read_via(self, index):
        name = self.tokens[index + 1]
        end = self.block_end(index, name)
        shapes = defaultdict(list)
        rule = {}
        layer = None
        start = index + 2
        if self.tokens[start].upper() in ("DEFAULT", "GENERATED"):
            start += 1
        for statement in self.statements(start, end - 2):
            if not statement:
                continue
            key = statement[0]
            if key == "LAYER":
                layer = statement[1]
            elif key == "RECT":
                values = [float(v) for v in statement[1:] if v != "MASK"][-4:]
                shapes[layer].append(tuple(values))
            elif key == "POLYGON":
                values = [float(v) for v in statement[1:] if v != "MASK"]
                shapes[layer].append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[key] = statement[1:]
        if rule:
            shapes = generated_via(rule, 1.0)
        self.vias[name] = dict(shapes)
        return end

    def read_site(self, index):
        name = self.tokens[index + 1]
        end = self.block_end(index, name)
        for statement in self.statements(index + 2, end - 2):
            if statement[:1] == ["SIZE"]:
                self.sites[name] = (float(statement[1]), float(statement[3]))
        return end

    def site_size(self, name, dbu):
        if name not in self.sites:
            raise InputError(f"site {name} is not in the LEF")
        return tuple(round(v * dbu) for v in self.sites[name])

    def read_macro(self, index):
        tokens = self.tokens
        name = tokens[index + 1]
        master = {"class": None, "size": None, "pins": {}}
        position = index + 2
        while True:
            token = tokens[position]
            if token == "END" and tokens[position + 1] == name:
                position += 2
                break
            if token == "PIN":
                position = self.read_pin(position, master)
            elif token == "OBS":
                position = tokens.index("END", position) + 1
            else:
                end = tokens.index(";", position)
                statement = tokens[position:end]
                if statement[0] == "CLASS":
                    master["class"] = statement[1]
                elif statement[0] == "SIZE":
                    master["size"] = (float(statement[1]), float(statement[3]))
                position = end + 1
        self.masters[name] = master
        return position

    def read_pin(self, index, master):
        tokens = self.tokens
        name = tokens[index + 1]
        pin = {"direction": None, "use": "SIGNAL", "rects": []}
        position = index + 2
        while True:
            token = tokens[position]
            if token == "END" and tokens[position + 1] == name:
                position += 2
                break
            if token == "PORT":
                position += 1
                while tokens[position] != "END":
                    end = tokens.index(";", position)
                    statement = tokens[position:end]
                    if statement[0] == "RECT":
                        values = [float(v) for v in statement[1:] if v != "MASK"][-4:]
                        pin["rects"].append(tuple(values))
                    position = end + 1
                position += 1
            else:
                end = tokens.index(";", position)
                if token == "DIRECTION":
                    pin["direction"] = tokens[position + 1]
                elif token == "USE":
                    pin["use"] = tokens[position + 1]
                position = end + 1
        master["pins"][name] = pin
        return position

    def below(self, layer, top):
        return self.layers.index(layer) <= self.layers.index(top)


def generated_via(rule, scale):
    """Metal and cut rectangles of a via given by its rule parameters."""
    cut_x, cut_y = (float(v) * scale for v in rule["CUTSIZE"][:2])
    space_x, space_y = (float(v) * scale for v in rule["CUTSPACING"][:2])
    rows, columns = (int(v) for v in rule.get("ROWCOL", ["1", "1"])[:2])
    bottom, cut, top = rule["LAYERS"][:3]
    enclosure = [float(v) * scale for v in rule["ENCLOSURE"][:4]]
    origin = [float(v) * scale for v in rule.get("ORIGIN", ["0", "0"])[:2]]
    offset = [float(v) * scale for v in rule.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2

    def box(grow_x, grow_y, shift_x, shift_y):
        return (origin[0] + shift_x - half_x - grow_x, origin[1] + shift_y - half_y - grow_y,
                origin[0] + shift_x + half_x + grow_x, origin[1] + shift_y + half_y + grow_y)

    return {
        bottom: [box(enclosure[0], enclosure[1], offset[0], offset[1])],
        cut: [box(0, 0, 0, 0)],
        top: [box(enclosure[2], enclosure[3], offset[2], offset[3])],
    }


# DEF
def def_statements(path):
    """Statements of a DEF, each a token list without its ';'; a section end comes as ['END', NAME]."""
    statement = []
    pending = ""
    with open(path) as stream:
        for line in stream:
            if pending:
                line = pending + line
                pending = ""
            if '"' in line or "#" in line:
                if line.count('"') % 2:
                    pending = line
                    continue
                tokens = [t for t in TOKEN.findall(line) if t[0] != "#"]
            else:
                tokens = line.split()
            if ";" in line and not line.rstrip().endswith(" ;"):
                tokens = [part for token in tokens
                          for part in ((token[:-1], ";") if len(token) > 1 and token.endswith(";") else (token,))]
            iterator = iter(tokens)
            for token in iterator:
                if token == ";":
                    yield statement
                    statement = []
                elif token == "END" and not statement:
                    yield ["END", next(iterator, "")]
                else:
                    statement.append(token)
    if statement or pending:
        raise InputError(f"{path} ends inside a statement")


def point(tokens, index, previous):
    """A DEF point ( x y [ext] ) with '*' for the previous coordinate; returns x, y, ext, next index."""
    if tokens[index] != "(":
        raise InputError(f"expected a point, found {tokens[index]}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    x = previous[0] if values[0] == "*" else int(float(values[0]))
    y = previous[1] if values[1] == "*" else int(float(values[1]))
    extension = int(float(values[2])) if len(values) > 2 else None
    return x, y, extension, end + 1


def two_points(tokens, index):
    """A rectangle given as two DEF points; returns it and the index after it."""
    x1, y1, _, index = point(tokens, index, (0, 0))
    x2, y2, _, index = point(tokens, index, (x1, y1))
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), index


def polygon(tokens, index):
    """Bounding box of DEF polygon points up to the next keyword; returns it and the index after it."""
    xs, ys = [], []
    while index < len(tokens) and tokens[index] == "(":
        x, y, _, index = point(tokens, index, (xs[-1], ys[-1]) if xs else (0, 0))
        xs.append(x)
        ys.append(y)
    return (min(xs), min(ys), max(xs), max(ys)), index


class Design:
    SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS",
                        "PINPROPERTIES")
    HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
              "COMPONENTMASKSHIFT")
    NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                   "FREQUENCY", "VOLTAGE", "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET", "XTALK",
                   "RECT", "POLYGON", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}

    def __init__(self, path, library):
        self.library = library
        self.keepout = None
        self.intrusions = []
        self.chip_shapes = []
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.layer_blockages = defaultdict(list)
        self.vias = {}
        self.rule_widths = {}
        self.net_pins = defaultdict(list)
        self.net_ports = defaultdict(list)
        self.pin_net = {}
        self.wire_count = 0
        self.sections = set()
        readers = {
            "COMPONENTS": self.read_component, "PINS": self.read_pin, "BLOCKAGES": self.read_blockage,
            "SPECIALNETS": self.read_special_net, "NETS": self.read_net, "VIAS": self.read_via,
            "NONDEFAULTRULES": self.read_rule,
        }
        section = None
        for statement in def_statements(path):
            if not statement:
                continue
            head = statement[0]
            if head == "END":
                self.sections.add(statement[1])
                if statement[1] == "DESIGN":
                    break
                section = None
            elif section in readers:
                if head != "-":
                    raise InputError(f"unparsed statement in {section}: {' '.join(statement[:6])}")
                readers[section](statement)
            elif section is not None:
                continue
            elif head in readers or head in self.SKIPPED_SECTIONS:
                section = head
            elif head == "UNITS":
                self.dbu = int(statement[3])
            elif head == "DIEAREA":
                values = [int(v) for v in statement if v.lstrip("-").isdigit()]
                self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                self.keepout = (self.die[2] - round(KEEPOUT_UM * self.dbu), self.die[1],
                                self.die[2], self.die[1] + round(KEEPOUT_UM * self.dbu))
            elif head == "ROW":
                self.read_row(statement)
            elif head not in self.HEADER:
                raise InputError(f"unparsed statement {' '.join(statement[:6])}")
        self.core = None
        if self.rows:
            self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                         max(r[2] for r in self.rows), max(r[3] for r in self.rows))
        for required in ("DESIGN", "COMPONENTS", "PINS", "NETS"):
            if required not in self.sections:
                raise InputError(f"{path} has no {required} section or its end")
        if self.dbu is None or self.die is None:
            raise InputError(f"{path} has no UNITS or DIEAREA")

    def watch(self, kind, net, layer, rect):
        if layer in CHIP_LAYERS:
            self.chip_shapes.append((kind, net, layer, rect))
        elif layer in KEEPOUT_LAYERS and self.keepout and overlaps(rect, self.keepout):
            self.intrusions.append((kind, net, layer, rect))

    def read_row(self, statement):
        x, y, orient = int(statement[3]), int(statement[4]), statement[5]
        count_x, count_y, step_x, step_y = 1, 1, 0, 0
        if "DO" in statement:
            at = statement.index("DO")
            count_x, count_y = int(statement[at + 1]), int(statement[at + 3])
            if "STEP" in statement:
                at = statement.index("STEP")
                step_x, step_y = int(statement[at + 1]), int(statement[at + 2])
        site = self.library.site_size(statement[2], self.dbu)
        width = (count_x - 1) * step_x + site[0]
        height = (count_y - 1) * step_y + site[1]
        self.rows.append((x, y, x + width, y + height))

    @staticmethod
    def options(statement, start):
        """Splits '+ KEY ...' options of a statement into (KEY, tokens) pairs."""
        options = []
        for token in statement[start:]:
            if token == "+":
                options.append(None)
            elif options and options[-1] is None:
                options[-1] = (token, [])
            elif options:
                options[-1][1].append(token)
        return [option for option in options if option]

    def read_component(self, statement):
        name, master = unescape(statement[1]), statement[2]
        placed = None
        for key, values in self.options(statement, 3):
            if key in ("PLACED", "FIXED", "COVER"):
                placed = (int(values[1]), int(values[2]), values[4], key)
        self.components[name] = (master, placed)

    def read_pin(self, statement):
        name = unescape(statement[1])
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
        port = []
        for key, values in self.options(statement, 2):
            if key == "NET":
                pin["net"] = unescape(values[0])
            elif key == "DIRECTION":
                pin["direction"] = values[0]
            elif key == "USE":
                pin["use"] = values[0]
            elif key == "PORT":
                port = []
            elif key == "LAYER":
                numbers = [int(v) for v in values if v.lstrip("-").isdigit()][-4:]
                port.append((values[0], tuple(numbers)))
            elif key == "POLYGON":
                numbers = [int(v) for v in values if v.lstrip("-").isdigit()]
                port.append((values[0], (min(numbers[0::2]), min(numbers[1::2]),
                                         max(numbers[0::2]), max(numbers[1::2]))))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(values[1]), int(values[2]), values[4]
                for layer, rect in port:
                    (ax, ay), (bx, by) = transform(orient, rect[0], rect[1], 0, 0), transform(orient, rect[2], rect[3], 0, 0)
                    pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        self.pins[name] = pin
        for layer, rect in pin["shapes"]:
            self.watch("pin", name, layer, rect)

    def read_blockage(self, statement):
        kind = statement[1]
        rects = []
        for at, token in enumerate(statement):
            if token == "RECT":
                rects.append(two_points(statement, at + 1)[0])
            elif token == "POLYGON":
                rects.append(polygon(statement, at + 1)[0])
        if kind == "PLACEMENT":
            if "SOFT" not in statement and "PARTIAL" not in statement:
                self.placement_blockages += rects
        elif kind == "LAYER":
            self.layer_blockages[statement[2]] += rects

    def read_via(self, statement):
        name = statement[1]
        shapes = defaultdict(list)
        rule = {}
        for key, values in self.options(statement, 2):
            if key in ("RECT", "POLYGON"):
                layer = values[0]
                numbers = [int(v) for v in values[1:] if v.lstrip("-").isdigit()]
                if key == "RECT":
                    numbers = numbers[-4:]
                shapes[layer].append((min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
            else:
                rule[key] = values
        self.vias[name] = generated_via(rule, 1) if "CUTSIZE" in rule else dict(shapes)

    def read_rule(self, statement):
        widths = {}
        for key, values in self.options(statement, 2):
            if key == "LAYER" and "WIDTH" in values:
                widths[values[0]] = int(values[values.index("WIDTH") + 1])
        self.rule_widths[statement[1]] = widths

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.library.vias:
            scaled = {layer: [tuple(round(v * self.dbu) for v in rect) for rect in rects]
                      for layer, rects in self.library.vias[name].items()}
            self.vias[name] = scaled
            return scaled
        raise InputError(f"via {name} is defined neither in the DEF nor in the LEF")

    def wire_width(self, layer, rule):
        if rule and layer in self.rule_widths.get(rule, {}):
            return self.rule_widths[rule][layer]
        return round(self.library.layer_width.get(layer, 0) * self.dbu)

    def read_route(self, kind, net, tokens, index, special, rule):
        """Walks one routing statement from its first layer; returns the index after it.

        Wire ends are taken to reach half a width (or their extension) past their points on
        every net, which may overstate a supply wire's end by a few nanometres.
        """
        while True:
            layer = tokens[index]
            index += 1
            if special:
                width = int(tokens[index])
                index += 1
            else:
                width = self.wire_width(layer, rule)
            current = None
            reach = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    x, y, extension, index = point(tokens, index, current or (0, 0))
                    if current is not None:
                        grow = max(width // 2, reach, extension or 0)
                        self.watch(kind, net, layer, (min(current[0], x) - grow, min(current[1], y) - grow,
                                                      max(current[0], x) + grow, max(current[1], y) + grow))
                        self.wire_count += not special
                    current = (x, y)
                    reach = extension or 0
                elif token == "+":
                    if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                    else:
                        return index
                elif token == "NEW":
                    index += 1
                    break
                elif token in ("MASK", "STYLE"):
                    index += 2
                elif token == "TAPER":
                    rule = None
                    index += 1
                elif token == "TAPERRULE":
                    rule = tokens[index + 1]
                    index += 2
                elif token == "RECT":
                    values = [int(v) for v in tokens[index + 2:index + 6]]
                    base = current or (0, 0)
                    self.watch(kind, net, layer, (base[0] + values[0], base[1] + values[1],
                                                  base[0] + values[2], base[1] + values[3]))
                    index += 7
                elif token == "VIRTUAL":
                    x, y, _, index = point(tokens, index + 1, current or (0, 0))
                    current = (x, y)
                else:
                    if current is None:
                        raise InputError(f"net {net}: via {token} before any point")
                    index += 1
                    orient = "N"
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        orient = tokens[index]
                        index += 1
                    repeat = (1, 1, 0, 0)
                    if index < len(tokens) and tokens[index] == "DO":
                        repeat = (int(tokens[index + 1]), int(tokens[index + 3]),
                                  int(tokens[index + 5]), int(tokens[index + 6]))
                        index += 7
                    shapes = self.via_shapes(token)
                    for via_layer, rects in shapes.items():
                        for rect in rects:
                            (ax, ay), (bx, by) = (transform(orient, rect[0], rect[1], 0, 0),
                                                  transform(orient, rect[2], rect[3], 0, 0))
                            box = (current[0] + min(ax, bx), current[1] + min(ay, by),
                                   current[0] + max(ax, bx) + (repeat[0] - 1) * repeat[2],
                                   current[1] + max(ay, by) + (repeat[1] - 1) * repeat[3])
                            self.watch(kind, net, via_layer, box)

                    # The path goes on from a via on its other metal layer.
                    metals = [name for name in shapes if self.library.layer_type.get(name) == "ROUTING"]
                    if layer in metals and len(metals) == 2:
                        layer = metals[1 - metals.index(layer)]
                        if not special:
                            width = self.wire_width(layer, rule)
                    reach = 0
            else:
                return index

    def read_routing(self, kind, net, statement, start, special):
        rule = None
        if "NONDEFAULTRULE" in statement:
            rule = statement[statement.index("NONDEFAULTRULE") + 1]
        index = start
        while index < len(statement):
            if statement[index] != "+":
                index += 1
                continue
            key = statement[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_route(kind, net, statement, index + 2, special, rule)
            elif key == "SHIELD":
                index = self.read_route(kind, net, statement, index + 3, special, rule)
            elif key in ("RECT", "POLYGON") and special:
                layer = statement[index + 2]
                at = index + 3
                if statement[at] == "+":
                    at += 3
                if key == "RECT":
                    rect, index = two_points(statement, at)
                else:
                    rect, index = polygon(statement, at)
                self.watch(kind, net, layer, rect)
            elif key in self.NET_OPTIONS or key.startswith("ANTENNA"):
                index += 2
            else:
                raise InputError(f"net {net}: unknown option + {key}")

    def connections(self, statement):
        index = 2
        pairs = []
        while index < len(statement) and statement[index] == "(":
            end = statement.index(")", index)
            pairs.append((statement[index + 1], statement[index + 2]))
            index = end + 1
        return pairs, index

    def read_special_net(self, statement):
        net = unescape(statement[1])
        _, index = self.connections(statement)
        self.read_routing("special", net, statement, index, True)

    def read_net(self, statement):
        net = unescape(statement[1])
        if net == "MUSTJOIN":
            return
        pairs, index = self.connections(statement)
        for owner, pin in pairs:
            if owner == "PIN":
                self.net_ports[net].append(unescape(pin))
            else:
                instance = unescape(owner)
                self.net_pins[net].append((instance, pin))
                self.pin_net[(instance, pin)] = net
        self.read_routing("signal", net, statement, index, False)


# Netlist
def netlist_area(path, library):
    cell_area = 0.0
    macro_area = 0.0
    count = 0
    modules = 0
    unknown = set()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open(path) as stream:
        for line in stream:
            if line.lstrip().startswith("module "):
                modules += 1
            match = statement.match(line)
            if not match or match.group(1) in keywords:
                continue
            master = library.masters.get(match.group(1))
            if master is None:
                unknown.add(match.group(1))
                continue
            area = master["size"][0] * master["size"][1]
            count += 1
            if master["class"] == "BLOCK":
                macro_area += area
            else:
                cell_area += area
    if unknown:
        raise InputError(f"{path}: cells not in the LEF: {', '.join(sorted(unknown)[:5])}")
    if modules != 1 or count == 0:
        raise InputError(f"{path}: expected one flat module with cells, found {modules} modules and {count} cells")
    return cell_area, macro_area, count


# Checks
def check_outline(design, library, netlist, report):
    dbu = design.dbu
    core = design.core
    if core is None:
        report.fail("outline", "the DEF has no rows, so the core is unknown")
        return
    width, height = um(core[2] - core[0], dbu), um(core[3] - core[1], dbu)
    core_area = width * height

    placed_cells = 0.0
    macros = 0.0
    for master, _ in design.components.values():
        size = library.masters[master]["size"]
        if library.masters[master]["class"] == "BLOCK":
            macros += size[0] * size[1]
        else:
            placed_cells += size[0] * size[1]
    report.note(f"core {width:.3f} x {height:.3f} um, {core_area:.1f} um2, aspect {width / height:.3f}")
    report.note(f"utilization at placement {100 * (placed_cells + macros) / core_area:.1f} % "
                f"(cells {placed_cells:.1f} um2 with taps, macros {macros:.1f} um2)")

    aspect = width / height
    if not ASPECT_LIMITS[0] <= aspect <= ASPECT_LIMITS[1]:
        shape = "wider than tall" if width > height else "taller than wide"
        report.fail("outline", f"core aspect ratio {aspect:.3f} ({shape}) is outside "
                               f"{ASPECT_LIMITS[0]} to {ASPECT_LIMITS[1]} (width over height)")

    if netlist is None:
        return
    cell_area, macro_area, count = netlist
    intended = (cell_area + macro_area) / UTILIZATION + KEEPOUT_UM ** 2
    report.note(f"synthesized cells {count}, {cell_area:.1f} um2, macros {macro_area:.1f} um2: "
                f"rule core area {intended:.1f} um2, utilization of the rule "
                f"{100 * (cell_area + macro_area) / (core_area - KEEPOUT_UM ** 2):.2f} %")
    if abs(core_area / intended - 1) > OUTLINE_TOLERANCE:
        report.fail("outline", f"core area {core_area:.1f} um2 is {100 * (core_area / intended - 1):+.2f} % "
                               f"off the {intended:.1f} um2 that {100 * UTILIZATION:.0f} % of the synthesized "
                               f"area plus the keep-out gives (tolerance {100 * OUTLINE_TOLERANCE:.0f} %)")


def check_keepout(design, library, report):
    keepout = design.keepout
    report.note(f"keep-out {um(keepout[0], design.dbu):.3f} {um(keepout[1], design.dbu):.3f} "
                f"{um(keepout[2], design.dbu):.3f} {um(keepout[3], design.dbu):.3f} um")
    if not covers(design.placement_blockages, keepout):
        report.fail("keepout", "no hard placement blockage covers the keep-out")
    for layer in KEEPOUT_LAYERS:
        if not covers(design.layer_blockages.get(layer, []), keepout):
            report.fail("keepout", f"no routing obstruction on {layer} covers the keep-out")

    dbu = design.dbu
    for name, (master, placed) in design.components.items():
        if placed is None:
            report.fail("keepout", f"instance {name} is not placed, so the keep-out can't be judged",
                        "unplaced instances")
            continue
        width, height = (round(v * dbu) for v in library.masters[master]["size"])
        if placed[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (placed[0], placed[1], placed[0] + width, placed[1] + height)
        if overlaps(box, keepout):
            report.fail("keepout", f"instance {name} ({master}) overlaps the keep-out", "instances in the keep-out")

    for kind, net, layer, rect in design.intrusions:
        what = {"special": "supply wire of", "signal": "signal wire of", "pin": "pin"}[kind]
        report.fail("keepout", f"{what} {net} on {layer} enters the keep-out at "
                               f"({um(rect[0], dbu):.3f}, {um(rect[1], dbu):.3f})", f"{kind} wires in the keep-out")


def check_pins(design, report):
    die = design.die
    sides = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            report.fail("pins", f"pin {name} is not placed", "unplaced pins")
            continue
        box = (min(s[1][0] for s in pin["shapes"]), min(s[1][1] for s in pin["shapes"]),
               max(s[1][2] for s in pin["shapes"]), max(s[1][3] for s in pin["shapes"]))
        touched = [side for side, hit in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                          ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if hit]
        sides[name] = touched[0] if len(touched) == 1 else ("corner" if touched else "inside")

    claimed = set()
    for side, patterns, expected in PIN_SIDES:
        group = sorted(name for name in sides if any(fnmatch.fnmatchcase(name, p) for p in patterns))
        claimed.update(group)
        if len(group) != expected:
            report.fail("pins", f"{len(group)} pins match {' '.join(patterns)}, expected {expected}")
        wrong = [name for name in group if sides[name] != side]
        for name in wrong:
            report.fail("pins", f"pin {name} is on the {sides[name]} edge, not the {side} edge",
                        f"pins off the {side} edge")
        report.note(f"{side}: {len(group) - len(wrong)} of {len(group)} pins in place")
    for name in sorted(set(sides) - claimed):
        report.fail("pins", f"pin {name} has no side in the plan (on the {sides[name]} edge)")


def check_macros(design, library, report):
    dbu = design.dbu
    found = {}
    for name, (master, placed) in design.components.items():
        if master != MACRO_MASTER:
            continue
        match = re.fullmatch(r"g_channel\[(\d+)\][./]u_channel[./]u_macro_([ab])[./]u_macro", name)
        if not match:
            report.fail("macros", f"{MACRO_MASTER} instance {name} has no pair and buffer in its name")
            continue
        if placed is None:
            report.fail("macros", f"macro {name} is not placed")
            continue
        key = (int(match.group(1)), match.group(2))
        if key in found:
            report.fail("macros", f"macros {found[key][0]} and {name} both claim pair {key[0]} buffer {key[1]}")
        width, height = (round(v * dbu) for v in library.masters[master]["size"])
        if placed[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (placed[0], placed[1], placed[0] + width, placed[1] + height)
        size = library.masters[master]["size"]
        pin_x = []
        for pin in library.masters[master]["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for rect in pin["rects"]:
                placed_rect = place_rect([v * dbu for v in rect], placed[2], placed[:2],
                                         size[0] * dbu, size[1] * dbu)
                pin_x.append((placed_rect[0] + placed_rect[2]) / 2)
        if not pin_x:
            raise InputError(f"{MACRO_MASTER} has no signal pin shapes in its LEF")
        middle = (box[0] + box[2]) / 2
        facing = "east" if min(pin_x) > middle else "west" if max(pin_x) < middle else "both sides"
        found[key] = (name, placed[2], box, facing)

    expected = {(pair, side) for pair in range(MACRO_PAIRS) for side in "ab"}
    for pair, side in sorted(expected - set(found)):
        report.fail("macros", f"no {MACRO_MASTER} for pair {pair} buffer {'0' if side == 'a' else '1'} "
                              f"(g_channel[{pair}].u_channel.u_macro_{side})")
    for key in sorted(set(found) - expected):
        report.fail("macros", f"macro {found[key][0]} is outside the four pairs")
    if not found:
        return

    for (pair, side), (name, orient, box, facing) in sorted(found.items()):
        if side == "a" and (orient != "FN" or facing != "east"):
            report.fail("macros", f"macro {name} (A of pair {pair}) is {orient} with pins facing {facing}, "
                                  f"not mirrored (FN) with pins facing east")
        if side == "b" and (orient != "N" or facing != "west"):
            report.fail("macros", f"macro {name} (B of pair {pair}) is {orient} with pins facing {facing}, "
                                  f"not N with pins on the west")

    bottoms = {box[1] for _, _, box, _ in found.values()}
    if len(bottoms) != 1:
        report.fail("macros", "the macros do not stand in one row: bottoms at "
                              + ", ".join(f"{um(y, dbu):.3f}" for y in sorted(bottoms)) + " um")
    core_top = design.core[3] if design.core else design.die[3]
    for name, _, box, _ in found.values():
        gap = um(core_top - box[3], dbu)
        if gap < 0 or gap > MACRO_TOP_GAP_UM:
            report.fail("macros", f"macro {name} top edge is {gap:.3f} um below the core's top edge "
                                  f"(0 to {MACRO_TOP_GAP_UM} um)")

    previous_east = None
    for pair in range(MACRO_PAIRS):
        if (pair, "a") not in found or (pair, "b") not in found:
            previous_east = None
            continue
        a_box, b_box = found[(pair, "a")][2], found[(pair, "b")][2]
        channel = um(b_box[0] - a_box[2], dbu)
        if b_box[0] < a_box[2]:
            report.fail("macros", f"pair {pair}: A is not west of B")
        elif not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            report.fail("macros", f"pair {pair}: channel of {channel:.3f} um between A and B "
                                  f"(expected {CHANNEL_UM[0]} to {CHANNEL_UM[1]} um)")
        west = min(a_box[0], b_box[0])
        if previous_east is not None and west < previous_east:
            report.fail("macros", f"pair {pair} is not east of pair {pair - 1}")
        previous_east = max(a_box[2], b_box[2])
        report.note(f"pair {pair}: A {found[(pair, 'a')][1]} at {um(a_box[0], dbu):.3f}, "
                    f"B {found[(pair, 'b')][1]} at {um(b_box[0], dbu):.3f}, channel {channel:.3f} um")


class Netlist:
    """Drivers and loads of the placed netlist, with pin directions from the LEF."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.master = {name: master for name, (master, _) in design.components.items()}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        port_direction = {name: pin["direction"] for name, pin in design.pins.items()}
        for net, pins in design.net_pins.items():
            for instance, pin in pins:
                master = self.master.get(instance)
                if master is None:
                    raise InputError(f"net {net} names instance {instance}, which is not in COMPONENTS")
                direction = library.masters[master]["pins"].get(pin, {}).get("direction")
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append(("cell", instance, pin))
                if direction in ("INPUT", "INOUT"):
                    self.loads[net].append(("cell", instance, pin))
                if direction is None:
                    raise InputError(f"pin {pin} of {instance} ({master}) has no direction in the LEF")
        for net, ports in design.net_ports.items():
            for port in ports:
                if port_direction.get(port) == "INPUT":
                    self.drivers[net].append(("port", port, None))
                else:
                    self.loads[net].append(("port", port, None))
        self.port_net = {}
        for net, ports in design.net_ports.items():
            for port in ports:
                self.port_net[port] = net
        self.clock_memo = {}

    def pins_of(self, instance, direction):
        master = self.library.masters[self.master[instance]]
        return [name for name, pin in master["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def is_register(self, instance):
        master = self.master[instance]
        entry = self.library.masters[master]
        return entry["class"] == "CORE" and "CLK" in entry["pins"] and not CLOCK_GATE.match(master)

    def is_scan_flop(self, instance):
        pins = self.library.masters[self.master[instance]]["pins"]
        return "SI" in pins and "SE" in pins

    def clock_root(self, net):
        """Follows a clock net back through buffers, inverters and clock gates.

        Returns the clock port (or None and the reason) and whether a clock gate lies on the way.
        """
        if net is None:
            return None, "an open clock pin", False
        first = net
        path = []
        while net not in self.clock_memo:
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                self.clock_memo[net] = (None, f"net {net} with {len(drivers)} drivers", False)
                break
            kind, owner, _ = drivers[0]
            if kind == "port":
                self.clock_memo[net] = (owner, None, False)
                break
            master = self.master[owner]
            if BUFFER.match(master) or INVERTER.match(master):
                following, gate = self.pins_of(owner, "INPUT")[0], False
            elif CLOCK_GATE.match(master):
                following, gate = "CLK", True
            else:
                self.clock_memo[net] = (None, f"{owner} ({master})", False)
                break
            upstream = self.design.pin_net.get((owner, following))
            if upstream is None or len(path) > 200:
                self.clock_memo[net] = (None, f"{owner} ({master}) with an open or looped input", False)
                break
            path.append((net, gate))
            net = upstream
        root, why, gated = self.clock_memo[net]
        for visited, gate in reversed(path):
            gated = gated or gate
            self.clock_memo[visited] = (root, why, gated)
        return self.clock_memo[first]

    def fanout(self, net):
        """Loads that a net reaches through buffers and inverters, each with its inversion."""
        reached = []
        queue = deque([(net, False)])
        seen = {net}
        while queue:
            current, inverted = queue.popleft()
            for kind, owner, pin in self.loads.get(current, []):
                if kind == "cell" and (BUFFER.match(self.master[owner]) or INVERTER.match(self.master[owner])):
                    flips = bool(INVERTER.match(self.master[owner]))
                    for output in self.pins_of(owner, "OUTPUT"):
                        following = self.design.pin_net.get((owner, output))
                        if following and following not in seen:
                            seen.add(following)
                            queue.append((following, inverted != flips))
                else:
                    reached.append((kind, owner, pin, inverted))
        return reached

    def first_stage_source(self, flop):
        """What makes a flop a synchronizer's first stage, or None.

        Such a flop samples every cycle (no clock gate on its clock) and its D comes, through
        buffers and inverters alone, from a flop on another clock or from a reset port. The
        capture registers of the crossings also take data from the other clock, but they sit
        behind clock gates and load only when the data is stable.
        """
        own_clock, _, gated = self.clock_root(self.design.pin_net.get((flop, "CLK")))
        if gated:
            return None
        net = self.design.pin_net.get((flop, "D"))
        for _ in range(100):
            drivers = self.drivers.get(net, []) if net else []
            if len(drivers) != 1:
                return None
            kind, owner, _ = drivers[0]
            if kind == "port":
                return f"port {owner}" if owner in RESET_PORTS else None
            master = self.master[owner]
            if self.is_register(owner):
                clock, why, _ = self.clock_root(self.design.pin_net.get((owner, "CLK")))
                return None if clock == own_clock else f"{owner} on {clock or why}"
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return None
            net = self.design.pin_net.get((owner, self.pins_of(owner, "INPUT")[0]))
        return None


def check_scan(design, library, report):
    netlist = Netlist(design, library)
    registers = [name for name in design.components if netlist.is_register(name)]
    if not registers:
        report.fail("scan", "the DEF has no flops")
        return
    for name in registers:
        if not netlist.is_scan_flop(name):
            report.fail("scan", f"flop {name} ({netlist.master[name]}) is not a scan flop", "non-scan flops")

    chain_of = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        members = []
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = netlist.port_net.get(port_in)
        if net is None:
            report.fail("scan", f"chain {chain}: {port_in} drives no net")
            continue
        while True:
            loads = netlist.fanout(net)
            flops = [owner for kind, owner, pin, _ in loads if kind == "cell" and pin == "SI"]
            ports = [owner for kind, owner, _, _ in loads if kind == "port" and owner.startswith("scan_out")]
            last = members[-1] if members else port_in
            if len(flops) > 1 or (flops and ports):
                report.fail("scan", f"chain {chain}: {last} forks to {', '.join((flops + ports)[:4])}")
                break
            if flops:
                flop = flops[0]
                if flop in chain_of:
                    report.fail("scan", f"chain {chain}: {flop} is reached again (already in chain {chain_of[flop]})")
                    break
                chain_of[flop] = chain
                members.append(flop)
                if not netlist.master[flop].startswith("SDFH"):
                    report.fail("scan", f"chain {chain}: {flop} is {netlist.master[flop]}, not an SDFH flop",
                                "chain flops of another kind")
                net = design.pin_net.get((flop, "QN"))
                if net is None:
                    report.fail("scan", f"chain {chain}: QN of {flop} is open")
                    break
                continue
            if ports == [port_out]:
                break
            if ports:
                report.fail("scan", f"chain {chain}: {last} reaches {', '.join(ports)} instead of {port_out}")
            else:
                report.fail("scan", f"chain {chain} breaks after {last}: its output reaches neither a scan "
                                    f"input nor {port_out}")
            break

        wrong_clock = 0
        for flop in members:
            root, why, _ = netlist.clock_root(design.pin_net.get((flop, "CLK")))
            if root != clock:
                wrong_clock += 1
                report.fail("scan", f"chain {chain}: {flop} is clocked by {root or why}, not {clock}",
                            f"chain {chain} flops on another clock")
        if members:
            source = netlist.first_stage_source(members[-1])
            if source:
                report.fail("scan", f"chain {chain} ends on {members[-1]}, a synchronizer first stage "
                                    f"(data from {source})")
            report.note(f"chain {chain}: {len(members)} flops on {clock}, "
                        f"{len(members) - wrong_clock} on the right clock, last {members[-1]}")
        else:
            report.fail("scan", f"chain {chain} holds no flop")

    for name in registers:
        if name not in chain_of:
            report.fail("scan", f"flop {name} is in no chain", "flops outside every chain")

    enabled = set()
    inverted_enable = set()
    if "scan_en" in netlist.port_net:
        for kind, owner, pin, inverted in netlist.fanout(netlist.port_net["scan_en"]):
            if kind == "cell" and pin == "SE":
                (inverted_enable if inverted else enabled).add(owner)
    else:
        report.fail("scan", "scan_en drives no net")
    scan_flops = [name for name in registers if netlist.is_scan_flop(name)]
    missing = [name for name in scan_flops if name not in enabled]
    for name in missing:
        how = "inverted" if name in inverted_enable else "at all"
        report.fail("scan", f"scan_en does not reach SE of {name} {how}", f"flops without scan_en {how}")
    report.note(f"scan flops {len(scan_flops)}, in chains {len(chain_of)}, "
                f"SE reached from scan_en {len(scan_flops) - len(missing)}")


def check_settings(paths, library, report):
    if not paths:
        report.fail("layers", "no flow settings files to read")
        return
    top_settings = 0
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            report.fail("layers", f"can't read {path}: {error.strerror}")
            continue
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0]
            where = f"{os.path.basename(path)} line {number}"
            for layer in re.findall(r"\b(M\d+)\b", code):
                if layer in CHIP_LAYERS:
                    report.fail("layers", f"{where} names {layer}, which belongs to the chip")
            for option, _, top in re.findall(r"-(signal|clock)\s+\{?\s*(M\d+)\s*-\s*(M\d+)", code):
                if option == "signal":
                    top_settings += 1
                    if top != TOP_SIGNAL_LAYER:
                        report.fail("layers", f"{where} sets the top signal layer to {top}, not {TOP_SIGNAL_LAYER}")
                elif top not in library.layers or not library.below(top, TOP_SIGNAL_LAYER):
                    report.fail("layers", f"{where} routes clocks up to {top}, above {TOP_SIGNAL_LAYER}")
            for top in re.findall(r"(?:-max_routing_layer|-top_routing_layer|MAX_ROUTING_LAYER\W*)\s*(M\d+)", code):
                top_settings += 1
                if top != TOP_SIGNAL_LAYER:
                    report.fail("layers", f"{where} sets the top routing layer to {top}, not {TOP_SIGNAL_LAYER}")
    if not top_settings:
        report.fail("layers", f"no top signal layer is set in {', '.join(os.path.basename(p) for p in paths)}")
    report.note(f"settings: {top_settings} top signal layer settings in {len(paths)} files")


def check_chip_layers(design, report):
    counts = defaultdict(int)
    for kind, net, layer, rect in design.chip_shapes:
        counts[(kind, layer)] += 1
    for (kind, layer), count in sorted(counts.items()):
        what = {"special": "supply shapes", "signal": "signal wires or vias", "pin": "pin shapes"}[kind]
        report.fail("layers", f"{count} {what} on {layer}, which belongs to the chip")
    report.note(f"routed signal segments in the DEF: {design.wire_count}")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed noise_cut_met DEF against the floorplan and scan plan.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("settings", nargs="*", help="flow scripts that set routing layers (default: flow/*.tcl)")
    parser.add_argument("--netlist", help="synthesized netlist (default: synth.v beside the DEF)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    started = time.time()
    report = Report()
    print(f"check_floorplan: {arguments.def_file}")
    try:
        library = Library()
        for name in (TECH_LEF,) + CELL_LEFS + (MACRO_MASTER + ".lef",):
            path = os.path.join(arguments.lef_dir, name)
            if not os.path.isfile(path):
                raise InputError(f"LEF {path} is missing (is FLOW_HOME set?)")
            library.read(path)

        if not os.path.isfile(arguments.def_file):
            raise InputError(f"DEF {arguments.def_file} is missing")
        design = Design(arguments.def_file, library)
        unknown = sorted({master for master, _ in design.components.values() if master not in library.masters})
        if unknown:
            raise InputError(f"masters not in the LEF: {', '.join(unknown[:5])}")
        report.note(f"{len(design.components)} instances, {len(design.pins)} pins, "
                    f"read in {time.time() - started:.1f} s")

        netlist_path = arguments.netlist or os.path.join(os.path.dirname(arguments.def_file), "synth.v")
        netlist = None
        if os.path.isfile(netlist_path):
            netlist = netlist_area(netlist_path, library)
        else:
            report.fail("outline", f"synthesized netlist {netlist_path} is missing")

        settings = arguments.settings or sorted(glob.glob(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                       "..", "flow", "*.tcl")))
        check_outline(design, library, netlist, report)
        check_keepout(design, library, report)
        check_pins(design, report)
        check_macros(design, library, report)
        check_scan(design, library, report)
        check_settings(settings, library, report)
        check_chip_layers(design, report)
    except Exception as error:
        report.fail("input", f"{type(error).__name__}: {error}")

    report.close()
    elapsed = time.time() - started
    if report.failed:
        print(f"check_floorplan: FAIL, {report.failed} failed items ({elapsed:.1f} s)")
        return 1
    print(f"check_floorplan: PASS ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
