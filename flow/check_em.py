#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_em.py  Supply EM and IR margins at 1.25 times peak
# ------------------------------------------------------------------

# The grid solver's current file gives each wire segment and via connection
# as two nodes and a current in amperes, without its width or cut count, so
# both are taken from the DEF that was analysed. A segment gets the drawn width
# of the widest supply shape, cell pin or macro pin that holds it. The solver
# merges the cuts of a via array into a few connections: each cut is counted
# with the connection between its nearest lower and upper nodes, and a
# connection that no cut falls to gets an even share of its array. A link
# from a cell pin to its own solver node is only counted, and only where it
# lies on the pin's layer and on no supply wire or pin shape. The position
# alone is not enough, because a filler's pin centre is also a rail node and
# a strap or via stack can have a node at the same place. A segment or via
# that matches no shape of the DEF stops the check.

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
NODE_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
               "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TOLERANCE_UM = 0.01
BUCKET_UM = 50.0
ARRAY_MARGIN_UM = 2.0
SNAP_UM = 1.0

# Cut ratings in mA per via, SG13G2 Process Specification, section 2.15. The
# technology LEF's DCCURRENTDENSITY of a cut layer must equal them, because the
# check reads that figure per cut, not per square micron as the LEF format has it.
CUT_RATINGS_MA = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}


class CheckError(Exception):
    pass


def flow_home():
    return os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def parse_arguments(argv=None):
    parser = argparse.ArgumentParser(description="Supply current density and IR drop at 1.25 times peak power")
    parser.add_argument("--ir", default="build/signoff/cwmb/ir", help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", default=None,
                        help="the DEF that was analysed; default: the layout/final.def that sign-off wrote beside ir/")
    parser.add_argument("--tech-lef", default=f"{flow_home()}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--macro-lef", action="append", default=None,
                        help="LEF of cells and macros whose supply pins the solver models; default: the kit's "
                             "standard cells and design.json's macros")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply-v", type=float, default=1.2, help="VDD of the analysed corner")
    parser.add_argument("--scale", type=float, default=1.25, help="current and drop scale over the analysed power")
    parser.add_argument("--em-fraction", type=float, default=0.60, help="share of the LEF's DC limit allowed")
    parser.add_argument("--drop-limit-mv", type=float, default=24.0, help="drop allowed per rail at the scaled power")
    parser.add_argument("--worst", type=int, default=10, help="items listed per net")
    parser.add_argument("--report", default=None, help="JSON report; default: check_em.json beside the current files")
    return parser.parse_args(argv)


# ------------------------------------------------------------------
# Technology LEF: DC current limits, layer order, fixed vias
# ------------------------------------------------------------------

def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    current = None
    via = None
    via_layer = None
    skip = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        tokens = line.replace(";", " ; ").split()
        if not tokens:
            continue

        # Keywords come in mixed case (Via, ViaRULE), names keep theirs
        tokens[0] = tokens[0].upper()

        # Via rules and non-default rules hold LAYER lines of their own
        if skip is not None:
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == skip:
                skip = None
            continue
        if current is None and via is None and tokens[0] in ("VIARULE", "NONDEFAULTRULE", "SITE") and len(tokens) > 1:
            skip = tokens[1]
            continue
        if current is None and via is None and tokens[0] == "PROPERTYDEFINITIONS":
            skip = "PROPERTYDEFINITIONS"
            continue

        if via is not None:
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == via:
                via = None
            elif tokens[0] == "LAYER":
                via_layer = tokens[1]
            elif tokens[0] == "RECT":
                values = [float(value) for value in tokens[1:5]]
                vias[via].append((via_layer, values))
            continue
        if tokens[0] == "LAYER" and current is None and len(tokens) >= 2:
            current = tokens[1]
            layers[current] = {"type": None, "dc": None}
            order.append(current)
        elif tokens[0] == "VIA" and current is None and len(tokens) >= 2:
            via = tokens[1]
            vias[via] = []
        elif current is not None:
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == current:
                current = None
            elif tokens[0] == "TYPE":
                layers[current]["type"] = tokens[1]
            elif tokens[0] == "DCCURRENTDENSITY":
                if len(tokens) < 3 or tokens[1] != "AVERAGE" or not re.fullmatch(r"[0-9.eE+-]+", tokens[2]):
                    raise CheckError(f"{path}: DCCURRENTDENSITY of {current} is not a single average value: {line}")
                layers[current]["dc"] = float(tokens[2])
    for name, layer in layers.items():
        layer["level"] = order.index(name)

    # Cut limits against the process specification's ratings
    for name, rating in CUT_RATINGS_MA.items():
        if name not in layers or layers[name]["type"] != "CUT":
            raise CheckError(f"{path} has no cut layer {name}")
        if layers[name]["dc"] is None or abs(layers[name]["dc"] - rating) > 1e-9:
            raise CheckError(f"{path}: the DC limit of {name} is {layers[name]['dc']}, the process "
                             f"specification rates it at {rating:g} mA per via")
    for name, layer in layers.items():
        if layer["type"] == "CUT" and layer["dc"] is not None and name not in CUT_RATINGS_MA:
            raise CheckError(f"{path}: the DC limit of cut layer {name} has no rating to be read against")
    return layers, vias


