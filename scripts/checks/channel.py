#!/usr/bin/env python3
# Tile links inside their channels

import argparse
import os
import re
import sys

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = {"SHIELDNET": 1, "XTALK": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "FIXEDBUMP": 0, "FREQUENCY": 1,
               "ORIGINAL": 1, "USE": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1}
TILE_NAME = re.compile(r"^g_tile\[(\d+)\]\.u_tile$")
SHOWN = 8


class Failure(Exception):
    pass


class Log:
    def __init__(self):
        self.lines = []

    def say(self, text=""):
        print(f"channel: {text}" if text else "channel:", flush=True)
        self.lines.append(text)

    def write(self, path):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as report:
            report.write("# Written by scripts/checks/channel.py\n")
            report.write("\n".join(self.lines) + "\n")


def plain(name):
    return name.replace("\\", "")


def orient_point(x, y, orient):
    """Turn a point about the origin as DEF's orientation does."""
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}[orient]


def orient_rect(rect, orient):
    x0, y0 = orient_point(rect[0], rect[1], orient)
    x1, y1 = orient_point(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_rect(rect, size, at, orient):
    """Map a rectangle of a master onto the top, its outline's lower left corner at the placed point."""
    box = orient_rect((0.0, 0.0, size[0], size[1]), orient)
    moved = orient_rect(rect, orient)
    return (moved[0] - box[0] + at[0], moved[1] - box[1] + at[1],
            moved[2] - box[0] + at[0], moved[3] - box[1] + at[1])


def lef_blocks(path):
    if not os.path.isfile(path):
        raise Failure(f"LEF {path} not found")
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return [line.split() for line in text.splitlines() if line.split()]


def read_tech(path):
    """Routing layers with their default widths, and the fixed vias, in microns."""
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for words in lef_blocks(path):
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = {"name": words[1], "type": None, "width": None}
        elif words[0] == "END" and layer and len(words) == 2 and words[1] == layer["name"]:
            if layer["type"] == "ROUTING":
                if layer["width"] is None:
                    raise Failure(f"{path}: routing layer {layer['name']} has no WIDTH")
                widths[layer["name"]] = layer["width"]
            layer = None
        elif layer and words[0] == "TYPE":
            layer["type"] = words[1]
        elif layer and words[0] == "WIDTH" and layer["width"] is None:
            layer["width"] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            numbers = [float(value) for value in words[1:5]]
            vias[via].append((via_layer, tuple(numbers)))
        elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    if not widths:
        raise Failure(f"{path} has no routing layer")
    return widths, vias


def read_tile(path, master):
    """Outline and pin shapes of the tile, in microns from its origin."""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    inside = False
    pin = None
    layer = None
    for words in lef_blocks(path):
        if words[0] == "MACRO":
            inside = words[1] == master
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in [word.rstrip(";") for word in words[1:] if word != ";"][-4:])
            pins[pin].append((layer, (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])))
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 2 and words[1] == master:
            break
    if size is None:
        raise Failure(f"{path} has no MACRO {master} with a SIZE")
    return size, pins


class Tokens:
    def __init__(self, words, where):
        self.words = words
        self.index = 0
        self.where = where

    def more(self):
        return self.index < len(self.words)

    def peek(self):
        return self.words[self.index] if self.more() else None

    def take(self, expected=None):
        if not self.more():
            raise Failure(f"{self.where}: ends early" + (f", {expected} expected" if expected else ""))
        word = self.words[self.index]
        if expected and word != expected:
            raise Failure(f"{self.where}: '{word}' where {expected} was expected")
        self.index += 1
        return word

    def number(self):
        word = self.take()
        try:
            return float(word)
        except ValueError:
            raise Failure(f"{self.where}: '{word}' is not a number") from None


