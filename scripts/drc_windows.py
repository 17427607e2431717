#!/usr/bin/env python3
import argparse
import math
import json
import pathlib
import re
import sys

import klayout.db as db


def signature(path):
    """What identifies a window's cut: the box and count of its shapes on every layer."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    parts = []
    for layer in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        shapes = top.shapes(layer)
        if shapes.size():
            info = layout.get_info(layer)
            parts.append((info.layer, info.datatype, shapes.size(), str(top.bbox(layer))))
    if not parts:
        sys.exit(f"{path}: no shapes")
    return tuple(parts)


# The drc check cuts the die into equal windows of at most 10 um a side.
WINDOW_UM = 10.0


def die_grid(text, units):
    """Width and height of a window, from the DEF's die area."""
    corners = [int(value) for value in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    width = (max(corners[0::2]) - min(corners[0::2])) / units
    height = (max(corners[1::2]) - min(corners[1::2])) / units
    return width / math.ceil(width / WINDOW_UM), height / math.ceil(height / WINDOW_UM)


def routing(path):
    """Each net's routing statements of a DEF, as sets of normalised text."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    grid = die_grid(text, units)
    found = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);\s*(?=\n\s*- |\Z)", nets, re.S):
        parts = re.split(r"\+ ROUTED|\n\s*NEW", match.group(2))
        found[match.group(1)] = {re.sub(r"\s+", " ", part.strip()) for part in parts[1:]}
    return found, units, grid


def changed_windows(start, final):
    """Windows of the die's 10 um grid that hold a wire or via added or
    removed between two DEFs of one layout."""
    before, units, grid = routing(start)
    after, _, _ = routing(final)
    windows = set()
    for net in set(before) | set(after):
        for statement in before.get(net, set()) ^ after.get(net, set()):
            # A RECT patch holds offsets from the point before it, not a point.
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", re.sub(r"RECT \([^)]*\)", "", statement))
            if not points:
                sys.exit(f"{net}: no point in '{statement}'")
            x, y = int(points[0][0]), int(points[0][1])
            corners = [(x, y)]
            for px, py in points[1:]:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                corners.append((x, y))
            xs = [point[0] / units for point in corners]
            ys = [point[1] / units for point in corners]
            for column in range(int(min(xs) // grid[0]), int(max(xs) // grid[0]) + 1):
                for row in range(int(min(ys) // grid[1]), int(max(ys) // grid[1]) + 1):
                    windows.add((column, row))
    return windows, grid


def window_of(path, grid):
    """The grid window whose cut a file holds. A cut keeps a die-sized marker
    and some shapes reach beyond the window, so the window is the centre of
    the smallest box of a layer with many shapes."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes() if top.shapes(index).size() >= 50]
    if not boxes:
        sys.exit(f"{path}: no layer with shapes")
    box = min(boxes, key=lambda box: box.area())
    return (int(box.center().x // grid[0]), int(box.center().y // grid[1]))


def main():
    parser = argparse.ArgumentParser(description="How many windows of the die the DRC of several sign-off runs drew together.")
    parser.add_argument("folders", nargs="+", help="sign-off output folders of one layout, each with drc/ and report.json")
    parser.add_argument("--changed", nargs=2, metavar=("START", "FINAL"),
                        help="DEFs before and after a metal change: also count the windows that hold changed wire")
    parser.add_argument("--require-changed", action="store_true",
                        help="fail unless every window with changed wire was drawn")
    args = parser.parse_args()

    # The same window of the same layout gives the same cut, so distinct cuts
    # count distinct windows.
    drawn = set()
    drawn_places = set()
    total = None
    if args.changed:
        changed, grid = changed_windows(*args.changed)
    for folder in args.folders:
        report = json.loads(pathlib.Path(folder, "report.json").read_text())
        notes = " ".join(report["checks"]["drc"].get("notes", []))
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not match:
            sys.exit(f"{folder}: the drc report gives no window count")
        if total is not None and int(match.group(2)) != total:
            sys.exit(f"{folder}: {match.group(2)} windows in the die, not {total}, so the layouts differ")
        total = int(match.group(2))
        paths = sorted(pathlib.Path(folder, "drc").glob("window*.gds"))
        if len(paths) != int(match.group(1)):
            sys.exit(f"{folder}: {len(paths)} window cuts, the report says {match.group(1)}")
        windows = {signature(path) for path in paths}
        if len(windows) != len(paths):
            sys.exit(f"{folder}: {len(paths)} cuts but {len(windows)} distinct ones")
        if args.changed:
            places = {window_of(path, grid) for path in paths}
            if len(places) != len(paths):
                sys.exit(f"{folder}: {len(paths)} cuts but {len(places)} distinct grid windows")
            drawn_places |= places
            if report["checks"]["drc"]["status"] != "pass":
                sys.exit(f"{folder}: the drc check did not pass")
        new = windows - drawn
        drawn |= windows
        print(f"DRC WINDOWS {folder}: {len(windows)} windows, {len(new)} not drawn by the runs before")
    print(f"DRC WINDOWS together {len(drawn)} of the die's {total} windows ({100.0 * len(drawn) / total:.1f}%)")
    if args.changed:
        if not changed:
            sys.exit("no window holds changed wire")
        missing = sorted(changed - drawn_places)
        print(f"DRC CHANGED WINDOWS {len(changed) - len(missing)} of the {len(changed)} windows with changed wire "
              f"drawn by passing runs")
        if missing:
            print("not drawn (column, row of 10 um): " + " ".join(f"{column},{row}" for column, row in missing))
        if args.require_changed and missing:
            sys.exit(1)


if __name__ == "__main__":
    main()