# ------------------------------------------------------------------
# Macro LEF: supply pin rectangles
# ------------------------------------------------------------------

def read_macro_lef(path):
    macros = {}
    macro = None
    pin = None
    supply = False
    layer = None
    for raw in Path(path).read_text().splitlines():
        tokens = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not tokens:
            continue
        if tokens[0] == "MACRO":
            macro = tokens[1]
            macros[macro] = {"size": None, "pins": []}
        elif macro is None:
            continue
        elif tokens[0] == "SIZE":
            macros[macro]["size"] = (float(tokens[1]), float(tokens[3]))
        elif tokens[0] == "PIN":
            pin = tokens[1]
            supply = False
        elif pin is not None and tokens[0] == "USE":
            supply = tokens[1] if tokens[1] in ("POWER", "GROUND") else False
        elif pin is not None and tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
            pin = None
        elif pin is not None and tokens[0] == "LAYER":
            layer = tokens[1]
        elif pin is not None and supply and tokens[0] == "RECT":
            macros[macro]["pins"].append((supply, pin, layer, [float(value) for value in tokens[1:5]]))
        elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == macro:
            macro = None
    return macros


# ------------------------------------------------------------------
# DEF: supply shapes, via arrays and macro placements
# ------------------------------------------------------------------

def def_sections(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path} gives no DEF units")
    return text, float(units.group(1))