def def_section(text, name, path):
    """Statements of a section as strings, checked against the count that the section announces."""
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        return None
    statements = [part for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise Failure(f"{path}: {name} announces {match.group(1)} statements, {len(statements)} read")
    return statements


def words_of(statement, section, path):
    words = statement.split()
    if words[0] != "-" or len(words) < 2:
        raise Failure(f"{path}: {section} holds a statement that does not start with '- name': "
                      f"{' '.join(words[:8])}")
    return words


def read_def_vias(statements, path):
    """Shapes of the vias that the DEF defines, in its own units."""
    vias = {}
    for statement in statements:
        words = words_of(statement, "VIAS", path)
        tokens = Tokens(words, f"{path}: via {words[1]}")
        tokens.take("-")
        name = tokens.take()
        shapes = []
        rule = {"ROWCOL": (1, 1), "ORIGIN": (0, 0), "OFFSET": (0, 0, 0, 0)}
        while tokens.more():
            tokens.take("+")
            keyword = tokens.take()
            if keyword == "RECT":
                layer = tokens.take()
                tokens.take("(")
                x0, y0 = tokens.number(), tokens.number()
                tokens.take(")")
                tokens.take("(")
                x1, y1 = tokens.number(), tokens.number()
                tokens.take(")")
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "POLYGON":
                layer = tokens.take()
                xs, ys = [], []
                while tokens.peek() == "(":
                    tokens.take("(")
                    xs.append(tokens.number())
                    ys.append(tokens.number())
                    tokens.take(")")
                if not xs:
                    raise Failure(f"{tokens.where}: POLYGON without points")
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "MASK":
                tokens.take()
            elif keyword == "VIARULE":
                rule["VIARULE"] = tokens.take()
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = (tokens.number(), tokens.number())
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = tuple(tokens.number() for _ in range(4))
            elif keyword == "LAYERS":
                rule[keyword] = (tokens.take(), tokens.take(), tokens.take())
            elif keyword == "PATTERN":
                tokens.take()
            else:
                raise Failure(f"{tokens.where}: cannot read '+ {keyword}'")

        # Build the metal and cut boxes of a generated via
        if "VIARULE" in rule:
            for needed in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "LAYERS"):
                if needed not in rule:
                    raise Failure(f"{path}: via {name} lacks {needed}")
            rows, columns = rule["ROWCOL"]
            width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
            height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
            bottom, cut, top = rule["LAYERS"]
            origin_x, origin_y = rule["ORIGIN"]
            offset = rule["OFFSET"]
            enclosure = rule["ENCLOSURE"]
            for layer, grow_x, grow_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                    (cut, 0, 0, 0, 0),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                centre_x = origin_x + shift_x
                centre_y = origin_y + shift_y
                shapes.append((layer, (centre_x - width / 2 - grow_x, centre_y - height / 2 - grow_y,
                                       centre_x + width / 2 + grow_x, centre_y + height / 2 + grow_y)))
        if not shapes:
            raise Failure(f"{path}: via {name} has no shapes")
        vias[name] = shapes
    return vias


def read_rules(statements, path):
    """Wire widths and extensions of the non-default rules, by rule and layer."""
    rules = {}
    for statement in statements:
        words = words_of(statement, "NONDEFAULTRULES", path)
        tokens = Tokens(words, f"{path}: non-default rule {words[1]}")
        tokens.take("-")
        name = tokens.take()
        rules[name] = {}
        while tokens.more():
            tokens.take("+")
            keyword = tokens.take()
            if keyword == "LAYER":
                layer = tokens.take()
                tokens.take("WIDTH")
                rules[name][layer] = {"width": tokens.number(), "extension": None}
                while tokens.peek() in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                    setting = tokens.take()
                    value = tokens.number()
                    if setting == "WIREEXT":
                        rules[name][layer]["extension"] = value
            elif keyword in ("VIA", "VIARULE"):
                tokens.take()
            elif keyword == "MINCUTS":
                tokens.take()
                tokens.number()
            elif keyword == "PROPERTY":
                while tokens.more() and tokens.peek() != "+":
                    tokens.take()
            elif keyword != "HARDSPACING":
                raise Failure(f"{tokens.where}: cannot read '+ {keyword}'")
    return rules


