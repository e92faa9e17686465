#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
import tomllib

ROUTING_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL|ASYNC)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"check_floorplan: the setting {name} is missing; run the check through make")
    return value


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, sites


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)( \d+)? ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, across, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, across * step / scale))
    parts = sections(text)
    design = {"scale": scale, "die": die, "rows": rows, "components": {}, "pins": {}, "nets": {},
              "blockages": [], "supply_layers": set(), "signal_layers": set()}
    for entry in statements(parts.get("COMPONENTS", "")):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    for entry in statements(parts.get("PINS", "")):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pin = {"layer": None, "centre": None, "special": "+ SPECIAL" in entry or "USE POWER" in entry
               or "USE GROUND" in entry}
        if layer and place:
            if place.group(4) != "N":
                sys.exit(f"check_floorplan: pin {name} is placed {place.group(4)}, and only N is read")
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            x, y = int(place.group(2)), int(place.group(3))
            pin["layer"] = layer.group(1)
            pin["centre"] = ((x + (x0 + x1) / 2) / scale, (y + (y0 + y1) / 2) / scale)
        design["pins"][name] = pin
    for entry in statements(parts.get("NETS", "")):
        name = entry.split()[1]
        head = entry.split("+")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    for entry in statements(parts.get("SPECIALNETS", "")):
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", entry))
    for entry in statements(parts.get("BLOCKAGES", "")):
        if "PLACEMENT" in entry:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            design["blockages"].append([int(v) / scale for v in box.groups()])
    return design


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.misses += 1


def cell_area(design, masters):
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        width, height = master["size"]
        area += width * height
    return area


def core_area(design, row_height):
    return sum(width * row_height for x, y, width in design["rows"])


def check_utilization(report, floorplan, placed, masters, row_height):
    target = float(setting("UTILIZATION"))
    core = core_area(floorplan, row_height)
    share = 100 * cell_area(floorplan, masters) / core
    report.check("utilization", abs(share - target) <= 1.0,
                 f"{share:.1f}% of {core:.0f} um2 from the scan netlist and taps, target {target:.0f}% within 1 point")
    grown = 100 * cell_area(placed, masters) / core_area(placed, row_height)
    print(f"      placed, with repair: {grown:.1f}%")


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def check_keepouts(report, placed, masters, row_height):
    wanted = setting("PLACE_BLOCKAGES", "").split()
    boxes = [[float(v) for v in wanted[i:i + 4]] for i in range(0, len(wanted), 4)]
    for box in boxes:
        present = any(all(abs(a - b) < 0.01 for a, b in zip(box, found)) for found in placed["blockages"])
        report.check("keep-out", present, f"placement blockage {box} {'is' if present else 'is not'} in the layout")
        crowd = [name for name, c in placed["components"].items() if c["at"] and inside(c["at"], box)]
        report.check("keep-out", not crowd, f"{len(crowd)} cells inside {box}")
    xs = [x for x, y, w in placed["rows"]]
    ys = [y for x, y, w in placed["rows"]]
    core = (min(xs), min(ys), max(x + w for x, y, w in placed["rows"]), max(ys) + row_height)
    outside = []
    unplaced = [name for name, component in placed["components"].items() if component["at"] is None]
    report.check("placed cells", not unplaced, f"{len(unplaced)} cells without a place"
                 + (f", first {unplaced[:3]}" if unplaced else ""))
    for name, component in placed["components"].items():
        if component["at"] is None or masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        x, y = component["at"]
        width, height = masters[component["master"]]["size"]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside.append(name)
    report.check("keep-out", not outside,
                 f"{len(outside)} cells outside the core rows {tuple(round(v, 3) for v in core)}")


def edge_of(centre, die):
    x, y = centre
    gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(gaps, key=gaps.get), gaps