def def_vias(text, scale, tech_vias):
    """Cut rectangles and metal rectangles of every via the DEF can place, in microns about its origin."""
    vias = {}
    for name, rects in tech_vias.items():
        vias[name] = rects
    match = re.search(r"\nVIAS\s+\d+\s*;(.*?)\nEND VIAS", text, re.S)
    if not match:
        return vias
    for entry in match.group(1).split(";"):
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        fields = defaultdict(list)
        key = None
        for token in tokens[2:]:
            if token == "+":
                key = None
                continue
            if key is None:
                key = token
                if key == "RECT":
                    fields["RECT"].append([])
                continue
            if key == "RECT":
                fields["RECT"][-1].append(token)
            else:
                fields[key].append(token)
        rects = []
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                raise CheckError(f"via {name} has a cut pattern, which this check does not read")
            cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"])
            bottom, cut_layer, top = fields["LAYERS"]
            space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
            enclosure = [float(value) / scale for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields["ROWCOL"])
            origin = [float(value) / scale for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [float(value) / scale for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            x0 = origin[0] - width / 2
            y0 = origin[1] - height / 2
            for row in range(rows):
                for column in range(columns):
                    cx = x0 + column * (cut_x + space_x)
                    cy = y0 + row * (cut_y + space_y)
                    rects.append((cut_layer, [cx, cy, cx + cut_x, cy + cut_y]))
            rects.append((bottom, [x0 - enclosure[0] + offset[0], y0 - enclosure[1] + offset[1],
                                   x0 + width + enclosure[0] + offset[0], y0 + height + enclosure[1] + offset[1]]))
            rects.append((top, [x0 - enclosure[2] + offset[2], y0 - enclosure[3] + offset[3],
                                x0 + width + enclosure[2] + offset[2], y0 + height + enclosure[3] + offset[3]]))
        elif "RECT" in fields:
            for values in fields["RECT"]:
                layer = values[0]
                numbers = [float(value) / scale for value in values[1:5]]
                rects.append((layer, [min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                      max(numbers[0], numbers[2]), max(numbers[1], numbers[3])]))
        else:
            raise CheckError(f"via {name} is neither a via rule nor a list of rectangles")
        vias[name] = rects
    return vias


def def_special_net(text, scale, net_name, vias, layers):
    """Wire rectangles per layer and placed vias of one special net."""
    match = re.search(r"\nSPECIALNETS\s+\d+\s*;(.*?)\nEND SPECIALNETS", text, re.S)
    if not match:
        raise CheckError("the DEF has no SPECIALNETS section")
    body = None
    for entry in match.group(1).split(";"):
        tokens = entry.split()
        if len(tokens) >= 2 and tokens[0] == "-" and tokens[1] == net_name:
            body = entry
            break
    if body is None:
        raise CheckError(f"the DEF has no special net {net_name}")

    wires = []
    placed = []
    tokens = body.replace("(", " ( ").replace(")", " ) ").split()

    # Skip the connection list, ( instance pin ) pairs up to the first routing statement
    index = tokens.index("+") if "+" in tokens else len(tokens)
    layer = None
    width = 0.0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            width = float(tokens[index + 2]) / scale
            last = None
            index += 3
            continue
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
                continue
            if keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if keyword == "RECT":
                values = [tokens[index + 2]] + [tokens[position] for position in (index + 4, index + 5, index + 8, index + 9)]
                numbers = [float(value) / scale for value in values[1:]]
                wires.append((values[0], [min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                          max(numbers[0], numbers[2]), max(numbers[1], numbers[3])]))
                index += 11
                continue
            if keyword == "POLYGON":
                raise CheckError(f"{net_name} holds a polygon, which this check does not read")
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / scale
            y = last[1] if values[1] == "*" else float(values[1]) / scale
            extension = float(values[2]) / scale if len(values) > 2 else 0.0
            point = (x, y, extension)
            if last is not None and layer is not None:
                half = width / 2
                if abs(last[1] - y) < 1e-9:
                    wires.append((layer, [min(last[0], x) - last[2], y - half, max(last[0], x) + extension, y + half]))
                elif abs(last[0] - x) < 1e-9:
                    wires.append((layer, [x - half, min(last[1], y) - last[2], x + half, max(last[1], y) + extension]))
                else:
                    raise CheckError(f"{net_name} has a diagonal wire on {layer}")
            last = point
            index = close + 1
            continue
        if token in vias and last is not None:
            placed.append((token, last[0], last[1]))
            index += 1
            continue
        if token in ("-", net_name, "*", "USE", "POWER", "GROUND", "SIGNAL") or token in layers:
            index += 1
            continue
        if re.fullmatch(r"[A-Za-z_][\w\\\[\].]*", token):
            # Pin references such as ( * VDD ) are skipped with their parentheses above
            index += 1
            continue
        raise CheckError(f"{net_name}: unread DEF token {token!r}")
    return wires, placed


def def_macros(text, scale, macros):
    match = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not match:
        raise CheckError("the DEF has no COMPONENTS section")
    placed = []
    for entry in match.group(1).split(";"):
        tokens = entry.split()
        if len(tokens) < 3 or tokens[0] != "-" or tokens[2] not in macros:
            continue
        found = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not found:
            raise CheckError(f"macro {tokens[1]} is not placed")
        placed.append((tokens[1], tokens[2], float(found.group(2)) / scale, float(found.group(3)) / scale,
                       found.group(4)))
    return placed


def transform(rect, size, origin_x, origin_y, orientation):
    width, height = size
    x0, y0, x1, y1 = rect
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orientation == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise CheckError(f"macro orientation {orientation} is not read by this check")
    return [box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y]


# ------------------------------------------------------------------
# Spatial index of rectangles
# ------------------------------------------------------------------

class RectIndex:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, rect, item):
        for bx in range(int(math.floor(rect[0] / BUCKET_UM)), int(math.floor(rect[2] / BUCKET_UM)) + 1):
            for by in range(int(math.floor(rect[1] / BUCKET_UM)), int(math.floor(rect[3] / BUCKET_UM)) + 1):
                self.buckets[(bx, by)].append((rect, item))

    def near(self, x, y, radius):
        found = []
        for bx in range(int(math.floor((x - radius) / BUCKET_UM)), int(math.floor((x + radius) / BUCKET_UM)) + 1):
            for by in range(int(math.floor((y - radius) / BUCKET_UM)), int(math.floor((y + radius) / BUCKET_UM)) + 1):
                for rect, item in self.buckets.get((bx, by), ()):
                    if box_distance(rect, (x, y)) <= radius:
                        found.append((rect, item))
        return found

    def at(self, x, y):
        found = []
        for rect, item in self.buckets.get((int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))), ()):
            if rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM:
                found.append((rect, item))
        return found