def read_tiles(statements, master, path):
    tiles = {}
    for statement in statements:
        words = words_of(statement, "COMPONENTS", path)
        if len(words) < 3:
            raise Failure(f"{path}: component {plain(words[1])} has no master")
        if words[2] != master:
            continue
        name = plain(words[1])
        match = TILE_NAME.match(name)
        if not match:
            raise Failure(f"{path}: instance {name} of {master} is not named g_tile[N].u_tile")
        tokens = Tokens(words, f"{path}: component {name}")
        place = None
        while tokens.more():
            if tokens.take() == "+" and tokens.peek() in ("PLACED", "FIXED", "COVER"):
                tokens.take()
                tokens.take("(")
                x, y = tokens.number(), tokens.number()
                tokens.take(")")
                orient = tokens.take()
                if orient not in ORIENTS:
                    raise Failure(f"{tokens.where}: orientation '{orient}'")
                place = ((x, y), orient)
        if place is None:
            raise Failure(f"{path}: tile {name} is not placed")
        tiles[int(match.group(1))] = {"name": words[1], "at": place[0], "orient": place[1]}
    return tiles


def read_net(statement, path):
    """Connections of one net statement, and its wiring as (layer, steps) paths."""
    words = words_of(statement, "NETS", path)
    tokens = Tokens(words, f"{path}: net {plain(words[1])}")
    tokens.take("-")
    name = tokens.take()
    connections = []
    paths = []
    rule = None

    # Read the connections
    while tokens.peek() in ("(", "MUSTJOIN"):
        if tokens.peek() == "MUSTJOIN":
            tokens.take()
        tokens.take("(")
        instance = tokens.take()
        pin = tokens.take()
        if tokens.peek() == "+":
            tokens.take()
            tokens.take("SYNTHESIZED")
        tokens.take(")")
        connections.append((instance, pin))

    # Read the options and the wiring
    while tokens.more():
        tokens.take("+")
        keyword = tokens.take()
        if keyword in WIRING:
            paths.extend(read_wiring(tokens))
        elif keyword in NET_OPTIONS:
            values = [tokens.take() for _ in range(NET_OPTIONS[keyword])]
            if keyword == "NONDEFAULTRULE":
                rule = values[0]
        elif keyword == "PROPERTY":
            while tokens.more() and tokens.peek() != "+":
                tokens.take()
        else:
            raise Failure(f"{tokens.where}: cannot read '+ {keyword}'")
    return {"name": name, "connections": connections, "paths": paths, "rule": rule}


def read_wiring(tokens):
    """Paths of one wiring statement, up to the next option."""
    paths = []
    while True:
        layer = tokens.take()
        if tokens.peek() == "TAPER":
            tokens.take()
        elif tokens.peek() == "TAPERRULE":
            tokens.take()
            tokens.take()
        if tokens.peek() == "STYLE":
            raise Failure(f"{tokens.where}: wires of a STYLE are not read")
        steps = []
        while tokens.more() and tokens.peek() not in ("NEW", "+"):
            word = tokens.take()
            if word == "MASK":
                tokens.take()
            elif word == "(":
                x = tokens.take()
                y = tokens.take()
                extension = None
                if tokens.peek() != ")":
                    extension = tokens.number()
                tokens.take(")")
                steps.append(("point", x, y, extension))
            elif word == "RECT":
                tokens.take("(")
                box = tuple(tokens.number() for _ in range(4))
                tokens.take(")")
                steps.append(("rect", box))
            elif word == "VIRTUAL":
                tokens.take("(")
                x = tokens.take()
                y = tokens.take()
                tokens.take(")")
                steps.append(("virtual", x, y))
            else:
                orient = "N"
                if tokens.peek() in ORIENTS:
                    orient = tokens.take()
                steps.append(("via", word, orient))
        if not steps or steps[0][0] != "point":
            raise Failure(f"{tokens.where}: a path on {layer} does not start at a point")
        paths.append((layer, steps))
        if tokens.peek() != "NEW":
            return paths
        tokens.take("NEW")


