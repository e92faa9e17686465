#!/usr/bin/env python3
"""Per layer and via fit of the difference between two extractions of one routed DEF."""

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spef_nets  # noqa: E402

LEF_VIAS = {f"VIA{low}{low + 1}": f"V{low}" for low in range(1, 9)}
LEF_VIAS["VIA9Pad"] = "V9"


def read_def(path, progress):
    """{net: ({layer: length in um}, {cut layer: vias}, pins)} of the routed signal nets."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"layers: {path}: no UNITS line, not a DEF file")
    scale = float(units.group(1))
    cuts = dict(LEF_VIAS)
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for block in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", block) or re.search(r"\+ RECT (V\d)", block)
            if name and cut:
                cuts[name.group(1)] = cut.group(1)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets_section:
        raise SystemExit(f"layers: {path}: no NETS section")
    nets = {}
    for number, block in enumerate(nets_section.group(1).split(";\n")):
        words = block.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        lengths, counts = {}, {}
        pins = block.split("+")[0].count("(")
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word == "RECT":
                index += 6
                continue
            if word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                if last is not None:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / scale
                else:
                    x, y = float(x), float(y)
                last = (x, y)
                index += 4 if words[index + 3] == ")" else 5
                continue
            if word in cuts and layer:
                counts[cuts[word]] = counts.get(cuts[word], 0) + 1
            index += 1
        nets[name] = (lengths, counts, pins)
        if number % 20000 == 0 and number:
            progress(f"{path}: {number} nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("first", help="SPEF of the flow")
    parser.add_argument("second", help="SPEF of sign-off")
    arguments = parser.parse_args()

    def progress(text):
        print(f"layers: {text}", flush=True)

    geometry = read_def(arguments.def_file, progress)
    try:
        first = spef_nets.read_spef(arguments.first, progress)
        second = spef_nets.read_spef(arguments.second, progress)
    except spef_nets.SpefError as error:
        print(f"layers: {error}", file=sys.stderr)
        return 1
    names = [name for name in geometry if name in first and name in second and geometry[name][0]]
    layers = sorted({layer for name in names for layer in geometry[name][0]})
    cuts = sorted({cut for name in names for cut in geometry[name][1]})
    progress(f"{len(names)} routed nets in all three, layers {' '.join(layers)}, vias {' '.join(cuts)}")

    length = numpy.array([[geometry[name][0].get(layer, 0.0) for layer in layers] for name in names])
    vias = numpy.array([[geometry[name][1].get(cut, 0) for cut in cuts] for name in names], dtype=float)
    pins = numpy.array([[geometry[name][2]] for name in names], dtype=float)
    capacitance = numpy.array([[first[name][0], second[name][0]] for name in names])
    resistance = numpy.array([[first[name][1], second[name][1]] for name in names])

    # Fit capacitance per um of each layer and per pin, in both extractions
    design = numpy.hstack([length, pins])
    print(f"{'term':8s} {'flow':>10s} {'sign-off':>10s} {'ratio':>7s}   (capacitance, fF per um or per pin)")
    fits = [numpy.linalg.lstsq(design, capacitance[:, side], rcond=None)[0] for side in (0, 1)]
    for index, term in enumerate(layers + ["pin"]):
        ratio = fits[0][index] / fits[1][index] if fits[1][index] else float("nan")
        print(f"{term:8s} {fits[0][index]:10.5f} {fits[1][index]:10.5f} {ratio:7.3f}")

    # Fit resistance per um of each layer, per via and per pin
    design = numpy.hstack([length, vias, pins])
    print(f"{'term':8s} {'flow':>10s} {'sign-off':>10s} {'ratio':>7s}   (resistance, ohm per um, per via or per pin)")
    fits = [numpy.linalg.lstsq(design, resistance[:, side], rcond=None)[0] for side in (0, 1)]
    for index, term in enumerate(layers + cuts + ["pin"]):
        ratio = fits[0][index] / fits[1][index] if fits[1][index] else float("nan")
        print(f"{term:8s} {fits[0][index]:10.3f} {fits[1][index]:10.3f} {ratio:7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
