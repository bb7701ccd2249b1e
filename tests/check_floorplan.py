#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py -- placed floorplan and scan against their targets
# =============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
from bisect import bisect_left, bisect_right
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# =============================================================================
# Targets
# =============================================================================

# The floorplan sizes the core for 52 % from the scanned netlist and rounds
# the outline up to the placement grid, which leaves the figure just under
# 52 %. Placement then adds buffers and resizes cells. Outside 50 to 55 % the
# core no longer fits the netlist that was placed.
UTILIZATION        = 0.52
UTILIZATION_LOW    = 0.50
UTILIZATION_HIGH   = 0.55

M6_BAND_SHARE      = 0.40
M6_STRAP_LIMIT     = 0.12
M6_FREE_LIMIT      = 1.0 / 3.0
LANE_TOP_LAYER     = 6
TOP_TOP_LAYER      = 7
POWER_ONLY_LAYERS  = ("M8", "M9")

LANE_COUNT         = 8
CHANNEL_LIMIT      = 12.0
SCAN_CHAINS        = 8
LOCKUP_LATCHES     = 8
MACROS_PER_LANE    = 3

# Planned instances as placed, corrected from the measured design
# (specification, section 1.1): standard cells with taps, clock and repair
# buffers, without fill, decap or macros. The estimates before synthesis
# are kept for the reports. A quarter either way bounds a placement, and a
# routed level may not grow past its plan by more than 5%. The top's plan
# of revision 3.1 is derived from its parts, and the part that stands at
# placement (logic, spares, clock gates and lockup latches, without taps,
# clock tree or hold cells) is held within 5%.
LANE_INSTANCES     = 30000
TOP_INSTANCES      = 26000
TOP_PLACED_CELLS   = 19900
UNIT_INSTANCES     = 265000
LANE_ESTIMATE      = 25000
TOP_ESTIMATE       = 12000
UNIT_ESTIMATE      = 212000
SIZE_TOLERANCE     = 0.25
PLACED_TOLERANCE   = 0.05
SIZE_GROWTH        = 0.05

BANK_MASTER        = "fakeregfile_128x64"
BANK_ROLES         = ("dividend", "divisor", "result")
TAP_PREFIX         = "u_tap."
LANE_DRAIN_PIN     = "drain_data"
PAIRED_TOP_PORTS   = ("opnd_dividend", "opnd_divisor", "wb_data")

TOP_PORT_EDGES = (
    ("opnd_*",  "north"), ("wb_*",    "north"),
    ("issue_*", "west"),  ("wake_*",  "west"),  ("clk",    "west"),  ("rst_n", "west"),
    ("reg_*",   "south"), ("tck",     "south"), ("tms",    "south"), ("tdi",   "south"),
    ("tdo",     "south"), ("trst_n",  "south"), ("scan_*", "south"),
)

KIT_LEFS = (
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
)

TAP_CELL   = re.compile(r"^TAPCELL")
FILL_CELL  = re.compile(r"^(FILLER|FILL|DECAP)")
SCAN_FLOP  = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH      = re.compile(r"^D[HL]L")
LOW_LATCH  = re.compile(r"^DLL")
BUFFER     = re.compile(r"^(BUF|HB\dx)")


class CheckError(Exception):
    pass


# =============================================================================
# Geometry
# =============================================================================

