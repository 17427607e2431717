#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET .*?\+ USE (\w+)")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def read_pins(path):
    """Signal pins of a DEF as (name, layer, x, y, width, height) in um, x and y at the shape's centre."""
    units = None
    pins = []
    inside = False
    entry = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    entry = {"name": match.group(1), "use": match.group(2), "shapes": []}
                    continue
                if entry is None:
                    continue
                for shape in SHAPE.finditer(line):
                    entry["shapes"].append((shape.group(1),) + tuple(int(value) for value in shape.groups()[1:]))
                place = PLACE.search(line)
                if place:
                    if entry["use"] not in ("POWER", "GROUND"):
                        if place.group(3) != "N" or len(entry["shapes"]) != 1:
                            sys.exit(f"pin {entry['name']}: one shape in orientation N expected")
                        layer, x_low, y_low, x_high, y_high = entry["shapes"][0]
                        x = int(place.group(1)) + (x_low + x_high) / 2
                        y = int(place.group(2)) + (y_low + y_high) / 2
                        pins.append((entry["name"], layer, x / units, y / units,
                                     (x_high - x_low) / units, (y_high - y_low) / units))
                    entry = None
    if units is None or not pins:
        sys.exit(f"{path}: no units or no signal pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Writes the signal pins of a DEF as a table for the floorplan.")
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    args = parser.parse_args()
    pins = read_pins(args.def_file)
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    with open(args.table, "w") as out:
        out.write(f"# Written by scripts/pin_table.py from {args.source} (DEF sha256 {digest}).\n")
        out.write("# name,layer,x_um,y_um,width_um,height_um with x and y at the shape's centre\n")
        for name, layer, x, y, width, height in pins:
            out.write(f"{name},{layer},{x:.3f},{y:.3f},{width:.3f},{height:.3f}\n")
    print(f"PIN TABLE {len(pins)} signal pins written to {args.table}")


if __name__ == "__main__":
    main()
