#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

import klayout.db as db


def density_rules(tech_lef):
    """Layer name to (minimum %, maximum %, window um, step um), where the LEF sets them."""
    rules = {}
    layer = None
    values = {}
    for line in tech_lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) >= 2:
            layer = words[1]
            values = {}
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            if "MINIMUMDENSITY" in values:
                rules[layer] = (values["MINIMUMDENSITY"], values["MAXIMUMDENSITY"],
                                values["DENSITYCHECKWINDOW"], values["DENSITYCHECKSTEP"])
            layer = None
        elif layer and words and words[0] in ("MINIMUMDENSITY", "MAXIMUMDENSITY",
                                              "DENSITYCHECKWINDOW", "DENSITYCHECKSTEP"):
            values[words[0]] = float(words[1])
    return rules


def gds_layers(layer_tech):
    """Layer name to the GDS layer and datatypes that carry its metal, from the KLayout technology."""
    text = layer_tech.read_text()
    layers = {}
    for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        layers.setdefault(name, (int(number), set()))[1].add(int(datatype))
    for name, number, datatype in re.findall(r"'(\w+)\.PIN : (\d+)/(\d+)'", text):
        if name in layers:
            layers[name][1].add(int(datatype))
    return layers


def starts(low, high, size, pitch):
    last = max(low, high - size)
    places = list(range(low, last, pitch))
    return places + [last]


def main():
    parser = argparse.ArgumentParser(description="Metal density in the technology LEF's windows.")
    parser.add_argument("gds", type=pathlib.Path)
    args = parser.parse_args()

    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    rules = density_rules(platform / "lef/asap7_tech_1x_201209.lef")
    layers = gds_layers(platform / "KLayout/asap7.lyt")

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()
    die = top.bbox()
    failed = False

    for name, (least, most, window, step) in sorted(rules.items()):
        if name not in layers:
            print(f"{name}: no GDS layer in the technology's map, not judged")
            continue
        number, datatypes = layers[name]
        metal = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is not None:
                metal += db.Region(top.begin_shapes_rec(index))
        metal.merge()

        # WINDOWS
        # The last window of a row or column is moved back inside the die.
        size = round(window / layout.dbu)
        pitch = round(step / layout.dbu)
        found = []
        for x in starts(die.left, die.right, size, pitch):
            for y in starts(die.bottom, die.top, size, pitch):
                box = db.Box(x, y, x + size, y + size)
                share = 100.0 * (metal & db.Region(box)).area() / box.area()
                found.append((share, x * layout.dbu, y * layout.dbu))

        low = [entry for entry in found if entry[0] < least]
        high = [entry for entry in found if entry[0] > most]
        lowest = min(found)
        highest = max(found)
        print(f"{name}: {len(found)} windows of {window:g} um at {step:g} um, "
              f"density {lowest[0]:.1f}% at ({lowest[1]:.0f}, {lowest[2]:.0f}) to {highest[0]:.1f}%, "
              f"limits {least:g}% to {most:g}%, {len(low)} below and {len(high)} above")
        failed = failed or bool(low or high)

    print("METAL DENSITY FAIL" if failed else "METAL DENSITY PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