def net_shapes(net, widths, vias, rules, where):
    """Every wire, patch and via of a net as (layer, box) in DEF units."""
    rule = {}
    if net["rule"]:
        if net["rule"] not in rules:
            raise Failure(f"{where}: net {plain(net['name'])} names the unknown rule {net['rule']}")
        rule = rules[net["rule"]]
    shapes = []
    for layer, steps in net["paths"]:
        last = None
        last_extension = None
        for step in steps:
            if layer not in widths:
                raise Failure(f"{where}: net {plain(net['name'])} is wired on {layer}, which is no routing layer")
            width = rule.get(layer, {}).get("width") or widths[layer]
            default_extension = rule.get(layer, {}).get("extension")
            default_extension = width / 2 if default_extension is None else default_extension
            kind = step[0]
            if kind in ("point", "virtual"):
                x = last[0] if step[1] == "*" and last else step[1]
                y = last[1] if step[2] == "*" and last else step[2]
                try:
                    point = (float(x), float(y))
                except ValueError:
                    raise Failure(f"{where}: net {plain(net['name'])} has the point ( {step[1]} {step[2]} )") from None
                if kind == "point":
                    extension = default_extension if step[3] is None else step[3]
                    if last is not None:
                        shapes.append((layer, wire_box(last, point, width, last_extension, extension, net, where)))
                    last_extension = extension
                else:
                    last_extension = None
                last = point
            elif kind == "rect":
                box = step[1]
                shapes.append((layer, (last[0] + min(box[0], box[2]), last[1] + min(box[1], box[3]),
                                       last[0] + max(box[0], box[2]), last[1] + max(box[1], box[3]))))
            else:
                name, orient = step[1], step[2]
                if name not in vias:
                    raise Failure(f"{where}: net {plain(net['name'])} uses the unknown via {name}")
                metals = [via_layer for via_layer, box in vias[name] if via_layer in widths]
                for via_layer, box in vias[name]:
                    turned = orient_rect(box, orient)
                    shapes.append((via_layer, (last[0] + turned[0], last[1] + turned[1],
                                               last[0] + turned[2], last[1] + turned[3])))

                # Continue on the via's other metal
                others = sorted(set(metals) - {layer})
                if layer not in metals or len(others) != 1:
                    raise Failure(f"{where}: net {plain(net['name'])} meets via {name} on {layer}")
                layer = others[0]
                last_extension = None
    return shapes