# Orientation as the matrix (a, b, c, d) of x' = a x + b y, y' = c x + d y
ORIENTS = {
    "N":  (1, 0, 0, 1),   "S":  (-1, 0, 0, -1), "W":  (0, -1, 1, 0),  "E":  (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),  "FS": (1, 0, 0, -1),  "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}

SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def transform(orient, x, y):
    a, b, c, d = ORIENTS[orient]
    return a * x + b * y, c * x + d * y


def transform_rect(orient, rect):
    points = [transform(orient, x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def place_rect(rect, orient, size, location):
    """A master's shape where an instance of it is placed."""
    outline = transform_rect(orient, (0, 0, size[0], size[1]))
    moved = transform_rect(orient, rect)
    return shift(moved, location[0] - outline[0], location[1] - outline[1])


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2] and
            first[1] < second[3] and second[1] < first[3])


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def edges_touched(rect, die):
    found = set()
    if rect[3] >= die[3]:
        found.add("north")
    if rect[1] <= die[1]:
        found.add("south")
    if rect[0] <= die[0]:
        found.add("west")
    if rect[2] >= die[2]:
        found.add("east")
    return found


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def length(intervals):
    return sum(high - low for low, high in intervals)


def intersection_length(first, second):
    total = 0
    index = 0
    for low, high in first:
        while index < len(second) and second[index][1] <= low:
            index += 1
        scan = index
        while scan < len(second) and second[scan][0] < high:
            total += min(high, second[scan][1]) - max(low, second[scan][0])
            scan += 1
    return total


def bus_base(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# =============================================================================
# LEF and DEF reading
# =============================================================================

WORD = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')


def words_of(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    return [word for word in WORD.findall(text) if word[0] != "#"]


def block_end(words, start, name):
    for index in range(start, len(words) - 1):
        if words[index] == "END" and words[index + 1] == name:
            return index
    raise CheckError(f"no END {name}")


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


# -----------------------------------------------------------------------------
# LEF: layers, vias, sites and macros
# -----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.sites = {}
        self.macros = {}

    def read(self, path):
        words = words_of(path)
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = words[index + 1]
                end = block_end(words, index + 2, name)
                body = words[index + 2:end]
                if word == "LAYER":
                    self.layers[name] = self.read_layer(body)
                elif word == "VIA":
                    self.vias[name] = [body[i + 1] for i, word in enumerate(body) if word == "LAYER"]
                elif word == "SITE":
                    size = body.index("SIZE")
                    self.sites[name] = (float(body[size + 1]), float(body[size + 3]))
                elif word == "MACRO":
                    self.macros[name] = self.read_macro(body)
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                index = block_end(words, index + 1, word) + 2
            elif word == "END":
                if words[index + 1] == "LIBRARY":
                    return
                index += 2
            else:
                index += 1
        raise CheckError(f"{path}: no END LIBRARY")

    @staticmethod
    def read_layer(body):
        layer = {"type": None, "direction": None, "pitch": None, "width": None,
                 "spacing": None, "table": None}
        for statement in statements(body):
            key = statement[0]
            if key in ("TYPE", "DIRECTION"):
                layer[key.lower()] = statement[1]
            elif key in ("PITCH", "WIDTH"):
                layer[key.lower()] = float(statement[1])
            elif key == "SPACING" and len(statement) == 2:
                layer["spacing"] = float(statement[1])
            elif key == "SPACINGTABLE" and statement[1] == "PARALLELRUNLENGTH":
                first = statement.index("WIDTH")
                runs = [float(value) for value in statement[2:first]]
                rows = []
                position = first
                while position < len(statement) and statement[position] == "WIDTH":
                    values = statement[position + 2:position + 2 + len(runs)]
                    rows.append((float(statement[position + 1]), [float(value) for value in values]))
                    position += 2 + len(runs)
                layer["table"] = (runs, rows)
        return layer

    def read_macro(self, body):
        macro = {"class": None, "size": None, "pins": {}}
        index = 0
        while index < len(body):
            word = body[index]
            if word == "CLASS":
                macro["class"] = body[index + 1]
                index += 2
            elif word == "SIZE":
                macro["size"] = (float(body[index + 1]), float(body[index + 3]))
                index += 4
            elif word == "PIN":
                name = body[index + 1]
                end = block_end(body, index + 2, name)
                macro["pins"][name] = self.read_pin(body[index + 2:end])
                index = end + 2
            elif word == "OBS":
                index = body.index("END", index) + 1
            else:
                index += 1
        if macro["size"] is None:
            raise CheckError("a macro has no SIZE")
        return macro

    @staticmethod
    def read_pin(body):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        index = 0
        while index < len(body):
            word = body[index]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = body[index + 1]
                index += 2
            elif word == "LAYER":
                layer = body[index + 1]
                index += 2
            elif word == "RECT":
                index += 1
                if body[index] == "MASK":
                    index += 2
                pin["shapes"].append((layer, tuple(float(value) for value in body[index:index + 4])))
                index += 4
            elif word == "POLYGON":
                end = body.index(";", index)
                values = [float(value) for value in body[index + 1:end] if value != "MASK"]
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end + 1
            else:
                index += 1
        return pin

    def spacing(self, layer_name, width, run):
        layer = self.layers[layer_name]
        if layer["table"]:
            runs, rows = layer["table"]
            row = rows[0][1]
            for row_width, values in rows:
                if width > row_width:
                    row = values
            column = 0
            for position, least in enumerate(runs):
                if run > least:
                    column = position
            return row[column]
        return layer["spacing"]

    def routing_level(self, layer_name):
        match = re.match(r"^M(\d+)$", layer_name or "")
        return int(match.group(1)) if match else None


# -----------------------------------------------------------------------------
# DEF: outline, rows, tracks, components, pins, blockages and wiring
# -----------------------------------------------------------------------------

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "STYLES"}
REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Layout:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.sections = {}
        self.rows = []
        self.tracks = []
        self.die = None
        self.dbu = None
        self.design = None
        self.read(words_of(path))
        self.read_components()
        self.read_pins()
        self.read_blockages()
        self.read_vias()
        self.read_wiring()

    def read(self, words):
        index = 0
        statement = []
        ended = False
        while index < len(words):
            word = words[index]
            if not statement and word in SECTIONS and index + 2 < len(words) and words[index + 2] == ";":
                index = self.read_section(words, index + 3, word, int(words[index + 1]))
            elif not statement and word == "END":
                if words[index + 1] == "DESIGN":
                    ended = True
                    break
                index += 2
            elif word == ";":
                self.read_statement(statement)
                statement = []
                index += 1
            else:
                statement.append(word)
                index += 1
        if not ended:
            raise CheckError(f"{self.path}: no END DESIGN")
        for name in REQUIRED_SECTIONS:
            if name not in self.sections:
                raise CheckError(f"{self.path}: no {name} section")
        if self.die is None or self.dbu is None or not self.rows:
            raise CheckError(f"{self.path}: no DIEAREA, UNITS or ROW")

    def read_section(self, words, index, name, count):
        entries = []
        while True:
            if index + 1 >= len(words):
                raise CheckError(f"{self.path}: {name} has no END")
            if words[index] == "END" and words[index + 1] == name:
                break
            if words[index] != "-":
                raise CheckError(f"{self.path}: '{words[index]}' in {name}")
            end = words.index(";", index)
            entries.append(words[index + 1:end])
            index = end + 1
        if len(entries) != count:
            raise CheckError(f"{self.path}: {name} declares {count} entries and holds {len(entries)}")
        self.sections[name] = entries
        return index + 2

    def read_statement(self, statement):
        if not statement:
            return
        key = statement[0]
        if key == "DESIGN":
            self.design = statement[1]
        elif key == "UNITS":
            self.dbu = int(statement[3])
        elif key == "DIEAREA":
            values = [int(word) for word in statement if re.match(r"^-?\d+$", word)]
            xs, ys = values[0::2], values[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            row = {"site": statement[2], "x": int(statement[3]), "y": int(statement[4]),
                   "count_x": 1, "count_y": 1, "step_x": 0, "step_y": 0}
            if "DO" in statement:
                position = statement.index("DO")
                row["count_x"], row["count_y"] = int(statement[position + 1]), int(statement[position + 3])
                if "STEP" in statement:
                    step = statement.index("STEP")
                    row["step_x"], row["step_y"] = int(statement[step + 1]), int(statement[step + 2])
            self.rows.append(row)
        elif key == "TRACKS":
            layers = statement[statement.index("LAYER") + 1:]
            self.tracks.append({"axis": statement[1], "start": int(statement[2]),
                                "count": int(statement[4]), "step": int(statement[6]),
                                "layers": layers})

    def microns(self, value):
        return value / self.dbu

    def to_dbu(self, value):
        return int(round(value * self.dbu))

    # -------------------------------------------------------------------------
    # Rows and core
    # -------------------------------------------------------------------------

    def site_size(self, name):
        if name not in self.library.sites:
            raise CheckError(f"site {name} is in no LEF")
        width, height = self.library.sites[name]
        return self.to_dbu(width), self.to_dbu(height)

    @property
    def core(self):
        boxes = []
        for row in self.rows:
            width, height = self.site_size(row["site"])
            boxes.append((row["x"], row["y"],
                          row["x"] + (row["count_x"] - 1) * row["step_x"] + width,
                          row["y"] + (row["count_y"] - 1) * row["step_y"] + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def track_positions(self, layer_name, axis):
        positions = set()
        for track in self.tracks:
            if track["axis"] == axis and layer_name in track["layers"]:
                positions.update(track["start"] + k * track["step"] for k in range(track["count"]))
        low, high = (self.die[1], self.die[3]) if axis == "Y" else (self.die[0], self.die[2])
        return sorted(position for position in positions if low <= position <= high)

    # -------------------------------------------------------------------------
    # Components
    # -------------------------------------------------------------------------

    def read_components(self):
        self.components = {}
        for entry in self.sections["COMPONENTS"]:
            component = {"name": entry[0], "master": entry[1], "status": "UNPLACED",
                         "location": None, "orient": None}
            for position, word in enumerate(entry):
                if word in ("PLACED", "FIXED", "COVER") and entry[position - 1] == "+":
                    component["status"] = word
                    component["location"] = (int(entry[position + 2]), int(entry[position + 3]))
                    component["orient"] = entry[position + 5]
            self.components[entry[0]] = component

    def master(self, component):
        name = component["master"]
        if name not in self.library.macros:
            raise CheckError(f"master {name} is in no LEF")
        return self.library.macros[name]

    def size(self, component):
        width, height = self.master(component)["size"]
        return self.to_dbu(width), self.to_dbu(height)

    def box(self, component):
        if component["location"] is None:
            raise CheckError(f"{component['name']} is not placed")
        size = self.size(component)
        return place_rect((0, 0) + size, component["orient"], size, component["location"])

    def pin_box(self, component, pin_name):
        pin = self.master(component)["pins"].get(pin_name)
        if pin is None or not pin["shapes"]:
            raise CheckError(f"{component['master']} has no pin {pin_name}")
        rect = tuple(self.to_dbu(value) for value in pin["shapes"][0][1])
        return place_rect(rect, component["orient"], self.size(component), component["location"])

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------

    def read_pins(self):
        self.pins = {}
        for entry in self.sections["PINS"]:
            pin = {"name": entry[0], "net": None, "use": "SIGNAL", "shapes": []}
            ports = []
            port = None
            index = 1
            while index < len(entry):
                word = entry[index]
                keyword = entry[index - 1] == "+"
                if keyword and word == "NET":
                    pin["net"] = entry[index + 1]
                elif keyword and word == "USE":
                    pin["use"] = entry[index + 1]
                elif keyword and word == "PORT":
                    port = {"shapes": [], "location": None, "orient": "N"}
                    ports.append(port)
                elif keyword and word in ("LAYER", "POLYGON"):
                    if port is None:
                        port = {"shapes": [], "location": None, "orient": "N"}
                        ports.append(port)
                    layer = entry[index + 1]
                    end = index + 2
                    while end < len(entry) and entry[end] != "+":
                        end += 1
                    values = [int(word) for word in entry[index + 2:end] if re.match(r"^-?\d+$", word)]
                    if word == "LAYER":
                        values = values[-4:]
                    xs, ys = values[0::2], values[1::2]
                    port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                elif keyword and word in ("PLACED", "FIXED", "COVER"):
                    if port is None:
                        port = {"shapes": [], "location": None, "orient": "N"}
                        ports.append(port)
                    port["location"] = (int(entry[index + 2]), int(entry[index + 3]))
                    port["orient"] = entry[index + 5]
                index += 1
            for port in ports:
                if port["location"] is None:
                    continue
                for layer, rect in port["shapes"]:
                    moved = shift(transform_rect(port["orient"], rect), *port["location"])
                    pin["shapes"].append((layer, moved))
            self.pins[pin["name"]] = pin

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin["use"] not in ("POWER", "GROUND")]

    def pin_edges(self, pin):
        found = set()
        for _, rect in pin["shapes"]:
            found |= edges_touched(rect, self.die)
        return found

    # -------------------------------------------------------------------------
    # Blockages and vias
    # -------------------------------------------------------------------------

    def read_blockages(self):
        self.blockages = []
        for entry in self.sections.get("BLOCKAGES", []):
            layer = entry[1] if entry[0] == "LAYER" else "PLACEMENT"
            for position, word in enumerate(entry):
                if word == "RECT":
                    values = entry[position + 1:position + 9]
                    xs = (int(values[1]), int(values[5]))
                    ys = (int(values[2]), int(values[6]))
                    self.blockages.append((layer, (min(xs), min(ys), max(xs), max(ys))))

    def read_vias(self):
        self.via_layers = {name: list(layers) for name, layers in self.library.vias.items()}
        for entry in self.sections.get("VIAS", []):
            layers = []
            for position, word in enumerate(entry):
                if word == "LAYERS" and entry[position - 1] == "+":
                    layers += entry[position + 1:position + 4]
                elif word == "RECT" and entry[position - 1] == "+":
                    layers.append(entry[position + 1])
            self.via_layers[entry[0]] = layers

    def routing_layers_of_via(self, name):
        if name not in self.via_layers:
            raise CheckError(f"via {name} is defined nowhere")
        layers = []
        for layer in self.via_layers[name]:
            if self.library.layers.get(layer, {}).get("type") == "ROUTING" and layer not in layers:
                layers.append(layer)
        return layers

    # -------------------------------------------------------------------------
    # Wiring
    # -------------------------------------------------------------------------

    def read_wiring(self):
        self.special_shapes = []
        self.special_uses = {}
        self.net_shapes = []
        self.special_vias = set()
        self.net_vias = set()
        self.connections = {}
        for entry in self.sections["SPECIALNETS"]:
            use = entry[entry.index("USE") + 1] if "USE" in entry else "SIGNAL"
            self.special_uses[entry[0]] = use
            for layer, rect in self.routes(entry, special=True):
                self.special_shapes.append((entry[0], use, layer, rect))
        for entry in self.sections["NETS"]:
            pairs = []
            index = 1
            while index < len(entry) and entry[index] == "(":
                close = entry.index(")", index)
                pairs.append((entry[index + 1], entry[index + 2]))
                index = close + 1
            self.connections[entry[0]] = pairs
            for layer, rect in self.routes(entry, special=False):
                self.net_shapes.append((entry[0], layer, rect))

    def routes(self, entry, special):
        shapes = []
        index = 0
        count = len(entry)
        while index < count:
            word = entry[index]
            keyword = index > 0 and entry[index - 1] == "+"
            if special and keyword and word in ("RECT", "POLYGON"):
                layer = entry[index + 1]
                end = index + 2
                while end < count and entry[end] not in ("+", "NEW"):
                    end += 1
                values = [int(word) for word in entry[index + 2:end] if re.match(r"^-?\d+$", word)]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end
                continue
            if special and keyword and word == "VIA":
                self.special_vias.add(entry[index + 1])
                index += 2
                continue
            if not (word == "NEW" or (keyword and word in ROUTE_STARTS)):
                index += 1
                continue

            layer = entry[index + 1]
            index += 2
            if special:
                width = int(entry[index])
                index += 1
                extension = 0
            else:
                if layer not in self.library.layers or self.library.layers[layer]["width"] is None:
                    raise CheckError(f"layer {layer} has no width in the LEF")
                width = self.to_dbu(self.library.layers[layer]["width"])
                extension = width / 2
            last = None
            virtual = False
            while index < count:
                word = entry[index]
                if word == "NEW":
                    break
                if word == "+":
                    if index + 1 < count and entry[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                        continue
                    break
                if word == "(":
                    close = entry.index(")", index)
                    x, y = entry[index + 1], entry[index + 2]
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None and not virtual:
                        shapes.append((layer, self.segment(last, point, width, extension)))
                    last = point
                    virtual = False
                    index = close + 1
                elif word == "MASK":
                    index += 2
                elif word == "VIRTUAL":
                    virtual = True
                    index += 1
                elif word == "RECT":
                    offsets = [int(value) for value in entry[index + 2:index + 6]]
                    shapes.append((layer, (last[0] + offsets[0], last[1] + offsets[1],
                                           last[0] + offsets[2], last[1] + offsets[3])))
                    index += 7
                elif word in ORIENTS:
                    index += 1
                else:
                    (self.special_vias if special else self.net_vias).add(word)
                    levels = self.routing_layers_of_via(word)
                    if layer in levels and len(levels) == 2:
                        layer = levels[1 - levels.index(layer)]
                    index += 1
        return shapes

    @staticmethod
    def segment(start, end, width, extension):
        half = width / 2
        if start[1] == end[1]:
            return (min(start[0], end[0]) - extension, start[1] - half,
                    max(start[0], end[0]) + extension, start[1] + half)
        if start[0] == end[0]:
            return (start[0] - half, min(start[1], end[1]) - extension,
                    start[0] + half, max(start[1], end[1]) + extension)
        return (min(start[0], end[0]), min(start[1], end[1]),
                max(start[0], end[0]), max(start[1], end[1]))

    def layers_used(self):
        used = {layer for pin in self.pins.values() for layer, _ in pin["shapes"]}
        used |= {layer for _, _, layer, _ in self.special_shapes}
        used |= {layer for _, layer, _ in self.net_shapes}
        for name in self.special_vias | self.net_vias:
            used |= set(self.routing_layers_of_via(name))
        return used


# =============================================================================
# Flow settings
# =============================================================================

def routing_settings(flow, pattern):
    """Layer ranges of every set_routing_layers in the matching scripts."""
    found = []
    for path in sorted(flow.glob(pattern)):
        for line in path.read_text().splitlines():
            if not re.match(r"^\s*set_routing_layers\b", line):
                continue
            for option, value in re.findall(r"-(signal|clock)\s+(\S+)", line):
                match = re.match(r"^M(\d+)(?:-M(\d+))?$", value)
                if not match:
                    raise CheckError(f"{path.name}: -{option} {value} is not a layer range")
                low = int(match.group(1))
                found.append((path.name, option, low, int(match.group(2) or low)))
    if not found:
        raise CheckError(f"no set_routing_layers in flow/{pattern}")
    return found


def flow_value(flow, script, variable):
    path = flow / script
    if not path.exists():
        raise CheckError(f"no flow/{script}")
    match = re.search(rf"^\s*set\s+{variable}\s+([0-9.]+)\s*$", path.read_text(), re.MULTILINE)
    if not match:
        raise CheckError(f"flow/{script} sets no {variable}")
    return float(match.group(1))


def stripe_layers(flow, script):
    path = flow / script
    if not path.exists():
        raise CheckError(f"no flow/{script}")
    return set(re.findall(r"^\s*add_pdn_stripe\b.*?-layer\s+(\S+)", path.read_text(), re.MULTILINE))


# =============================================================================
# Checks
# =============================================================================

class Context:
    def __init__(self, arguments):
        self.arguments = arguments
        self.flow = Path(arguments.flow)
        self.cache = {}

    def load(self, key, build):
        if key not in self.cache:
            try:
                self.cache[key] = (True, build())
            except CheckError as error:
                self.cache[key] = (False, error)
        loaded, value = self.cache[key]
        if not loaded:
            raise CheckError(str(value))
        return value

    def library(self):
        def build():
            library = Library()
            for name in KIT_LEFS:
                library.read(Path(self.arguments.platform) / name)
            return library
        return self.load("library", build)

    def lane_master(self):
        def build():
            if not self.arguments.lane_lef:
                raise CheckError("no lane LEF given")
            abstract = Library()
            abstract.read(self.arguments.lane_lef)
            if len(abstract.macros) != 1:
                raise CheckError(f"{self.arguments.lane_lef} holds {len(abstract.macros)} macros")
            return next(iter(abstract.macros.items()))
        return self.load("abstract", build)

    def top_library(self):
        def build():
            name, macro = self.lane_master()
            library = Library()
            kit = self.library()
            library.layers, library.vias, library.sites = kit.layers, kit.vias, kit.sites
            library.macros = dict(kit.macros)
            library.macros[name] = macro
            return library
        return self.load("top library", build)

    def lane(self):
        return self.load("lane", lambda: Layout(self.arguments.lane, self.library()))

    def top(self):
        return self.load("top", lambda: Layout(self.arguments.top, self.top_library()))


CHECKS = []


def check(key, level):
    def register(function):
        CHECKS.append((key, level, function))
        return function
    return register


def percent(value):
    return f"{100.0 * value:.1f} %"


def near(value, target):
    return abs(value / target - 1.0) <= SIZE_TOLERANCE


def size_target(target):
    return f"{target:,} within {100 * SIZE_TOLERANCE:.0f} %"


def count_instances(layout, skip_masters=()):
    cells = taps = fill = macros = 0
    for component in layout.components.values():
        master = component["master"]
        if master in skip_masters:
            continue
        if TAP_CELL.match(master):
            taps += 1
        elif FILL_CELL.match(master):
            fill += 1
        else:
            cells += 1
            if layout.master(component)["class"] == "BLOCK":
                macros += 1
    return cells, taps, fill, macros


# -----------------------------------------------------------------------------
# Lane: reading and size
# -----------------------------------------------------------------------------

@check("lane.def", "lane")
def lane_def(context):
    lane = context.lane()
    missing = sorted({component["master"] for component in lane.components.values()} -
                     set(lane.library.macros))
    figure = (f"{lane.design}: {len(lane.components)} components, {len(lane.pins)} pins, "
              f"{len(lane.connections)} nets")
    if missing:
        figure += f", no LEF for {', '.join(missing[:3])}"
    return not missing, figure, "read whole, every master in a LEF"


@check("lane.utilization", "lane")
def lane_utilization(context):
    lane = context.lane()
    area = 0
    for component in lane.components.values():
        width, height = lane.size(component)
        area += width * height
    core = lane.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    value = area / core_area
    figure = f"{percent(value)} ({area / lane.dbu ** 2:.0f} of {core_area / lane.dbu ** 2:.0f} um2)"
    target = f"{percent(UTILIZATION)}, {percent(UTILIZATION_LOW)} to {percent(UTILIZATION_HIGH)}"
    return UTILIZATION_LOW <= value <= UTILIZATION_HIGH, figure, target


@check("lane.outline", "lane")
def lane_outline(context):
    lane = context.lane()
    site_width, row_height = lane.site_size(lane.rows[0]["site"])
    grid = site_width * row_height // math.gcd(site_width, row_height)
    width = lane.die[2] - lane.die[0]
    height = lane.die[3] - lane.die[1]
    figure = f"{lane.microns(width):.3f} x {lane.microns(height):.3f} um"
    target = f"height twice the width within {lane.microns(grid):.3f} um"
    return abs(height - 2 * width) <= grid, figure, target


# -----------------------------------------------------------------------------
# Lane: pins
# -----------------------------------------------------------------------------

@check("lane.pins_north", "lane")
def lane_pins_north(context):
    lane = context.lane()
    pins = lane.signal_pins()
    astray = [pin["name"] for pin in pins if "north" not in lane.pin_edges(pin)]
    figure = f"{len(pins) - len(astray)} of {len(pins)} signal pins"
    if astray:
        figure += f", not north: {', '.join(astray[:4])}"
    return bool(pins) and not astray, figure, "every signal pin on the north edge"


@check("lane.scan_pins", "lane")
def lane_scan_pins(context):
    lane = context.lane()
    north = [pin for pin in lane.signal_pins() if "north" in lane.pin_edges(pin)]
    north.sort(key=lambda pin: min(rect[0] for _, rect in pin["shapes"]))
    names = [bus_base(pin["name"])[0] for pin in north]
    inputs = [index for index, name in enumerate(names) if name == "scan_in"]
    outputs = [index for index, name in enumerate(names) if name == "scan_out"]
    if not inputs or not outputs:
        raise CheckError("no scan_in or scan_out pin on the north edge")
    count = len(names)
    passed = (inputs == list(range(SCAN_CHAINS)) and
              outputs == list(range(count - SCAN_CHAINS, count)))
    figure = (f"scan_in at {inputs[0] + 1} to {inputs[-1] + 1}, scan_out at "
              f"{outputs[0] + 1} to {outputs[-1] + 1} of {count} from the west")
    return passed, figure, f"{SCAN_CHAINS} scan_in at the west end, {SCAN_CHAINS} scan_out at the east end"


# -----------------------------------------------------------------------------
# Lane: banks
# -----------------------------------------------------------------------------

def banks(lane):
    found = {}
    for component in lane.components.values():
        if component["master"] != BANK_MASTER:
            continue
        roles = [role for role in BANK_ROLES if role in component["name"]]
        if len(roles) != 1 or roles[0] in found:
            raise CheckError(f"bank {component['name']} has no single role")
        found[roles[0]] = component
    if len(found) != len(BANK_ROLES):
        raise CheckError(f"{len(found)} of {len(BANK_ROLES)} banks found")
    return found


@check("lane.banks_in_core", "lane")
def lane_banks_in_core(context):
    lane = context.lane()
    outside = [role for role, bank in banks(lane).items() if not contains(lane.core, lane.box(bank))]
    figure = "all inside" if not outside else f"outside: {', '.join(outside)}"
    return not outside, figure, "every bank inside the core"


@check("lane.bank_column", "lane")
def lane_bank_column(context):
    lane = context.lane()
    halo = lane.to_dbu(flow_value(context.flow, "lane_floorplan.tcl", "bank_halo"))
    site_width, _ = lane.site_size(lane.rows[0]["site"])
    boxes = sorted((lane.box(bank) for bank in banks(lane).values()), key=lambda box: box[1])
    west = [box[0] for box in boxes]
    stacked = all(lower[3] <= upper[1] for lower, upper in zip(boxes, boxes[1:]))
    gap = min(west) - lane.core[0]
    passed = stacked and max(west) - min(west) <= site_width and 0 <= gap <= halo
    figure = (f"west sides at {', '.join(f'{lane.microns(x):.3f}' for x in west)} um, "
              f"{lane.microns(gap):.3f} um from the core edge")
    return passed, figure, f"one column, within the {lane.microns(halo):.1f} um halo of the west edge"


@check("lane.bank_orientation", "lane")
def lane_bank_orientation(context):
    lane = context.lane()
    master = lane.library.macros[BANK_MASTER]
    width, height = master["size"]
    sides = {}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, rect in pin["shapes"]:
            gaps = {"west": rect[0], "east": width - rect[2], "south": rect[1], "north": height - rect[3]}
            side = min(gaps, key=gaps.get)
            sides[side] = sides.get(side, 0) + 1
    if not sides:
        raise CheckError(f"{BANK_MASTER} has no signal pins")
    pin_side = max(sides, key=sides.get)
    faults = []
    facing = []
    for role, bank in banks(lane).items():
        normal = transform(bank["orient"], *SIDES[pin_side])
        faced = next(side for side, vector in SIDES.items() if vector == normal)
        facing.append(f"{role} {bank['orient']}")
        if faced != "east":
            faults.append(f"{role} faces {faced}")
    figure = f"pins on the LEF's {pin_side} side, {', '.join(facing)}"
    if faults:
        figure += f" ({', '.join(faults)})"
    return not faults, figure, "pins face east"


@check("lane.bank_order", "lane")
def lane_bank_order(context):
    lane = context.lane()
    boxes = {role: lane.box(bank) for role, bank in banks(lane).items()}
    passed = min(boxes["dividend"][1], boxes["divisor"][1]) >= boxes["result"][3]
    figure = ", ".join(f"{role} at {lane.microns(box[1]):.3f} um" for role, box in boxes.items())
    return passed, figure, "dividend and divisor banks north of the result bank"


@check("lane.bank_halo", "lane")
def lane_bank_halo(context):
    lane = context.lane()
    halo = lane.to_dbu(flow_value(context.flow, "lane_floorplan.tcl", "bank_halo"))
    zones = [grow(lane.box(bank), halo) for bank in banks(lane).values()]
    site_width, row_height = lane.site_size(lane.rows[0]["site"])
    rows = []
    for row in lane.rows:
        box = (row["x"], row["y"], row["x"] + (row["count_x"] - 1) * row["step_x"] + site_width,
               row["y"] + (row["count_y"] - 1) * row["step_y"] + row_height)
        if any(overlaps(box, zone) for zone in zones):
            rows.append(f"{row['x']},{row['y']}")
    row_origins = {(row["y"], row["x"] % site_width) for row in lane.rows}
    intruders = []
    legal = True
    for component in lane.components.values():
        if lane.master(component)["class"] == "BLOCK" or component["location"] is None:
            continue
        x, y = component["location"]
        legal = legal and (y, x % site_width) in row_origins
        if any(overlaps(lane.box(component), zone) for zone in zones):
            intruders.append(component["name"])

    # Global placement leaves cells off the rows, and legalization moves them
    # onto rows, which stop short of the halo. Cells count only once legal.
    figure = f"{len(rows)} rows and {len(intruders)} cells in the halo"
    if not legal:
        figure += ", cells not yet legalized"
    passed = not rows and (not legal or not intruders)
    return passed, figure, f"no row or legal cell within {lane.microns(halo):.1f} um of a bank"


# -----------------------------------------------------------------------------
# Lane: M6 over the lane
# -----------------------------------------------------------------------------

# A track is lost to a strap wherever a minimum-width wire on it would break
# the spacing that the layer's table gives for the strap's width, which on
# M6 is 0.072 um beside any wire wider than 0.033 um. The top can use a band
# track where neither a strap nor a lane wire takes it.
def m6_usage(context):
    def build():
        lane = context.lane()
        library = lane.library
        layer = library.layers.get("M6")
        if not layer or layer["direction"] != "HORIZONTAL":
            raise CheckError("M6 is not a horizontal routing layer in the LEF")
        tracks = lane.track_positions("M6", "Y")
        if not tracks:
            raise CheckError("no M6 tracks in the DEF")
        half_track = lane.to_dbu(layer["width"]) / 2
        left, right = lane.die[0], lane.die[2]
        blocked = [[] for _ in tracks]
        straps = [[] for _ in tracks]
        band = [[] for _ in tracks]

        def reach(rect, spacing, into):
            first = bisect_right(tracks, rect[1] - spacing - half_track)
            last = bisect_left(tracks, rect[3] + spacing + half_track)
            for index in range(first, last):
                into[index].append((max(left, rect[0] - spacing), min(right, rect[2] + spacing)))

        for _, use, layer_name, rect in lane.special_shapes:
            if layer_name == "M6" and use in ("POWER", "GROUND"):
                wide = min(rect[2] - rect[0], rect[3] - rect[1])
                run = max(rect[2] - rect[0], rect[3] - rect[1])
                spacing = lane.to_dbu(library.spacing("M6", lane.microns(wide), lane.microns(run)))
                reach(rect, spacing, straps)
                reach(rect, spacing, blocked)
        for _, layer_name, rect in lane.net_shapes:
            if layer_name == "M6":
                wide = min(rect[2] - rect[0], rect[3] - rect[1])
                spacing = lane.to_dbu(library.spacing("M6", lane.microns(wide), 0.0))
                reach(rect, spacing, blocked)
        for layer_name, rect in lane.blockages:
            if layer_name == "M6":
                first = bisect_left(tracks, rect[1] + half_track)
                last = bisect_right(tracks, rect[3] - half_track)
                for index in range(first, last):
                    band[index].append((max(left, rect[0]), min(right, rect[2])))

        span = right - left
        total = span * len(tracks)
        bottom = lane.die[3] - M6_BAND_SHARE * (lane.die[3] - lane.die[1])
        northern = [index for index, y in enumerate(tracks) if y - half_track >= bottom]
        usage = {"tracks": len(tracks), "bottom": bottom, "northern": len(northern)}
        usage["covered"] = sum(1 for index in northern if length(merge(band[index])) >= span)
        usage["band"] = sum(length(merge(intervals)) for intervals in band) / total
        usage["straps"] = sum(length(merge(intervals)) for intervals in straps) / total
        usage["free"] = sum(length(merge(band[index])) - intersection_length(merge(band[index]),
                                                                             merge(blocked[index]))
                            for index in range(len(tracks))) / total
        return usage
    return context.load("m6", build)


@check("lane.m6_band", "lane")
def lane_m6_band(context):
    usage = m6_usage(context)
    lane = context.lane()
    figure = (f"{usage['covered']} of {usage['northern']} tracks above "
              f"{lane.microns(usage['bottom']):.3f} um blocked, {percent(usage['band'])} of M6")
    passed = usage["northern"] > 0 and usage["covered"] == usage["northern"]
    return passed, figure, f"M6 blockage over the northern {percent(M6_BAND_SHARE)}"


@check("lane.m6_straps", "lane")
def lane_m6_straps(context):
    usage = m6_usage(context)
    figure = f"{percent(usage['straps'])} of the length of {usage['tracks']} M6 tracks"
    return usage["straps"] <= M6_STRAP_LIMIT, figure, f"at most {percent(M6_STRAP_LIMIT)}"


@check("lane.m6_free", "lane")
def lane_m6_free(context):
    usage = m6_usage(context)
    figure = f"{percent(usage['free'])} of the M6 tracks free for the top"
    return usage["free"] >= M6_FREE_LIMIT, figure, f"at least {percent(M6_FREE_LIMIT)}"


# -----------------------------------------------------------------------------
# Lane: layers
# -----------------------------------------------------------------------------

@check("lane.routing_settings", "lane")
def lane_routing_settings(context):
    found = routing_settings(context.flow, "lane_*.tcl")
    ranges = sorted({f"-{option} M{low}-M{high}" for _, option, low, high in found})
    passed = all(low >= 1 and high <= LANE_TOP_LAYER for _, _, low, high in found)
    figure = f"{', '.join(ranges)} in {len({name for name, *_ in found})} scripts"
    return passed, figure, f"M1 to M{LANE_TOP_LAYER}"


@check("lane.layers_used", "lane")
def lane_layers_used(context):
    lane = context.lane()
    levels = {name: lane.library.routing_level(name) for name in lane.layers_used()}
    above = sorted(name for name, level in levels.items() if level is None or level > LANE_TOP_LAYER)
    highest = max((level for level in levels.values() if level), default=0)
    figure = f"highest M{highest}" + (f", above M{LANE_TOP_LAYER}: {', '.join(above)}" if above else "")
    return not above, figure, f"no pin, wire or via above M{LANE_TOP_LAYER}"


# -----------------------------------------------------------------------------
# Lane: instances and scan
# -----------------------------------------------------------------------------

@check("lane.cells", "lane")
def lane_cells(context):
    cells, taps, fill, macros = count_instances(context.lane())
    figure = f"{cells:,} without taps or fill, {macros} macros among them"
    return near(cells, LANE_INSTANCES), figure, size_target(LANE_INSTANCES)


@check("lane.instances", "lane")
def lane_instances(context):
    cells, taps, fill, _ = count_instances(context.lane())
    figure = f"{cells + taps:,} with {taps:,} taps"
    return near(cells + taps, LANE_INSTANCES), figure, size_target(LANE_INSTANCES)


@check("lane.scan_flops", "lane")
def lane_scan_flops(context):
    lane = context.lane()
    masters = [(component["name"], component["master"]) for component in lane.components.values()]
    scan = sum(1 for _, master in masters if SCAN_FLOP.match(master))
    plain = [name for name, master in masters if PLAIN_FLOP.match(master)]
    figure = f"{scan:,} scan flops, {len(plain)} other flops"
    return scan > 0 and not plain, figure, "every flop SDFH or SDFL"


@check("lane.lockup_latches", "lane")
def lane_lockup_latches(context):
    lane = context.lane()
    latches = [component for component in lane.components.values() if LATCH.match(component["master"])]
    lockups = [latch for latch in latches if "lockup" in latch["name"]]
    low = [latch for latch in lockups if LOW_LATCH.match(latch["master"])]
    ends = [latch for latch in lockups if latch["name"].startswith("g_chain")]
    figure = (f"{len(lockups)} lockup latches, {len(low)} low-transparent, {len(latches)} latches in all, "
              f"{len(ends)} at the chains' ends")
    passed = len(lockups) == len(low) == len(latches) and len(ends) == LOCKUP_LATCHES
    return passed, figure, f"every latch a low-transparent lockup latch, {LOCKUP_LATCHES} at the chains' ends"


# -----------------------------------------------------------------------------
# Top: lane row
# -----------------------------------------------------------------------------

def lane_instances_at_top(context):
    top = context.top()
    name, master = context.lane_master()
    lanes = [component for component in top.components.values() if component["master"] == name]
    if not lanes:
        raise CheckError(f"no instance of {name} in the top")
    return sorted(lanes, key=lambda lane: lane["location"] or (0, 0))


@check("top.def", "top")
def top_def(context):
    top = context.top()
    missing = sorted({component["master"] for component in top.components.values()} -
                     set(top.library.macros))
    figure = (f"{top.design}: {len(top.components)} components, {len(top.pins)} pins, "
              f"{len(top.connections)} nets")
    if missing:
        figure += f", no LEF for {', '.join(missing[:3])}"
    return not missing, figure, "read whole, every master in a LEF"


@check("top.lane_abstract", "top")
def top_lane_abstract(context):
    lane = context.lane()
    name, master = context.lane_master()
    size = tuple(lane.to_dbu(value) for value in master["size"])
    outline = (lane.die[2] - lane.die[0], lane.die[3] - lane.die[1])
    moved = []
    for pin in lane.signal_pins():
        shapes = master["pins"].get(pin["name"], {}).get("shapes")
        if not shapes or not pin["shapes"]:
            moved.append(pin["name"])
            continue
        abstract = {tuple(lane.to_dbu(value) for value in rect) for _, rect in shapes}
        if shift(pin["shapes"][0][1], -lane.die[0], -lane.die[1]) not in abstract:
            moved.append(pin["name"])
    figure = (f"abstract {lane.microns(size[0]):.3f} x {lane.microns(size[1]):.3f} um, "
              f"DEF {lane.microns(outline[0]):.3f} x {lane.microns(outline[1]):.3f} um, "
              f"{len(moved)} pins apart")
    return size == outline and not moved, figure, "lane LEF made from the lane DEF"


@check("top.lane_row", "top")
def top_lane_row(context):
    top = context.top()
    lanes = lane_instances_at_top(context)
    _, row_height = top.site_size(top.rows[0]["site"])
    bottoms = {top.box(lane)[1] for lane in lanes}
    passed = (len(lanes) == LANE_COUNT and len(bottoms) == 1 and
              0 <= min(bottoms) - top.core[1] < row_height)
    figure = (f"{len(lanes)} lanes, south sides at "
              f"{', '.join(f'{top.microns(y):.3f}' for y in sorted(bottoms))} um, "
              f"core from {top.microns(top.core[1]):.3f} um")
    return passed, figure, f"{LANE_COUNT} lanes in one row on the south edge of the core"


@check("top.channels", "top")
def top_channels(context):
    top = context.top()
    boxes = sorted((top.box(lane) for lane in lane_instances_at_top(context)), key=lambda box: box[0])
    channels = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    if not channels:
        raise CheckError("fewer than two lanes")
    limit = top.to_dbu(CHANNEL_LIMIT)
    passed = all(0 <= channel <= limit for channel in channels)
    figure = f"{top.microns(min(channels)):.3f} to {top.microns(max(channels)):.3f} um"
    return passed, figure, f"at most {CHANNEL_LIMIT:.0f} um"


# -----------------------------------------------------------------------------
# Top: pins
# -----------------------------------------------------------------------------

@check("top.pins_by_edge", "top")
def top_pins_by_edge(context):
    top = context.top()
    pins = top.signal_pins()
    faults = []
    for pin in pins:
        base = bus_base(pin["name"])[0]
        edge = next((edge for pattern, edge in TOP_PORT_EDGES if fnmatch.fnmatchcase(base, pattern)), None)
        if edge is None:
            faults.append(f"{pin['name']} has no edge")
        elif edge not in top.pin_edges(pin):
            faults.append(f"{pin['name']} off the {edge} edge")
    figure = f"{len(pins) - len(faults)} of {len(pins)} on their edge"
    if faults:
        figure += f" ({', '.join(faults[:3])})"
    return bool(pins) and not faults, figure, "north opnd_ wb_, west issue_ wake_ clk rst_n, south the rest"


def lane_partners(top, net, by_name):
    """Lane pins that a top port's net reaches, directly or through the one
    input buffer that the flow puts on the port (one cell whose output net
    is read by the lane)."""
    pairs = top.connections.get(net, [])
    partners = [pair for pair in pairs if pair[0] in by_name]
    if partners:
        return partners
    cells = [pair for pair in pairs if pair[0] != "PIN"]
    if len(cells) != 1 or not BUFFER.match(top.components[cells[0][0]]["master"]):
        return []
    buffer = cells[0][0]
    if not hasattr(top, "outputs_of"):
        top.outputs_of = {}
        for name, connected in top.connections.items():
            for instance, pin in connected:
                if pin == "Y":
                    top.outputs_of[instance] = name
    following = top.outputs_of.get(buffer)
    return [pair for pair in top.connections.get(following, []) if pair[0] in by_name]


@check("top.pins_over_lanes", "top")
def top_pins_over_lanes(context):
    top = context.top()
    lanes = lane_instances_at_top(context)
    _, master = context.lane_master()
    by_name = {lane["name"]: lane for lane in lanes}
    drain_width = sum(1 for pin in master["pins"] if bus_base(pin)[0] == LANE_DRAIN_PIN)
    offsets = []
    unpaired = []
    pitch = None
    for pin in top.signal_pins():
        base, bit = bus_base(pin["name"])
        if "north" not in top.pin_edges(pin):
            continue
        partners = lane_partners(top, pin["net"], by_name)
        if len(partners) == 1:
            lane, lane_pin = by_name[partners[0][0]], partners[0][1]
        elif base == "wb_data" and drain_width and bit is not None and bit // drain_width < len(lanes):
            lane, lane_pin = lanes[bit // drain_width], f"{LANE_DRAIN_PIN}[{bit % drain_width}]"
        else:
            if base in PAIRED_TOP_PORTS:
                unpaired.append(pin["name"])
            continue
        layer, rect = pin["shapes"][0]
        lane_box = top.pin_box(lane, lane_pin)
        offsets.append(abs((rect[0] + rect[2]) / 2 - (lane_box[0] + lane_box[2]) / 2))
        pitch = top.to_dbu(top.library.layers[layer]["pitch"])
    if not offsets:
        raise CheckError("no north pin of the top leads to a lane pin")
    astray = sum(1 for offset in offsets if offset > pitch)
    figure = (f"{len(offsets)} pins, worst {top.microns(max(offsets)):.3f} um, "
              f"{astray} off their track, {len(unpaired)} without a lane pin")
    return not astray and not unpaired, figure, f"same x within one track ({top.microns(pitch):.3f} um)"


# -----------------------------------------------------------------------------
# Top: layers
# -----------------------------------------------------------------------------

@check("top.routing_settings", "top")
def top_routing_settings(context):
    found = routing_settings(context.flow, "top_*.tcl")
    ranges = sorted({f"-{option} M{low}-M{high}" for _, option, low, high in found})
    passed = all(low >= 1 and high == TOP_TOP_LAYER for _, _, low, high in found)
    figure = f"{', '.join(ranges)} in {len({name for name, *_ in found})} scripts"
    return passed, figure, f"signals up to M{TOP_TOP_LAYER}"


@check("top.power_layers", "top")
def top_power_layers(context):
    top = context.top()
    stripes = stripe_layers(context.flow, "top_floorplan.tcl")
    power = {layer: 0 for layer in POWER_ONLY_LAYERS}
    signal = 0
    for _, use, layer, _ in top.special_shapes:
        if layer in power:
            if use in ("POWER", "GROUND"):
                power[layer] += 1
            else:
                signal += 1
    signal += sum(1 for _, layer, _ in top.net_shapes if layer in power)
    for pin in top.signal_pins():
        signal += sum(1 for layer, _ in pin["shapes"] if layer in power)
    signal += sum(1 for name in top.net_vias if set(top.routing_layers_of_via(name)) & set(power))
    passed = set(POWER_ONLY_LAYERS) <= stripes and all(power.values()) and signal == 0
    figure = (", ".join(f"{layer} {count} supply shapes" for layer, count in power.items()) +
              f", {signal} signal shapes, grid on {' '.join(sorted(stripes))}")
    return passed, figure, f"{' and '.join(POWER_ONLY_LAYERS)} for power only"


# -----------------------------------------------------------------------------
# Top: instances and scan
# -----------------------------------------------------------------------------

@check("top.cells", "top")
def top_cells(context):
    name, _ = context.lane_master()
    cells, taps, fill, _ = count_instances(context.top(), skip_masters=(name,))
    figure = f"{cells:,} without lanes, taps or fill"
    target = f"{TOP_PLACED_CELLS:,} within {100 * PLACED_TOLERANCE:.0f} %"
    return abs(cells / TOP_PLACED_CELLS - 1.0) <= PLACED_TOLERANCE, figure, target


@check("top.instances", "top")
def top_instances(context):
    name, _ = context.lane_master()
    cells, taps, fill, _ = count_instances(context.top(), skip_masters=(name,))
    figure = f"{cells + taps:,} with {taps:,} taps"
    return near(cells + taps, TOP_INSTANCES), figure, size_target(TOP_INSTANCES)


@check("unit.instances", "top")
def unit_instances(context):
    name, _ = context.lane_master()
    lanes = len(lane_instances_at_top(context))
    lane_cells, lane_taps, _, lane_macros = count_instances(context.lane())
    top_cells, top_taps, _, top_macros = count_instances(context.top(), skip_masters=(name,))
    total = lanes * (lane_cells + lane_taps) + top_cells + top_taps
    macros = lanes * lane_macros + top_macros
    figure = f"{total:,} = {lanes} x {lane_cells + lane_taps:,} + {top_cells + top_taps:,}, {macros} macros"
    target = f"{size_target(UNIT_INSTANCES)}, {LANE_COUNT * MACROS_PER_LANE} macros"
    return near(total, UNIT_INSTANCES) and macros == LANE_COUNT * MACROS_PER_LANE, figure, target


@check("top.scan_flops", "top")
def top_scan_flops(context):
    top = context.top()
    masters = [(component["name"], component["master"]) for component in top.components.values()]
    scan = sum(1 for _, master in masters if SCAN_FLOP.match(master))
    plain = [name for name, master in masters if PLAIN_FLOP.match(master)]
    outside = [name for name in plain if not name.startswith(TAP_PREFIX)]
    figure = f"{scan:,} scan flops, {len(plain) - len(outside)} in the TAP, {len(outside)} elsewhere"
    return scan > 0 and not outside, figure, "every flop outside the TAP SDFH or SDFL"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets on placed DEFs.")
    parser.add_argument("--lane", required=True, help="placed lane DEF")
    parser.add_argument("--top", help="placed top DEF")
    parser.add_argument("--lane-lef", help="lane abstract that the top was built with")
    parser.add_argument("--platform",
                        default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--flow", default=str(ROOT / "flow"))
    parser.add_argument("--expect-fail", action="append", default=[], metavar="CHECK",
                        help="pass only if this check fails")
    arguments = parser.parse_args()

    context = Context(arguments)
    levels = {"lane"} | ({"top"} if arguments.top else set())
    results = {}
    figures = {}
    for key, level, function in CHECKS:
        if level not in levels:
            continue
        try:
            passed, figure, target = function(context)
        except CheckError as error:
            passed, figure, target = False, f"cannot be evaluated: {error}", ""
        except Exception as error:
            passed, figure, target = False, f"cannot be evaluated: {type(error).__name__} {error}", ""
        results[key] = passed
        figures[key] = figure
        line = f"{'PASS' if passed else 'FAIL'}  {key:<22} {figure}"
        print(line + (f"  [target: {target}]" if target else ""), flush=True)

    failed = sum(1 for passed in results.values() if not passed)
    status = 1 if failed else 0
    if arguments.expect_fail:
        status = 0
        for key in arguments.expect_fail:
            # A check that could not read the copy has not rejected it,
            # except the reading checks themselves.
            unread = figures.get(key, "").startswith("cannot be evaluated") and not key.endswith(".def")
            rejected = key in results and not results[key] and not unread
            print(f"{'rejected as expected' if rejected else 'NOT REJECTED'}: {key}")
            if not rejected:
                status = 1
    print(f"{len(results) - failed} passed, {failed} failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
