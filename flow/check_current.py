#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BIN = 10000
# um from each node of a via resistor to the via array taken for it, where the resistor crosses none
VIA_REACH = 5.0

# a macro's point within its placed outline, for each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class CheckError(Exception):
    pass


def lef_lines(path):
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line


def read_lef(paths, dbu):
    layers = []
    limits = {}
    vias = {}
    macros = {}
    for path in paths:
        block = None
        for number, line in lef_lines(path):
            words = line.replace(";", " ; ").split()
            key = words[0].upper()
            where = f"{path}:{number}"

            # technology layers and their DC limits
            if block is None and key == "LAYER" and ";" not in words:
                block = ("layer", words[1])
                layers.append([words[1], None])
            elif block and block[0] == "layer":
                if key == "END":
                    block = None
                elif key == "TYPE":
                    layers[-1][1] = words[1].upper()
                elif key == "DCCURRENTDENSITY":
                    match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", line, re.I)
                    if not match:
                        raise CheckError(f"{where}: unread current limit: {line}")
                    limits[block[1]] = float(match[1])

            # fixed vias
            elif block is None and key == "VIA" and ";" not in words:
                block = ("via", words[1])
                vias[words[1]] = {"name": words[1], "layers": {}, "layer": None}
            elif block and block[0] == "via":
                via = vias[block[1]]
                if key == "END" and len(words) > 1 and words[1] == block[1]:
                    block = None
                elif key == "LAYER":
                    via["layer"] = words[1]
                    via["layers"].setdefault(words[1], [])
                elif key == "RECT":
                    if via["layer"] is None or len(words) != 6:
                        raise CheckError(f"{where}: unread via shape: {line}")
                    via["layers"][via["layer"]].append(tuple(round(float(value) * dbu) for value in words[1:5]))
                elif key == "POLYGON":
                    raise CheckError(f"{where}: via {block[1]} has a polygon, which is not read")

            # macros and the shapes of their pins
            elif block is None and key == "MACRO" and ";" not in words:
                block = ("macro", words[1])
                macro = {"size": None, "origin": (0, 0), "pins": defaultdict(list)}
                macros[words[1]] = macro
                pin = port_layer = None
            elif block and block[0] == "macro":
                if key == "END" and len(words) > 1 and words[1] == block[1]:
                    block = None
                elif key == "SIZE":
                    macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif key == "ORIGIN":
                    macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
                elif key == "PIN":
                    pin = words[1]
                elif key == "OBS":
                    pin = None
                elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and key == "LAYER":
                    port_layer = words[1]
                elif pin and key == "RECT":
                    if len(words) != 6:
                        raise CheckError(f"{where}: unread pin shape: {line}")
                    box = tuple(round(float(value) * dbu) for value in words[1:5])
                    macro["pins"][pin].append((port_layer, box))
                elif pin and key == "POLYGON":
                    macro["pins"][pin].append((port_layer, None))
    return layers, limits, vias, macros


def def_points(tokens):
    # ( x y [ext] ) with * for a repeated coordinate
    points = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        points.append(tokens[index + 1:end])
        index = end + 1
    return points, index