def check_pins(report, placed):
    die = placed["die"]
    rules = []
    for rule in setting("PIN_SIDES").split():
        pattern, side, layers = rule.rsplit(":", 2)
        rules.append((re.compile(pattern), side, layers.split(",")))
    misplaced = []
    unplaced = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        if pin["centre"] is None:
            unplaced.append(name)
            continue
        side, gaps = edge_of(pin["centre"], die)
        rule = next((r for r in rules if r[0].search(name)), None)
        if rule is None or side != rule[1] or pin["layer"] not in rule[2] or gaps[side] > 0.5:
            misplaced.append(f"{name} ({side} {pin['layer']})")
    signal = sum(1 for pin in placed["pins"].values() if not pin["special"])
    report.check("pins", not unplaced, f"{signal - len(unplaced)} of {signal} signal pins placed")
    report.check("pin sides and layers", not misplaced,
                 f"{len(misplaced)} off their edge or layer" + (f", first {misplaced[:3]}" if misplaced else ""))
    for name in setting("PIN_MIDDLE", "").split():
        pin = placed["pins"].get(name)
        if pin is None or pin["centre"] is None:
            report.check("middle pin", False, f"{name} is not placed")
            continue
        side, gaps = edge_of(pin["centre"], die)
        along = pin["centre"][0] if side in "NS" else pin["centre"][1]
        middle = (die[0] + die[2]) / 2 if side in "NS" else (die[1] + die[3]) / 2
        report.check("middle pin", abs(along - middle) <= 0.048,
                     f"{name} at {along:.3f} um on the {side} edge, middle {middle:.3f} um")


def check_twins(report, placed):
    rules = [rule.split(":") for rule in setting("PIN_TWINS", "").split()]
    if not rules:
        print("      no twin rule in this level's settings")
        return
    pairs = 0
    differ = []
    for name, pin in placed["pins"].items():
        for west, east in rules:
            if west not in name:
                continue
            twin = placed["pins"].get(name.replace(west, east))
            pairs += 1
            if twin is None or pin["centre"] is None or twin["centre"] is None:
                differ.append(f"{name} has no placed twin")
            elif abs(pin["centre"][1] - twin["centre"][1]) > 1e-6 or pin["layer"] != twin["layer"]:
                differ.append(f"{name} at {pin['centre'][1]:.3f}, twin at {twin['centre'][1]:.3f}")
    report.check("twin offsets", pairs > 0 and not differ,
                 f"{pairs} west pins, {len(differ)} without a twin at the same offset"
                 + (f", first {differ[:3]}" if differ else ""))