def contains(rect, x, y):
    return rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM


def holding_width(index, x0, y0, x1, y1, other=None, snap=False):
    """Width of the widest shape that holds the segment, else the narrower of its two ends."""
    holding = [width for rect, width in index.at(x0, y0) if contains(rect, x1, y1)]
    if holding:
        return max(holding)

    # A segment that runs across two abutting shapes takes the narrower end
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        widths = [width for _, width in index.at(x, y)]
        if other is not None:
            widths += [width for _, width in other.at(x, y)]
        ends.append(max(widths, default=0.0))
    if min(ends) > 0:
        return min(ends)
    if not snap:
        return None

    # Merged solver nodes can sit just off the metal inside cells: take the nearest shapes
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        widths = [width for _, width in index.near(x, y, SNAP_UM)]
        if other is not None:
            widths += [width for _, width in other.near(x, y, SNAP_UM)]
        ends.append(min(widths, default=0.0))
    if min(ends) > 0:
        return min(ends)
    return None


def grid_point(x, y):
    """A point on a 10 nm grid, to compare the solver's rounded node positions."""
    return (round(x * 100), round(y * 100))


def near_terminal(terminals, x, y):
    column, row = grid_point(x, y)
    return any((column + dx, row + dy) in terminals for dx in (-1, 0, 1) for dy in (-1, 0, 1))


def box_distance(box, point):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def layers_use(net):
    return "GROUND" if net.upper().startswith(("VSS", "GND")) else "POWER"


# ------------------------------------------------------------------
# Solver output
# ------------------------------------------------------------------