def transform_box(box, place, orientation, size):
    x0, y0, x1, y1 = box
    width, height = size
    corners = [ORIENTATIONS[orientation](x, y, width, height) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(point[0] for point in corners)
    ys = sorted(point[1] for point in corners)
    return (place[0] + xs[0], place[1] + ys[0], place[0] + xs[1], place[1] + ys[1])


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
        sections[name] = match[1] if match else ""
    return int(units[1]), sections


def def_vias(section, path):
    vias = {}
    for entry in section.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unread via: {' '.join(words)[:100]}")
        name = words[1]
        fields = " ".join(words[2:])
        if "+ VIARULE" in fields:
            values = {}
            for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                               ("ORIGIN", 2), ("OFFSET", 4)):
                match = re.search(rf"\+ {key}((?: \S+){{{count}}})", fields)
                if match:
                    values[key] = match[1].split()
            needed = ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")
            if "PATTERN" in fields or not all(key in values for key in needed):
                raise CheckError(f"{path}: unread via {name}")
            cut_width, cut_height = map(int, values["CUTSIZE"])
            space_x, space_y = map(int, values["CUTSPACING"])
            rows, columns = map(int, values.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = map(int, values["ENCLOSURE"])
            origin_x, origin_y = map(int, values.get("ORIGIN", ["0", "0"]))
            offset = list(map(int, values.get("OFFSET", ["0"] * 4)))
            span_x = columns * cut_width + (columns - 1) * space_x
            span_y = rows * cut_height + (rows - 1) * space_y
            bottom, cut, top = values["LAYERS"]

            def around(enclosure_x, enclosure_y, shift_x, shift_y):
                return (origin_x + shift_x - span_x / 2 - enclosure_x, origin_y + shift_y - span_y / 2 - enclosure_y,
                        origin_x + shift_x + span_x / 2 + enclosure_x, origin_y + shift_y + span_y / 2 + enclosure_y)

            vias[name] = {
                "name": name,
                "bottom": bottom, "cut": cut, "top": top,
                "bottom_box": around(bottom_x, bottom_y, offset[0], offset[1]),
                "top_box": around(top_x, top_y, offset[2], offset[3]),
                "cuts": rows * columns,
            }
        else:
            shapes = defaultdict(list)
            rects = re.findall(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields)
            for layer, *box in rects:
                shapes[layer].append(tuple(map(int, box)))
            if not shapes or "POLYGON" in fields:
                raise CheckError(f"{path}: unread via {name}")
            vias[name] = {"name": name, "layers": shapes}
    return vias


def via_from_layers(via, order, where):
    # a via given by its shapes, one cut layer between two metals
    cuts = [layer for layer in via["layers"] if order.get(layer, (None,))[0] == "CUT"]
    if len(cuts) != 1:
        raise CheckError(f"{where}: via {via['name']} has no single cut layer")
    cut = cuts[0]
    level = order[cut][1]
    metals = {order[layer][1]: layer for layer in via["layers"] if layer in order and order[layer][0] == "ROUTING"}
    if level - 1 not in metals or level + 1 not in metals:
        raise CheckError(f"{where}: via {via['name']} lacks a metal on one side of {cut}")

    def bounds(boxes):
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    return {
        "name": via["name"],
        "bottom": metals[level - 1], "cut": cut, "top": metals[level + 1],
        "bottom_box": bounds(via["layers"][metals[level - 1]]),
        "top_box": bounds(via["layers"][metals[level + 1]]),
        "cuts": len(via["layers"][cut]),
    }


class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, label):
        item = (box, label)
        for bin_x in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for bin_y in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                self.bins[layer, bin_x, bin_y].append(item)

    def near(self, layer, x0, y0, x1, y1):
        found = {}
        for bin_x in range(math.floor(min(x0, x1) / BIN), math.floor(max(x0, x1) / BIN) + 1):
            for bin_y in range(math.floor(min(y0, y1) / BIN), math.floor(max(y0, y1) / BIN) + 1):
                for item in self.bins.get((layer, bin_x, bin_y), ()):
                    found[id(item)] = item
        return found.values()


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def clip(box, x0, y0, x1, y1):
    # the part of the segment inside the box, as fractions of its length
    low, high = 0.0, 1.0
    for start, delta, lower, upper in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if delta == 0:
            if not lower <= start <= upper:
                return None
            continue
        first, second = sorted(((lower - start) / delta, (upper - start) / delta))
        low, high = max(low, first), min(high, second)
        if low > high:
            return None
    return low, high


def narrowest(items, x0, y0, x1, y1):
    # Each piece of the segment takes the widest shape over it, by that shape's narrow side, and the
    # segment takes its narrowest piece. Overlapping shapes only widen the metal, so this never
    # understates the density.
    # A resistor of no length has no piece to measure. Its current may leave through any shape that
    # holds its point, so it is judged at the narrowest of them.
    pieces = []
    for box, label in items:
        part = clip(box, x0, y0, x1, y1)
        if part:
            pieces.append((*part, min(box[2] - box[0], box[3] - box[1]), label))
    if not pieces:
        return None
    if (x0, y0) == (x1, y1):
        return min((piece[2], piece[3]) for piece in pieces)
    bounds = sorted({0.0, 1.0} | {piece[0] for piece in pieces} | {piece[1] for piece in pieces})
    best = None
    for low, high in zip(bounds, bounds[1:]):
        middle = (low + high) / 2
        over = [piece for piece in pieces if piece[0] <= middle <= piece[1]]
        if not over:
            return None
        widest = max(over, key=lambda piece: piece[2])
        if best is None or widest[2] < best[0]:
            best = (widest[2], widest[3])
    return best


