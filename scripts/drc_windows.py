#!/usr/bin/env python3
import argparse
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


def main():
    parser = argparse.ArgumentParser(description="How many windows of the die the DRC of several sign-off runs drew together.")
    parser.add_argument("folders", nargs="+", help="sign-off output folders of one layout, each with drc/ and report.json")
    args = parser.parse_args()

    # The same window of the same layout gives the same cut, so distinct cuts
    # count distinct windows.
    drawn = set()
    total = None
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
        new = windows - drawn
        drawn |= windows
        print(f"DRC WINDOWS {folder}: {len(windows)} windows, {len(new)} not drawn by the runs before")
    print(f"DRC WINDOWS together {len(drawn)} of the die's {total} windows ({100.0 * len(drawn) / total:.1f}%)")


if __name__ == "__main__":
    main()
