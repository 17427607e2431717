#!/usr/bin/env python3
"""Picture of a metal-only ECO: a window of the die with the placed cells in
grey, the spare cells that the ECO uses in red, the spares it leaves in
outline, and the wire that it added, colored by layer."""
import argparse
import os
import re
import sys

import klayout.db as db
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))
import picture  # noqa: E402
from drc_windows import routing  # noqa: E402

LAYERS = [("M1", "#9a9a9a"), ("M2", "#2ca02c"), ("M3", "#1f77b4"), ("M4", "#ff7f0e"), ("M5", "#9467bd"),
          ("M6", "#8c1c13"), ("M7", "#000000")]
# Half the least width of each layer's wire, in um (the kit's LEF).
HALF_WIDTH = {"M1": 0.009, "M2": 0.009, "M3": 0.009, "M4": 0.012, "M5": 0.012, "M6": 0.016, "M7": 0.016}
CELL_GREY = numpy.array([205.0, 205.0, 205.0])
USED = numpy.array([214.0, 39.0, 40.0])


def added_wire(start, final, units):
    """Boxes of each layer's wire in FINAL's routing statements that START lacks."""
    before, _, _ = routing(start)
    after, _, _ = routing(final)
    boxes = {name: db.Region() for name, _ in LAYERS}
    lengths = {name: 0.0 for name, _ in LAYERS}
    for net, statements in after.items():
        for statement in statements - before.get(net, set()):
            layer = statement.split()[0]
            if layer not in boxes:
                sys.exit(f"{net}: no layer in '{statement}'")
            text = re.sub(r"RECT \([^)]*\)", "", statement)
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", text)
            x, y = int(points[0][0]), int(points[0][1])
            path = [(x, y)]
            for px, py in points[1:]:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                path.append((x, y))
            half = round(HALF_WIDTH[layer] * units)
            for (x1, y1), (x2, y2) in zip(path, path[1:]):
                boxes[layer].insert(db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
                lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
    return boxes, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros; repeat for each file")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="part of the die to draw, in um")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--text", type=int, default=12, help="text height in pixels")
    parser.add_argument("--spare-prefix", default="spare_", help="start of the names of spare cells")
    args = parser.parse_args()

    masters = picture.read_lefs(args.lef)
    units, die, _, cells, _ = picture.read_def(args.final)
    window = db.Box(*(round(value * units) for value in args.window))
    # A spare is used when a net other than its cluster's tie net reaches it.
    with open(args.final) as handle:
        text = handle.read()
    nets_text = text[text.index("\nNETS "):text.index("END NETS")]
    used_names = set()
    for match in re.finditer(r"\n\s*- (\S+)([^+;]*)", nets_text):
        if not match.group(1).startswith(args.spare_prefix):
            used_names |= {instance.replace("\\", "") for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                           if instance.startswith(args.spare_prefix)}

    cells_region, used_region, left_region = db.Region(), db.Region(), db.Region()
    for name, master, x, y, orient in cells:
        kind = masters[master][2]
        box = picture.cell_box(masters[master], x, y, orient, units)
        if not box.overlaps(window) or not (kind == "CORE" or kind.startswith("CORE TIE") or kind.startswith("BLOCK")):
            continue
        if name.startswith(args.spare_prefix):
            (used_region if name in used_names else left_region).insert(box)
        elif not re.match(r"(FILLER|TAP|DECAP)", master.upper()) and "DECAP" not in master.upper():
            cells_region.insert(box)
    wires, lengths = added_wire(args.start, args.final, units)

    margin, text = 6, args.text
    pixel = window.width() / (args.width - 2 * margin)
    block_height = round(window.height() / pixel)
    legend_top = margin + block_height + 8
    height = legend_top + 2 * (text + 7) + margin
    canvas = picture.Canvas(args.width, height)
    block = picture.Canvas(args.width - 2 * margin, block_height)
    step = max(1, round(pixel))
    origin = (window.left, window.bottom)
    block.rgb[:] = picture.DIE_FILL
    block.paint(picture.smooth(block.coverage(cells_region, origin, step)) / 0.6, CELL_GREY)
    block.paint(block.coverage(left_region.sized(round(pixel)) - left_region.sized(-round(0.5 * pixel)), origin, step) * 2,
                picture.INK)
    half = round(1.2 * pixel)
    for name, color in LAYERS:
        if not wires[name].is_empty():
            block.paint(block.coverage(wires[name].sized(half) & db.Region(window), origin, step) * 3,
                        picture.hex_color(color))
    # The spares go on top of the wire, grown by two pixels so that they show.
    grown = used_region.sized(round(2 * pixel))
    block.paint(block.coverage(grown, origin, step) * 2, USED)
    block.paint(block.coverage(grown - grown.sized(-round(pixel)), origin, step), picture.INK)
    frame = db.Region(window) - db.Region(window).sized(-round(pixel))
    block.paint(block.coverage(frame, origin, step), picture.INK)
    canvas.rgb[margin:margin + block_height, margin:margin + block.width] = block.rgb

    legend = [("cells", "#cdcdcd"), ("spares used", "#d62728"), ("spares left", None)] + \
             [(f"new {name}", color) for name, color in LAYERS if not wires[name].is_empty()]
    columns = -(-len(legend) // 2)
    column_width = (args.width - 2 * margin) // columns
    labels = db.Region()
    for index, (label, color) in enumerate(legend):
        row, column = divmod(index, columns)
        x = margin + column * column_width
        y = legend_top + row * (text + 7)
        swatch = db.Region(picture.pixel_box(x, y, x + text, y + text))
        if color is None:
            ring = swatch - db.Region(picture.pixel_box(x + 1.5, y + 1.5, x + text - 1.5, y + text - 1.5))
            canvas.paint(canvas.pixel_coverage(ring), picture.INK)
        else:
            canvas.paint(canvas.pixel_coverage(swatch), picture.hex_color(color))
        labels += picture.text_region(label, text - 2, x + text + 5, y + 1)
    canvas.paint(canvas.pixel_coverage(labels), picture.INK)
    canvas.save(args.output)
    added = ", ".join(f"{name} {lengths[name]:.1f}" for name, _ in LAYERS if lengths[name])
    print(f"{args.output}: window {args.window} um, {len(used_names)} spares used, wire in new routing statements "
          f"(um, whole die): {added}")


if __name__ == "__main__":
    main()