def net_shapes(net, sections, dbu, order, lef_vias, def_via_table, macros, path):
    shapes = Shapes()
    placed_vias = []
    counts = defaultdict(int)
    statement = None
    for entry in sections["SPECIALNETS"].split(";"):
        if re.match(rf"\s*- {re.escape(net)}\s", entry):
            statement = entry
    if statement is None:
        raise CheckError(f"{path}: no special net {net}")
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()

    def via_named(name):
        if name in def_via_table:
            via = def_via_table[name]
        elif name in lef_vias:
            via = lef_vias[name]
        else:
            raise CheckError(f"{path}: {net} uses via {name}, defined nowhere")
        if "layers" in via:
            via = via_from_layers(via, order, path)
        return via

    # connections, then the wiring
    index = 2
    connections, used = def_points(tokens[index:])
    index += used
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"{path}: {net}: unread wiring at {' '.join(tokens[index:index + 8])}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            while True:
                layer, width = tokens[index], int(tokens[index + 1])
                index += 2
                shape = "wire"
                while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if tokens[index + 1] == "SHAPE":
                        shape = tokens[index + 2].lower()
                    index += 3
                points, used = def_points(tokens[index:])
                index += used
                x = y = None
                last = None
                for point in points:
                    if len(point) not in (2, 3):
                        raise CheckError(f"{path}: {net}: unread point {point}")
                    new_x = x if point[0] == "*" else int(point[0])
                    new_y = y if point[1] == "*" else int(point[1])
                    extension = int(point[2]) if len(point) == 3 else 0
                    if last is not None:
                        (old_x, old_y, old_extension) = last
                        half = width / 2
                        if old_y == new_y:
                            box = (min(old_x, new_x) - (old_extension if old_x < new_x else extension), new_y - half,
                                   max(old_x, new_x) + (extension if old_x < new_x else old_extension), new_y + half)
                        elif old_x == new_x:
                            box = (new_x - half, min(old_y, new_y) - (old_extension if old_y < new_y else extension),
                                   new_x + half, max(old_y, new_y) + (extension if old_y < new_y else old_extension))
                        else:
                            raise CheckError(f"{path}: {net}: slanted wire on {layer}")
                        shapes.add(layer, box, f"{shape} {layer} {width / dbu:g} um")
                        counts["wires"] += 1
                    x, y, last = new_x, new_y, (new_x, new_y, extension)
                    # a via at the last point
                    if index < len(tokens) and tokens[index] not in ("(", "+", "NEW"):
                        via = via_named(tokens[index])
                        index += 1
                        if index < len(tokens) and tokens[index] == "DO":
                            raise CheckError(f"{path}: {net}: via array DO of {via['name']} is not read")
                        placed_vias.append((x, y, via))
                if index < len(tokens) and tokens[index] == "NEW":
                    index += 1
                    continue
                break
        elif keyword == "RECT":
            layer = tokens[index]
            points, used = def_points(tokens[index + 1:])
            (x0, y0), (x1, y1) = [tuple(map(int, point[:2])) for point in points]
            shapes.add(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), f"rect {layer}")
            counts["wires"] += 1
            index += 1 + used
        elif keyword == "VIA":
            via = via_named(tokens[index])
            index += 1
            if tokens[index] in ORIENTATIONS and tokens[index] != "N":
                raise CheckError(f"{path}: {net}: rotated via {via['name']} is not read")
            if tokens[index] == "N":
                index += 1
            points, used = def_points(tokens[index:])
            index += used
            for point in points:
                placed_vias.append((int(point[0]), int(point[1]), via))
        elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE", "FIXEDBUMP"):
            index += 1
        elif keyword == "POLYGON":
            raise CheckError(f"{path}: {net}: polygon wiring is not read")
        else:
            raise CheckError(f"{path}: {net}: unread keyword + {keyword}")

    # the block's own pins of the net
    for entry in sections["PINS"].split(";"):
        words = " ".join(entry.replace("(", " ( ").replace(")", " ) ").split())
        if not re.search(rf"\+ NET {re.escape(net)}\b", words):
            continue
        for port in re.split(r"\+ PORT", words):
            boxes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)?(?: \+ \S+ \d+)? "
                               r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if "POLYGON" in port or (boxes and not place):
                raise CheckError(f"{path}: pin of {net} not read: {port[:80]}")
            for layer, *box in boxes:
                x0, y0, x1, y1 = map(int, box)
                rotate = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}.get(place[3])
                if rotate is None:
                    raise CheckError(f"{path}: pin of {net} in orientation {place[3]} is not read")
                xs = sorted((rotate[0] * x0, rotate[0] * x1))
                ys = sorted((rotate[1] * y0, rotate[1] * y1))
                origin = (int(place[1]), int(place[2]))
                shapes.add(layer, (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1]),
                           f"block pin {net} {layer}")
                counts["block pin shapes"] += 1

    # supply pins of the components, as the net's connections name them
    pins_by_cell = defaultdict(set)
    every_cell = set()
    for component, pin in connections:
        if component == "PIN":
            continue
        if component == "*":
            every_cell.add(pin)
        else:
            pins_by_cell[component].add(pin)
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            if entry.strip() and "UNPLACED" not in entry:
                raise CheckError(f"{path}: unread component: {entry.strip()[:80]}")
            continue
        name, master, x, y, orientation = match.groups()
        wanted = every_cell | pins_by_cell.get(name, set())
        macro = macros.get(master)
        if macro is None:
            raise CheckError(f"{path}: {name} is a {master}, which no LEF defines")
        if macro["size"] is None or orientation not in ORIENTATIONS:
            raise CheckError(f"{path}: {name} ({master}) has no size or an unread orientation")
        for pin in wanted & set(macro["pins"]):
            for layer, box in macro["pins"][pin]:
                if box is None:
                    raise CheckError(f"{master} pin {pin} has a polygon, which is not read")
                shifted = tuple(value + macro["origin"][index % 2] for index, value in enumerate(box))
                placed = transform_box(shifted, (int(x), int(y)), orientation, macro["size"])
                shapes.add(layer, placed, f"pin {pin} of {name.replace(chr(92), '')} ({master})")
                counts["pin shapes of cells and SRAMs"] += 1
    for x, y, via in placed_vias:
        shapes.add(("via", via["cut"]), tuple(value + offset for value, offset in zip(
            (min(via["bottom_box"][0], via["top_box"][0]), min(via["bottom_box"][1], via["top_box"][1]),
             max(via["bottom_box"][2], via["top_box"][2]), max(via["bottom_box"][3], via["top_box"][3])),
            (x, y, x, y))), (x, y, via))
    counts["vias"] = len(placed_vias)
    return shapes, counts