def wire_box(start, end, width, start_extension, end_extension, net, where):
    half = width / 2
    start_extension = half if start_extension is None else start_extension
    end_extension = half if end_extension is None else end_extension
    if start[1] == end[1]:
        low, high = sorted([(start[0], start_extension), (end[0], end_extension)])
        return (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
    if start[0] == end[0]:
        low, high = sorted([(start[1], start_extension), (end[1], end_extension)])
        return (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
    raise Failure(f"{where}: net {plain(net['name'])} has a diagonal wire from {start} to {end}")


def excursion(box, channel, allowed):
    """How far a shape reaches out of the channel, where it is not on one of the net's own pins."""
    x0, y0, x1, y1 = box
    left, bottom, right, top = channel
    pieces = []
    if x0 < left:
        pieces.append((x0, y0, min(x1, left), y1))
    if x1 > right:
        pieces.append((max(x0, right), y0, x1, y1))
    middle = (max(x0, left), min(x1, right))
    if middle[0] < middle[1]:
        if y0 < bottom:
            pieces.append((middle[0], y0, middle[1], min(y1, bottom)))
        if y1 > top:
            pieces.append((middle[0], max(y0, top), middle[1], y1))
    worst = 0.0
    for piece in pieces:
        if any(pin[0] <= piece[0] and pin[1] <= piece[1] and piece[2] <= pin[2] and piece[3] <= pin[3]
               for pin in allowed):
            continue
        worst = max(worst, left - piece[0], piece[2] - right, bottom - piece[1], piece[3] - top)
    return worst


def main():
    parser = argparse.ArgumentParser(
        description="Check that every net between the facing edges of adjacent tiles is routed inside "
                    "the channel between them. Fails on any excursion, on a boundary without nets, on a "
                    "net that joins a facing edge to anything but the neighbour's facing edge, on an "
                    "unrouted link, and on any DEF or LEF line that it cannot read.")
    parser.add_argument("def_file", nargs="?", default="build/ofe_top/6_final.def", help="routed top DEF")
    parser.add_argument("--tile-lef", default="views/ofe_tile.lef", help="LEF view of the tile")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")),
        help="technology LEF, for the wire widths and the vias")
    parser.add_argument("--master", default="ofe_tile", help="master of the tiles")
    parser.add_argument("--tiles", type=int, default=12, help="number of tiles in the row")
    parser.add_argument("--report", default="build/checks/channel.rpt", help="report file")
    arguments = parser.parse_args()

    log = Log()
    try:
        passed = check(arguments, log)
    except Failure as problem:
        log.say(f"cannot run: {problem}")
        passed = False
    log.say(f"verdict: {'PASS' if passed else 'FAIL'}")
    log.write(arguments.report)
    print(f"channel: report in {arguments.report}")
    print(f"channel: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def check(arguments, log):
    path = arguments.def_file
    log.say(f"reading {path}, {arguments.tile_lef} and {arguments.tech_lef}")
    widths, lef_vias = read_tech(arguments.tech_lef)
    size, pins = read_tile(arguments.tile_lef, arguments.master)
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    text = open(path).read()
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise Failure(f"{path} has no END DESIGN, so it is cut short")
    text = re.sub(r"^\s*#[^\n]*", "", text, flags=re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # Scale the LEF sizes to DEF units
    widths = {layer: width * scale for layer, width in widths.items()}
    vias = {name: [(layer, tuple(value * scale for value in box)) for layer, box in shapes]
            for name, shapes in lef_vias.items()}
    tile_size = (size[0] * scale, size[1] * scale)
    pin_shapes = {pin: [(layer, tuple(value * scale for value in box)) for layer, box in shapes]
                  for pin, shapes in pins.items()}

    # Read the DEF sections
    vias.update(read_def_vias(def_section(text, "VIAS", path) or [], path))
    rules = read_rules(def_section(text, "NONDEFAULTRULES", path) or [], path)
    components = def_section(text, "COMPONENTS", path)
    net_statements = def_section(text, "NETS", path)
    if components is None or net_statements is None:
        raise Failure(f"{path} lacks its COMPONENTS or NETS section")
    del text
    log.say(f"{len(components)} components, {len(net_statements)} nets, {len(vias)} vias")

    # Place the tiles and their facing edges
    tiles = read_tiles(components, arguments.master, path)
    if sorted(tiles) != list(range(arguments.tiles)):
        raise Failure(f"found tiles {sorted(tiles)}, expected 0 to {arguments.tiles - 1}")
    instance_tile = {}
    for index, tile in tiles.items():
        tile["outline"] = place_rect((0.0, 0.0) + tile_size, tile_size, tile["at"], tile["orient"])
        tile["pins"] = {pin: [(layer, place_rect(box, tile_size, tile["at"], tile["orient"])) for layer, box in shapes]
                        for pin, shapes in pin_shapes.items()}
        tile["east"] = {pin for pin, shapes in tile["pins"].items()
                        if any(abs(box[2] - tile["outline"][2]) < 1 for layer, box in shapes)}
        tile["west"] = {pin for pin, shapes in tile["pins"].items()
                        if any(abs(box[0] - tile["outline"][0]) < 1 for layer, box in shapes)}
        instance_tile[tile["name"]] = index
    boundaries = []
    for index in range(arguments.tiles - 1):
        west_tile, east_tile = tiles[index], tiles[index + 1]
        channel = (west_tile["outline"][2], max(west_tile["outline"][1], east_tile["outline"][1]),
                   east_tile["outline"][0], min(west_tile["outline"][3], east_tile["outline"][3]))
        if channel[2] <= channel[0] or channel[3] <= channel[1]:
            raise Failure(f"tiles {index} and {index + 1} leave no channel between them: {channel}")
        boundaries.append({"channel": channel, "nets": 0, "worst": 0.0, "excursions": [], "unrouted": [],
                           "strays": [], "away": []})
    log.say(f"{len(tiles)} tiles of {arguments.master}, {tile_size[0] / scale:g} x {tile_size[1] / scale:g} um, "
            f"{len(tiles[0]['west'])} west and {len(tiles[0]['east'])} east pins a tile")

    # Sort the nets into links, strays and nets that join adjacent tiles elsewhere
    for statement in net_statements:
        net = read_net(statement, path)
        tile_pins = [(instance_tile[instance], pin) for instance, pin in net["connections"] if instance in instance_tile]
        touched = sorted({index for index, pin in tile_pins})
        facing = [(index, pin) for index, pin in tile_pins
                  if (index < arguments.tiles - 1 and pin in tiles[index]["east"])
                  or (index > 0 and pin in tiles[index]["west"])]
        if not facing:
            if len(touched) == 2 and touched[1] == touched[0] + 1:
                boundaries[touched[0]]["away"].append(plain(net["name"]))
            continue
        west = touched[0]
        link = (len(touched) == 2 and touched[1] == west + 1
                and all((index == west and pin in tiles[west]["east"])
                        or (index == west + 1 and pin in tiles[west + 1]["west"]) for index, pin in tile_pins))
        if not link:
            for index, pin in facing:
                boundary = index if pin in tiles[index]["east"] else index - 1
                if 0 <= boundary < arguments.tiles - 1:
                    boundaries[boundary]["strays"].append(plain(net["name"]))
            continue
        boundary = boundaries[west]
        boundary["nets"] += 1
        if not net["paths"]:
            boundary["unrouted"].append(plain(net["name"]))
            continue

        # Measure the net's shapes against the channel, its own pins allowed
        where = f"{path}: net {plain(net['name'])}"
        allowed = {}
        for index, pin in tile_pins:
            for layer, box in tiles[index]["pins"][pin]:
                allowed.setdefault(layer, []).append(box)
        worst = None
        for layer, box in net_shapes(net, widths, vias, rules, where):
            reach = excursion(box, boundary["channel"], allowed.get(layer, []))
            if reach > 0 and (worst is None or reach > worst[0]):
                worst = (reach, layer, box)
        if worst:
            boundary["excursions"].append((worst[0] / scale, plain(net["name"]), worst[1],
                                           tuple(round(value / scale, 3) for value in worst[2])))
            boundary["worst"] = max(boundary["worst"], worst[0] / scale)

    # Report each boundary
    log.say()
    log.say(f"{'boundary':<10}{'channel x (um)':<22}{'nets':>6}{'outside':>9}{'worst (um)':>12}")
    for index, boundary in enumerate(boundaries):
        left, bottom, right, top = (value / scale for value in boundary["channel"])
        log.say(f"{f'{index}|{index + 1}':<10}{f'{left:.3f} to {right:.3f}':<22}{boundary['nets']:>6}"
                f"{len(boundary['excursions']):>9}{boundary['worst']:>12.3f}")
    log.say()
    passed = True
    for index, boundary in enumerate(boundaries):
        label = f"boundary {index}|{index + 1}"
        if boundary["nets"] == 0:
            log.say(f"{label}: no nets between the facing edges")
            passed = False
        for reach, name, layer, box in sorted(boundary["excursions"], reverse=True)[:SHOWN]:
            log.say(f"{label}: {name} reaches {reach:.3f} um out of the channel on {layer} at {box}")
        if boundary["excursions"]:
            passed = False
        if boundary["unrouted"]:
            log.say(f"{label}: {len(boundary['unrouted'])} links without wires, first {boundary['unrouted'][:SHOWN]}")
            passed = False
        if boundary["strays"]:
            strays = sorted(set(boundary["strays"]))
            log.say(f"{label}: {len(strays)} nets on the facing pins that are not links between them, "
                    f"first {strays[:SHOWN]}")
            passed = False
        if boundary["away"]:
            log.say(f"{label}: {len(boundary['away'])} nets join the two tiles away from their facing edges "
                    f"and are not judged here, first {boundary['away'][:SHOWN]}")
    total = sum(boundary["nets"] for boundary in boundaries)
    worst = max(boundary["worst"] for boundary in boundaries)
    log.say(f"{total} links over {len(boundaries)} boundaries, worst excursion {worst:.3f} um")
    return passed


if __name__ == "__main__":
    sys.exit(main())