def check_macros(report, placed, masters):
    rules = []
    for rule in setting("MACRO_ORIENT", "").split():
        pattern, orients = rule.rsplit(":", 1)
        rules.append((re.compile(pattern), orients.split(",")))
    macros = {name: c for name, c in placed["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    if not macros:
        report.check("macro orientation", not rules, "no macros in the layout"
                     + (", yet the settings orient some" if rules else ", none expected"))
        return
    wrong = []
    for name, component in macros.items():
        rule = next((r for r in rules if r[0].search(name)), None)
        if rule is None or component["orient"] not in rule[1] or component["at"] is None:
            wrong.append(f"{name} {component['orient']}")
    report.check("macro orientation", not wrong, f"{len(macros)} macros, {len(wrong)} off their orientation"
                 + (f", first {wrong[:3]}" if wrong else ""))


def check_layers(report, placed, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    top_supply = routing.get("top_supply_layer")
    if top is None or top_supply is None:
        report.check("routing layers", False, "the limits file gives no [routing] top_layer and top_supply_layer")
        return
    rank = ROUTING_ORDER.index
    settings = {"MAX_ROUTING_LAYER": setting("MAX_ROUTING_LAYER"), "TOP_SUPPLY_LAYER": setting("TOP_SUPPLY_LAYER")}
    report.check("routing layers", rank(settings["MAX_ROUTING_LAYER"]) <= rank(top),
                 f"signals routed up to {settings['MAX_ROUTING_LAYER']}, limit {top}")
    report.check("routing layers", rank(settings["TOP_SUPPLY_LAYER"]) <= rank(top_supply),
                 f"grid up to {settings['TOP_SUPPLY_LAYER']}, limit {top_supply}")
    pin_layers = {pin["layer"] for pin in placed["pins"].values() if pin["layer"] and not pin["special"]}
    high = sorted(layer for layer in pin_layers | placed["signal_layers"] if rank(layer) > rank(top))
    report.check("routing layers", not high, f"signal pins and wires on {sorted(pin_layers | placed['signal_layers'])}")
    high = sorted(layer for layer in placed["supply_layers"] if rank(layer) > rank(top_supply))
    report.check("routing layers", bool(placed["supply_layers"]) and not high,
                 f"supply wires on {sorted(placed['supply_layers'])}")


def trace_chain(placed, start_net, end_port, seen):
    loads = placed["nets"]
    output_net = placed["pin_nets"]
    flops = 0
    net = start_net
    while True:
        if ("PIN", end_port) in loads.get(net, []):
            return flops, None
        frontier = [net]
        found = None
        visited = set()
        while frontier and found is None:
            current = frontier.pop()
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin == end_port:
                        return flops, None
                    continue
                master = placed["components"][inst]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found = inst
                    break
                if PASS_THROUGH.match(master) and pin == "A":
                    following = output_net.get((inst, "Y"))
                    if following and following not in visited:
                        frontier.append(following)
        if found is None:
            return flops, f"ends after {flops} flops at net {net}"
        if found in seen:
            return flops, f"meets {found} a second time"
        seen.add(found)
        flops += 1
        net = output_net.get((found, "QN"))
        if net is None:
            return flops, f"{found} drives nothing"


def segment_start(placed, port_net, start):
    """Net of a segment's start, a port or an instance pin INSTANCE/PIN."""
    if start in port_net:
        return port_net[start]
    inst, _, pin = start.rpartition("/")
    for (name, term), net in placed["pin_nets"].items():
        if term == pin and name.replace("\\", "") == inst:
            return net
    return None


def check_scan(report, placed):
    plain = [name for name, c in placed["components"].items() if PLAIN_FLOP.match(c["master"])]
    scan = [name for name, c in placed["components"].items() if SCAN_FLOP.match(c["master"])]
    report.check("scan flops", bool(scan) and not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan"
                 + (f", first {plain[:3]}" if plain else ""))
    placed["pin_nets"] = {pin: net for net, pins in placed["nets"].items() for pin in pins}
    port_net = {pin: net for (inst, pin), net in placed["pin_nets"].items() if inst == "PIN"}
    seen = set()
    segments = setting("SCAN_SEGMENTS").split()
    for segment in segments:
        start, end = segment.split(":")
        net = segment_start(placed, port_net, start)
        if net is None:
            report.check("scan chain", False, f"{start} drives no net")
            continue
        flops, problem = trace_chain(placed, net, end, seen)
        report.check("scan chain", problem is None and flops > 0,
                     f"{start} to {end}: {flops} flops" + (f", {problem}" if problem else ""))
    report.check("scan chain", len(seen) == len(scan), f"{len(seen)} of {len(scan)} scan flops on a chain")


def check_threshold(report, placed):
    counts = {}
    for component in placed["components"].values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
        if match and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    share = 100 * counts.get("SL", 0) / total if total else 100.0
    report.check("SLVT share", share <= 28.0, f"{share:.1f}% of {total} cells, limit 28%")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the scan stage, before placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed level")
    arguments = parser.parse_args()

    level = setting("LEVEL")
    print(f"Checking {arguments.placed} of {level}")
    masters, sites = read_lef([setting("TECH_LEF")] + setting("SC_LEFS").split() + setting("MACRO_LEFS", "").split())
    row_height = sites[setting("PLACE_SITE")][1]
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    with open(f"signoff/{level}.limits.toml", "rb") as limits_file:
        limits = tomllib.load(limits_file)

    report = Report()
    check_utilization(report, floorplan, placed, masters, row_height)
    check_keepouts(report, placed, masters, row_height)
    check_pins(report, placed)
    check_twins(report, placed)
    check_macros(report, placed, masters)
    check_layers(report, placed, limits)
    check_scan(report, placed)
    check_threshold(report, placed)

    if report.misses:
        print(f"FAILED: {report.misses} checks missed")
        return 1
    print("All floorplan and scan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