def check_net(net, current_file, shapes, order, limits, dbu):
    routing = [layer for layer, (kind, level) in order.items() if kind == "ROUTING"]
    by_level = {level: layer for layer, (kind, level) in order.items()}
    worst = {}
    via_currents = defaultdict(list)
    counts = defaultdict(int)
    over = defaultdict(int)
    problems = []
    fallbacks = []
    points = 0
    with open(current_file, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or header[0] != "Node0 Layer" or header[-1] != "Current":
            raise CheckError(f"{current_file}: not a current file of the solver")
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
                current = abs(float(amperes)) * 1000
            except ValueError:
                raise CheckError(f"{current_file}:{number}: unread line: {','.join(row)}")
            if math.isnan(current) or layer0 not in order or layer1 not in order:
                raise CheckError(f"{current_file}:{number}: unread line: {','.join(row)}")
            where = f"{current_file.name}:{number}"

            # a segment of one metal, at its narrowest place
            if layer0 == layer1:
                best = narrowest(shapes.near(layer0, x0, y0, x1, y1), x0, y0, x1, y1)
                if best is None:
                    problems.append(f"{where}: no {layer0} shape of {net} holds ({x0 / dbu:.3f}, {y0 / dbu:.3f}) "
                                    f"to ({x1 / dbu:.3f}, {y1 / dbu:.3f})")
                    continue
                counts[layer0] += 1
                if (x0, y0) == (x1, y1):
                    points += 1
                density = current / (best[0] / dbu)
                if density > limits.get(layer0, math.inf):
                    over[layer0] += 1
                if layer0 not in worst or density > worst[layer0][0]:
                    worst[layer0] = (density, current, best[0] / dbu, best[1],
                                     ((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu))
                continue

            # a via, the one whose metals hold both nodes or else the nearest one that the resistor crosses
            if layer0 not in routing or layer1 not in routing or abs(order[layer0][1] - order[layer1][1]) != 2:
                problems.append(f"{where}: {layer0} to {layer1} is no single via")
                continue
            if order[layer0][1] > order[layer1][1]:
                layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
            cut = by_level[order[layer0][1] + 1]
            holding, crossing = [], []
            for box, (x, y, via) in shapes.near(("via", cut), x0, y0, x1, y1):
                bottom = tuple(value + offset for value, offset in zip(via["bottom_box"], (x, y, x, y)))
                top = tuple(value + offset for value, offset in zip(via["top_box"], (x, y, x, y)))
                if inside(bottom, x0, y0) and inside(top, x1, y1):
                    holding.append((via["cuts"], x, y, via))
                elif clip(box, x0, y0, x1, y1):
                    distance = math.dist((x, y), ((x0 + x1) / 2, (y0 + y1) / 2))
                    crossing.append((distance, x, y, via))
            if not holding and not crossing:
                # The solver can put a node of a stripe crossing a few um off the via array there, so
                # the resistor passes beside it. The via within VIA_REACH of both nodes is taken,
                # which can only be the one of that crossing, since straps of a net are 25 um apart.
                for box, (x, y, via) in shapes.near(("via", cut), x0 - VIA_REACH * dbu, y0 - VIA_REACH * dbu,
                                                    x1 + VIA_REACH * dbu, y1 + VIA_REACH * dbu):
                    gaps = [math.dist((px, py), (min(max(px, box[0]), box[2]), min(max(py, box[1]), box[3])))
                            for px, py in ((x0, y0), (x1, y1))]
                    if max(gaps) <= VIA_REACH * dbu:
                        crossing.append((math.dist((x, y), ((x0 + x1) / 2, (y0 + y1) / 2)), x, y, via))
            if not holding and not crossing:
                problems.append(f"{where}: no {cut} via of {net} between ({x0 / dbu:.3f}, {y0 / dbu:.3f}) on {layer0} "
                                f"and ({x1 / dbu:.3f}, {y1 / dbu:.3f}) on {layer1}")
                continue
            nearest, x, y, via = min(holding or crossing, key=lambda item: item[:3])
            if not holding:
                fallbacks.append(f"{where}: {cut} from ({x0 / dbu:.3f}, {y0 / dbu:.3f}) on {layer0} to "
                                 f"({x1 / dbu:.3f}, {y1 / dbu:.3f}) on {layer1}, held by no via, taken on "
                                 f"{via['name']} at ({x / dbu:.3f}, {y / dbu:.3f}), {nearest / dbu:.3f} um away")
            via_currents[x, y, cut, via["name"], via["cuts"]].append(current)
            counts[cut] += 1

    # A via whose metals hold several nodes is split by the solver into one resistor for each pair of
    # nodes. Each pair is taken to carry the largest of their currents, over all of the via's cuts, to
    # hold whether the solver gives each pair all the cuts or a share of them.
    # The kit states its via limits in mA a via (*SG13G2 Process Specification*, section Maximum
    # Current Densities), and the technology LEF carries the same numbers, so they are read per cut
    # and not per um2 of cut area as LEF defines them.
    for (x, y, cut, name, cuts), currents in via_currents.items():
        current = max(currents) * len(currents)
        per_cut = current / cuts
        if per_cut > limits.get(cut, math.inf):
            over[cut] += 1
        if cut not in worst or per_cut > worst[cut][0]:
            pairs = f"{len(currents)} node pair" + ("s" if len(currents) > 1 else "")
            worst[cut] = (per_cut, current, cuts, f"{name}, {pairs}", (x / dbu, y / dbu))
    return worst, counts, over, problems, fallbacks, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of the solver's NET.current.csv files")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cells' and SRAMs'")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    options = parser.parse_args()

    faults = []
    notes = []
    listed = []
    try:
        for path in [options.def_file, *options.lef] + [options.folder / f"{net}.current.csv" for net in options.nets]:
            if not Path(path).is_file():
                raise CheckError(f"{path}: no such file")
        dbu, sections = read_def(options.def_file)
        layers, limits, lef_vias, macros = read_lef(options.lef, dbu)
        order = {}
        for level, (layer, kind) in enumerate(layer for layer in layers if layer[1] in ("ROUTING", "CUT")):
            order[layer] = (kind, level)
        if not limits:
            raise CheckError(f"{options.lef[0]}: no DCCURRENTDENSITY")
        def_via_table = def_vias(sections["VIAS"], options.def_file)

        print(f"current density of {', '.join(options.nets)} from {options.folder}, on {options.def_file}")
        print("limits: DCCURRENTDENSITY AVERAGE of the technology LEF, mA/um of width on metal and mA a cut on vias")
        print(f"{'net':<4} {'layer':<10} {'resistors':>9}  {'worst at (x, y um)':<22} {'mA':>9} {'width':>9} "
              f"{'density':>12} {'limit':>6} {'margin':>7} {'of limit':>8}  shape")
        for net in options.nets:
            shapes, shape_counts = net_shapes(net, sections, dbu, order, lef_vias, def_via_table, macros,
                                              options.def_file)
            current_file = options.folder / f"{net}.current.csv"
            worst, counts, over, problems, fallbacks, points = check_net(net, current_file, shapes, order, limits,
                                                                         dbu)
            notes.append(f"{net}: {sum(counts.values())} resistors placed on "
                         + ", ".join(f"{count} {kind}" for kind, count in sorted(shape_counts.items())))
            notes.append(f"{net}: {points} resistors of no length on one layer, each at the narrowest shape at its "
                         "point")
            notes.append(f"{net}: {len(fallbacks)} via resistors held by no via, each taken on the nearest via "
                         "that it crosses or, failing that, within 5 um of both nodes" + (", listed above" if fallbacks else ""))
            listed += fallbacks
            for problem in problems[:20]:
                print(f"FAIL {problem}")
            if problems:
                faults.append(f"{net}: {len(problems)} resistors on no shape of the layout, the first "
                              f"{min(len(problems), 20)} listed above")
            if not counts:
                faults.append(f"{net}: no resistor in the current file")
            for layer in sorted(worst, key=lambda name: order[name][1]):
                density, current, size, label, (x, y) = worst[layer]
                is_via = order[layer][0] == "CUT"
                if layer not in limits:
                    faults.append(f"{net} {layer}: no DCCURRENTDENSITY in the technology LEF")
                    limit = None
                else:
                    limit = limits[layer]
                width = f"{size} cuts" if is_via else f"{size:.3f} um"
                unit = "mA/cut" if is_via else "mA/um"
                margin = f"{limit / density:6.1f}x" if limit and density > 0 else "      -"
                share = f"{100 * density / limit:7.1f}%" if limit else "       -"
                print(f"{net:<4} {layer:<10} {counts[layer]:>9}  {f'({x:.3f}, {y:.3f})':<22} {current:9.5f} {width:>9} "
                      f"{density:7.4f} {unit:<6} {limit if limit is not None else '-':>4} {margin} {share}  {label}")
                if over[layer]:
                    things = ("via" if is_via else "segment") + ("s" if over[layer] > 1 else "")
                    faults.append(f"{net} {layer}: {over[layer]} {things} over the limit of "
                                  f"{limit:g} {unit}, the worst {density:.4f} {unit} at ({x:.3f}, {y:.3f})")
    except (CheckError, OSError) as error:
        faults.append(str(error))

    for fallback in listed:
        print(f"fallback {fallback}")
    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS every segment and via of the grid within its layer's limit")


if __name__ == "__main__":
    main()