def read_rows(path, header):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        first = next(reader, None)
        if first is None or [value.strip() for value in first] != header:
            raise CheckError(f"{path}: the header is {first}, expected {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
            rows.append(row)
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


def number(path, row_number, value):
    try:
        result = float(value)
    except ValueError:
        raise CheckError(f"{path}:{row_number}: {value!r} is not a number")
    if not math.isfinite(result):
        raise CheckError(f"{path}:{row_number}: {value!r} is not finite")
    return result


# ------------------------------------------------------------------
# EM of one net
# ------------------------------------------------------------------

def check_net(net, arguments, layers, text, scale, vias, macros, macro_places):
    path = Path(arguments.ir) / f"{net}.current.csv"
    rows = read_rows(path, NODE_HEADER)
    wires, placed_vias = def_special_net(text, scale, net, vias, layers)

    # Metal: wires and via enclosures, then the supply pins of cells and macros
    ground = layers_use(net) == "GROUND"
    metal = defaultdict(RectIndex)
    pins = defaultdict(RectIndex)
    for layer, rect in wires:
        metal[layer].add(rect, min(rect[2] - rect[0], rect[3] - rect[1]))
    arrays = defaultdict(RectIndex)
    array_cuts = []
    for name, x, y in placed_vias:
        cuts = defaultdict(list)
        for layer, rect in vias[name]:
            moved = [rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y]
            if layers.get(layer, {}).get("type") == "CUT":
                cuts[layer].append(((moved[0] + moved[2]) / 2, (moved[1] + moved[3]) / 2))
            elif layer in layers:
                metal[layer].add(moved, min(moved[2] - moved[0], moved[3] - moved[1]))
            else:
                raise CheckError(f"via {name} uses layer {layer}, which the technology LEF lacks")
        for cut_layer, centres in cuts.items():
            box = [min(c[0] for c in centres), min(c[1] for c in centres),
                   max(c[0] for c in centres), max(c[1] for c in centres)]
            array_cuts.append({"via": name, "layer": cut_layer, "box": box, "cuts": centres, "rows": []})
            # The solver moves merged nodes by up to a node pitch, so arrays are found within a margin
            arrays[cut_layer].add([box[0] - ARRAY_MARGIN_UM, box[1] - ARRAY_MARGIN_UM,
                                   box[2] + ARRAY_MARGIN_UM, box[3] + ARRAY_MARGIN_UM], len(array_cuts) - 1)
    # Cell pin centres by layer; a segment at one that lies on no supply shape is a link from the pin to its node
    terminals = defaultdict(set)
    for instance, master, x, y, orientation in macro_places:
        centres = defaultdict(list)
        pin_layers = defaultdict(set)
        for use, pin, layer, rect in macros[master]["pins"]:
            if (use == "GROUND") != ground:
                continue
            placed_rect = transform(rect, macros[master]["size"], x, y, orientation)
            pins[layer].add(placed_rect, min(placed_rect[2] - placed_rect[0], placed_rect[3] - placed_rect[1]))
            centres[pin].append(((placed_rect[0] + placed_rect[2]) / 2, (placed_rect[1] + placed_rect[3]) / 2))
            pin_layers[pin].add(layer)
        for pin, points in centres.items():
            point = grid_point(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            for layer in pin_layers[pin]:
                terminals[layer].add(point)

    items = []
    unmatched = []
    via_rows = []
    links = []
    for number_in_file, row in enumerate(rows, start=2):
        layer0, layer1 = row[0], row[3]
        x0, y0, x1, y1 = (number(path, number_in_file, row[position]) for position in (1, 2, 4, 5))
        current_ma = abs(number(path, number_in_file, row[6])) * 1e3 * arguments.scale
        if layer0 not in layers or layer1 not in layers:
            raise CheckError(f"{path}:{number_in_file}: layer {layer0} or {layer1} is not in the technology LEF")

        if layer0 == layer1 and (near_terminal(terminals[layer0], x0, y0) or near_terminal(terminals[layer0], x1, y1)) \
                and holding_width(pins[layer0], x0, y0, x1, y1, metal[layer0]) is None:
            links.append(current_ma)
            continue

        if layer0 == layer1:
            kind = "wire"
            width = holding_width(metal[layer0], x0, y0, x1, y1)
            if width is None:
                kind = "pin"
                width = holding_width(pins[layer0], x0, y0, x1, y1, metal[layer0])
            if width is None:
                kind = "pin near"
                width = holding_width(pins[layer0], x0, y0, x1, y1, metal[layer0], snap=True)
            if width is None:
                unmatched.append(f"{layer0} ({x0:.4f}, {y0:.4f})-({x1:.4f}, {y1:.4f})")
                continue
            limit = layers[layer0]["dc"]
            if limit is None:
                raise CheckError(f"the technology LEF gives {layer0} no DC current limit")
            allowed = arguments.em_fraction * limit * width
            items.append({"kind": kind, "layer": layer0, "at": [x0, y0, x1, y1], "width_um": round(width, 4),
                          "current_ma": current_ma, "allowed_ma": allowed, "use": current_ma / allowed})
            continue

        # Via: the array on the cut layer between the two routing layers
        low, high = sorted((layer0, layer1), key=lambda name: layers[name]["level"])
        cut_layer = [name for name, layer in layers.items()
                     if layer["type"] == "CUT" and layers[low]["level"] < layer["level"] < layers[high]["level"]]
        if len(cut_layer) != 1:
            raise CheckError(f"{path}:{number_in_file}: {layer0} and {layer1} are not adjacent routing layers")
        cut_layer = cut_layer[0]
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        candidates = [index for _, index in arrays[cut_layer].at(*middle)]
        if not candidates:
            candidates = [index for point in ((x0, y0), (x1, y1)) for _, index in arrays[cut_layer].at(*point)]
        if not candidates:
            unmatched.append(f"{cut_layer} ({x0:.4f}, {y0:.4f})-({x1:.4f}, {y1:.4f})")
            continue
        chosen = min(set(candidates), key=lambda index: box_distance(array_cuts[index]["box"], middle))
        array_cuts[chosen]["rows"].append(len(via_rows))
        lower_node, upper_node = ((x0, y0), (x1, y1)) if layer0 == low else ((x1, y1), (x0, y0))
        via_rows.append({"layer": cut_layer, "at": [x0, y0, x1, y1], "middle": middle, "current_ma": current_ma,
                         "array": chosen, "cuts": 0.0, "lower": lower_node, "upper": upper_node,
                         "basis": "nearest nodes", "array_cuts": len(array_cuts[chosen]["cuts"])})

    if unmatched:
        raise CheckError(f"{net}: {len(unmatched)} segments lie on no supply shape of the DEF, "
                         f"for example {', '.join(unmatched[:3])}")

    # Each cut joins the connection between its nearest lower and upper nodes, as the solver merges them
    for array in array_cuts:
        if not array["rows"]:
            continue
        lower = {tuple(via_rows[index]["lower"]) for index in array["rows"]}
        upper = {tuple(via_rows[index]["upper"]) for index in array["rows"]}
        pairs = defaultdict(list)
        for index in array["rows"]:
            pairs[(tuple(via_rows[index]["lower"]), tuple(via_rows[index]["upper"]))].append(index)
        for centre in array["cuts"]:
            pair = (min(lower, key=lambda node: math.dist(node, centre)), min(upper, key=lambda node: math.dist(node, centre)))
            if pair in pairs:
                targets = pairs[pair]
            else:
                targets = [min(array["rows"], key=lambda index: math.dist(centre, via_rows[index]["lower"])
                               + math.dist(centre, via_rows[index]["upper"]))]
            for index in targets:
                via_rows[index]["cuts"] += 1 / len(targets)
        share = len(array["cuts"]) / len(array["rows"])
        for index in array["rows"]:
            if via_rows[index]["cuts"] < 0.5:
                # No cut lies nearest to both of its nodes: it gets an even share of the array
                via_rows[index]["cuts"] = share
                via_rows[index]["basis"] = "even share"
    for row in via_rows:
        limit = layers[row["layer"]]["dc"]
        if limit is None:
            raise CheckError(f"the technology LEF gives {row['layer']} no DC current limit")
        allowed = arguments.em_fraction * limit * row["cuts"]
        items.append({"kind": "via", "layer": row["layer"], "at": row["at"], "cuts": round(row["cuts"], 2),
                      "array_cuts": row["array_cuts"], "basis": row["basis"],
                      "current_ma": row["current_ma"], "allowed_ma": allowed, "use": row["current_ma"] / allowed})
    return items, links


# ------------------------------------------------------------------
# Drop of one net
# ------------------------------------------------------------------

def check_drop(net, arguments):
    path = Path(arguments.ir) / f"{net}.voltage.csv"
    rows = read_rows(path, VOLTAGE_HEADER)
    ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
    reference = 0.0 if ground else arguments.supply_v
    worst = None
    for number_in_file, row in enumerate(rows, start=2):
        voltage = number(path, number_in_file, row[5])
        drop = abs(voltage - reference)
        if worst is None or drop > worst[0]:
            worst = (drop, row)
    if worst[0] > 0.2 * arguments.supply_v:
        raise CheckError(f"{path}: a drop of {worst[0]:.3f} V means the file was read against the wrong supply")
    drop_mv = worst[0] * 1e3
    return {"net": net, "drop_mv": drop_mv, "scaled_drop_mv": drop_mv * arguments.scale,
            "at": f"{worst[1][0]} ({worst[1][3]}, {worst[1][4]})", "limit_mv": arguments.drop_limit_mv,
            "pass": drop_mv * arguments.scale <= arguments.drop_limit_mv}


def read_inputs(arguments):
    """Technology LEF, cell and macro LEFs and the analysed DEF."""
    layers, tech_vias = read_tech_lef(arguments.tech_lef)
    macro_lefs = arguments.macro_lef
    if macro_lefs is None:
        design = json.loads((ROOT / "design.json").read_text())
        pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
        macro_lefs = [f"{flow_home()}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
        macro_lefs += [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{name}.lef" for name in design["macros"]]
    macros = {}
    for path in macro_lefs:
        macros.update(read_macro_lef(path))

    # The layout folder can be rebuilt after a run, so the default is sign-off's own export
    if arguments.def_file is None:
        arguments.def_file = str(Path(arguments.ir).parent / "layout" / "final.def")
    if not Path(arguments.def_file).is_file():
        raise CheckError(f"missing {arguments.def_file}")
    text, scale = def_sections(arguments.def_file)
    vias = def_vias(text, scale, tech_vias)
    macro_places = def_macros(text, scale, macros)
    return layers, text, scale, vias, macros, macro_places


def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    report = {"scale": arguments.scale, "em_fraction": arguments.em_fraction, "cut_limit": "mA per via",
              "nets": {}}
    failed = []
    try:
        layers, text, scale, vias, macros, macro_places = read_inputs(arguments)
        for net in arguments.nets:
            items, links = check_net(net, arguments, layers, text, scale, vias, macros, macro_places)
            drop = check_drop(net, arguments)
            items.sort(key=lambda item: -item["use"])
            over = [item for item in items if item["use"] > 1.0]
            per_layer = {}
            for item in items:
                if item["layer"] not in per_layer or item["use"] > per_layer[item["layer"]]["use"]:
                    per_layer[item["layer"]] = item
            shared = sum(1 for item in items if item.get("basis") == "even share")
            report["nets"][net] = {"items": len(items), "over": len(over), "worst": items[:arguments.worst],
                                   "vias_even_share": shared,
                                   "pin_links": len(links), "pin_link_max_ma": max(links, default=0.0),
                                   "worst_per_layer": per_layer, "drop": drop}
            if over:
                failed.append(f"{net}: {len(over)} items over {arguments.em_fraction:.0%} of the DC limit")
            if not drop["pass"]:
                failed.append(f"{net}: drop {drop['scaled_drop_mv']:.2f} mV over {arguments.drop_limit_mv:g} mV")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_em: FAIL (cannot run) {error}")
        return 1

    # Record
    report_path = Path(arguments.report or Path(arguments.ir) / "check_em.json")
    report_path.write_text(json.dumps(report, indent=1) + "\n")
    for net, result in report["nets"].items():
        print(f"check_em: {net}: {result['items']} segments and vias at {arguments.scale:g} x the analysed current, "
              f"{result['over']} over {arguments.em_fraction:.0%} of the LEF's DC limit")
        print(f"  {result['vias_even_share']} via connections had no nearest cut and took an even share of their array")
        print(f"  {result['pin_links']} links from cell pins to their solver nodes are not metal and are not judged "
              f"(largest {result['pin_link_max_ma']:.4f} mA)")
        print(f"  {'kind':<5} {'layer':<10} {'current mA':>11} {'allowed mA':>11} {'use':>7}  width or cuts   at (um)")
        for item in result["worst"]:
            if item["kind"] == "via":
                size = f"{item['cuts']:g} of {item['array_cuts']} cuts"
            else:
                size = f"{item['width_um']:g} um {item['kind']}"
            at = ", ".join(f"{value:g}" for value in item["at"])
            print(f"  {item['kind']:<5} {item['layer']:<10} {item['current_ma']:>11.4f} {item['allowed_ma']:>11.4f} "
                  f"{item['use']:>7.1%}  {size:<14}  ({at})")
        print("  worst per layer: " + ", ".join(f"{layer} {item['use']:.1%}" for layer, item in
                                                 sorted(result["worst_per_layer"].items(), key=lambda entry: -entry[1]["use"])))
        drop = result["drop"]
        print(f"  drop {drop['drop_mv']:.2f} mV analysed, {drop['scaled_drop_mv']:.2f} mV at {arguments.scale:g} x "
              f"(limit {drop['limit_mv']:g} mV) at {drop['at']}")
    print(f"check_em: report {report_path}")
    if failed:
        for line in failed:
            print(f"check_em: FAIL {line}")
        return 1
    print("check_em: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
