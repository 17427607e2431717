#!/usr/bin/env python3
"""List the signal pins of a DEF by edge, in order along each edge."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit("no PINS section in " + path)
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        if not place or not layer:
            sys.exit("pin %s has no placement or layer" % name.group(1))
        x, y = int(place.group(1)), int(place.group(2))
        gaps = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        edge = min(gaps, key=gaps.get)
        pins.append((edge, name.group(1).replace("\\", ""), layer.group(1), x / units, y / units))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    pins = read_pins(arguments.def_file)
    along = {"south": 3, "north": 3, "west": 4, "east": 4}
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    pins.sort(key=lambda pin: (order[pin[0]], pin[along[pin[0]]]))
    with open(arguments.output, "w") as handle:
        handle.write("edge,pin,layer,x_um,y_um\n")
        for edge, name, layer, x, y in pins:
            handle.write(f"{edge},{name},{layer},{x:.3f},{y:.3f}\n")
    print(f"{len(pins)} pins written to {arguments.output}")


if __name__ == "__main__":
    main()
