#!/usr/bin/env python3
import argparse
import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

# UNITS
# Units in legend order: name, pattern on the flat instance name, color.
UNITS = [
    ("lane ingress", r"g_lane\[\d+\]\.u_ingress\.", "#1f5fa8"),
    ("lane staging", r"g_lane\[\d+\]\.u_stage_ram\.", "#72b6e8"),
    ("lane egress", r"g_lane\[\d+\]\.u_egress\.", "#8a5cc2"),
    ("source bus", r"g_source\[", "#ff8c1a"),
    ("result bus", r"g_result\[", "#9b6a2f"),
    ("rotator", r"u_rotator\.", "#d62728"),
    ("crossbar", r"u_crossbar\.", "#f08cc8"),
    ("reduction tree", r"u_reduce_tree\.", "#2ca02c"),
    ("scheduler", r"u_scheduler\.|u_scoreboard\.", "#e6c619"),
    ("index unit", r"u_index\.", "#17becf"),
    ("register port", r"u_regport\.|u_regs\.|u_reg_reset\.", "#5a5a5a"),
    ("memory test", r"u_mbist\.", "#111111"),
    ("other control", r"u_test_clock\.|u_core_reset\.|g_stall\[|u_stall_gate\.|stall_q\$", "#8c8c8c"),
    ("buffers", None, "#c9c9c9"),
]
BUFFER = len(UNITS) - 1
OTHER = len(UNITS) - 2

# Clock tree, repair, hold, port and ECO buffers take names of their own,
# while synthesis names its cells _NNNNNN_ with no trace of the unit.
ADDED = re.compile(r"(clkbuf|clkload|hold|rebuffer|load_slew|input|output|wire|split|test_hold_eco|scan_lockup)\d*")

# Scan, enable and clock pins link flops across units, so they cast no vote.
IGNORED_PINS = {"SI", "SE", "CLK"}

# Staging macros carry their lane number.
LANE_MACRO = re.compile(r"g_lane\[(\d+)\]\.u_stage_ram\.")

SPARE_LABEL = "spare cells"

BACKGROUND = numpy.array([255, 255, 255], float)
DIE_FILL = numpy.array([246, 246, 246], float)
INK = numpy.array([20, 20, 20], float)
FONT = db.TextGenerator.default_generator()

# Text, swatches and ticks are drawn in steps of 1/SUB pixel, so that they
# are smoothed at their edges.
SUB = 64


def hex_color(text):
    return numpy.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], float)


def read_lefs(paths):
    """{master: (width, height, class, {pin: direction})} in microns."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = dict(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body))
            masters[name] = (float(size.group(1)), float(size.group(2)),
                             kind.group(1).strip() if kind else "CORE", pins)
    return masters


def read_def(path):
    """Die box, placed components and the pin lists of the signal nets."""
    units = 1000
    die = None
    rows = []
    cells = []
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
                elif stripped.startswith("ROW "):
                    fields = stripped.split()
                    rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue

            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
                continue

            # Pins come before the first '+' of a net; routing follows it.
            if stripped.startswith("- "):
                net = {"use": "SIGNAL", "pins": [], "open": True}
                nets.append(net)
                stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
            if net is None or not net["open"]:
                continue
            head, plus, _ = stripped.partition("+")
            net["pins"] += [(c.replace("\\", ""), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if plus or ";" in head:
                net["open"] = False
                use = re.search(r"\+\s*USE\s+(\w+)", line)
                if use:
                    net["use"] = use.group(1)
    if die is None or not rows or not cells:
        sys.exit(f"{path}: no DIEAREA, ROW or placed COMPONENTS")
    core = (min(x for x, _, _, _ in rows), max(x + count * step for x, _, count, step in rows))
    return units, die, core, cells, nets


def unit_of_name(name, patterns):
    for index, pattern in enumerate(patterns):
        if pattern is not None and pattern.match(name):
            return index
    if ADDED.match(name):
        return BUFFER
    return None


def assign_units(cells, cell_masters, nets, masters, patterns):
    """Unit of every logic cell: its name, or else the units that it feeds."""
    named = {}
    for name, master, *_ in cells:
        named[name] = unit_of_name(name, patterns)

    # Fan-out and fan-in through signal nets
    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net in nets:
        if net["use"] != "SIGNAL":
            continue
        driver = []
        loads = []
        for cell, pin in net["pins"]:
            if cell == "PIN" or cell not in named:
                continue
            master = masters.get(cell_masters[cell])
            direction = master[3].get(pin, "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                driver.append(cell)
            elif pin not in IGNORED_PINS:
                loads.append(cell)
        for cell in driver:
            sinks[cell] += loads
        for cell in loads:
            drivers[cell] += driver

    # A buffer is drawn as a buffer but passes on the unit behind it.
    logic = {name: (unit if unit != BUFFER else None) for name, unit in named.items()}
    for neighbours in (sinks, drivers):
        while True:
            found = {}
            for name, unit in logic.items():
                if unit is not None:
                    continue
                votes = collections.Counter(logic[n] for n in neighbours.get(name, ()) if logic[n] is not None)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            logic.update(found)
    # What neither way reaches (tie cells on unused inputs) is left to the other control.
    return {name: BUFFER if named[name] == BUFFER else OTHER if logic[name] is None else logic[name] for name in named}


def cell_box(master, x, y, orient, units):
    width, height = master[0] * units, master[1] * units
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width), y + round(height))


def smooth(area):
    """Mean over each pixel and its eight neighbours, to hide the beat of the rows against the pixels."""
    padded = numpy.pad(area, 1, mode="edge")
    rows, columns = area.shape
    return sum(padded[i:i + rows, j:j + columns] for i in range(3) for j in range(3)) / 9.0


def text_region(text, height, x, top, anchor="left"):
    """Capitals 'height' pixels tall with their top at row 'top'."""
    capital = FONT.text("H", 1.0, 1.0).bbox().height()
    region = FONT.text(text.upper(), 1.0, height * SUB / capital)
    dx = {"left": 0, "centre": -region.bbox().width() / 2}[anchor]
    return region.moved(round(x * SUB + dx - region.bbox().left), round(-(top + height) * SUB))


def pixel_box(left, top, right, bottom):
    return db.Box(round(left * SUB), round(-bottom * SUB), round(right * SUB), round(-top * SUB))


class Canvas:
    """RGB picture in pixels with area-weighted painting of regions."""

    def __init__(self, width, height):
        self.rgb = numpy.tile(BACKGROUND, (height, width, 1))
        self.width = width
        self.height = height

    def coverage(self, region, origin, pixel):
        """Fraction of each pixel covered, for a region in layout units."""
        raster = region.rasterize(db.Point(*origin), db.Vector(pixel, pixel), self.width, self.height)
        return numpy.array(raster, float)[::-1] / float(pixel * pixel)

    def paint(self, alpha, color):
        alpha = numpy.clip(alpha, 0.0, 1.0)[:, :, None]
        self.rgb = self.rgb * (1.0 - alpha) + color * alpha

    def pixel_coverage(self, region):
        """Coverage of a region drawn in SUB steps a pixel, with y = -row."""
        raster = region.rasterize(db.Point(0, -self.height * SUB), db.Vector(SUB, SUB), self.width, self.height)
        return numpy.array(raster, float)[::-1] / float(SUB * SUB)

    def save(self, path):
        pixels = numpy.clip(numpy.rint(self.rgb), 0, 255).astype(numpy.uint8)
        rows = b"".join(b"\x00" + row.tobytes() for row in pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of a placed or routed block with its cells colored by unit.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros; repeat for each file")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--text", type=int, default=12, help="text height in pixels")
    parser.add_argument("--columns", type=int, default=4, help="legend columns")
    parser.add_argument("--spare-prefix", default="spare_", help="start of the names of spare cells and their tie cells")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    units, die, core, cells, nets = read_def(args.def_file)
    missing = sorted({master for _, master, *_ in cells} - masters.keys())
    if missing:
        sys.exit(f"{args.def_file}: no LEF for {', '.join(missing[:5])}")

    # Decap, fill and tap cells are physical only and are not drawn. Spare
    # cells are drawn as one mark at the centre of each cluster.
    spare_cluster = re.compile(re.escape(args.spare_prefix) + r"(\d+)_")
    cell_masters = {}
    logic_cells = []
    macros = []
    spare_centres = collections.defaultdict(list)
    for name, master, x, y, orient in cells:
        kind = masters[master][2]
        spare = spare_cluster.match(name)
        if spare:
            box = cell_box(masters[master], x, y, orient, units)
            spare_centres[spare.group(1)].append((box.center().x, box.center().y))
        elif kind.startswith("BLOCK"):
            macros.append((name, cell_box(masters[master], x, y, orient, units)))
        elif kind == "CORE" or kind.startswith("CORE TIE"):
            cell_masters[name] = master
            logic_cells.append((name, master, x, y, orient))
    patterns = [re.compile(p) if p else None for _, p, _ in UNITS]
    unit_by_cell = assign_units(logic_cells, cell_masters, nets, masters, patterns)

    # LAYOUT SCALE
    margin = 6
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    pixel = die_width / (args.width - 2 * margin)
    block_height = round(die_height / pixel)
    text = args.text
    label_band = text + 8
    legend = [(label, color) for label, _, color in UNITS] + ([(SPARE_LABEL, None)] if spare_centres else [])
    rows = -(-len(legend) // args.columns)
    legend_top = margin + block_height + label_band + 4
    height = legend_top + rows * (text + 7) + 2 * margin
    canvas = Canvas(args.width, height)

    # CELLS BY UNIT
    regions = [db.Region() for _ in UNITS]
    for name, master, x, y, orient in logic_cells:
        regions[unit_by_cell[name]].insert(cell_box(masters[master], x, y, orient, units))
    block = Canvas(args.width - 2 * margin, block_height)
    step = round(pixel)
    origin = (die[0], die[1])
    areas = numpy.stack([smooth(block.coverage(region, origin, step)) for region in regions])
    occupied = areas.sum(axis=0)
    dominant = areas.argmax(axis=0)
    palette = numpy.stack([hex_color(color) for _, _, color in UNITS])
    block.rgb[:] = DIE_FILL

    # Cells cover about half of the core at the planned utilization, so a
    # pixel that is 45% covered gets the full color of its main unit.
    block.paint(occupied / 0.45, palette[dominant])

    # MACROS
    # Each macro is filled with a light tint of its unit's color.
    macro_region = db.Region([box for _, box in macros])
    for name, box in macros:
        tint = 0.35 * palette[unit_of_name(name, patterns)] + 0.65 * 255
        block.paint(block.coverage(db.Region(box), origin, step), tint)
    outline = macro_region - macro_region.sized(-round(1.2 * pixel))
    block.paint(block.coverage(outline, origin, step), INK)

    # SPARE CLUSTERS
    mark = 0.75 * text * pixel
    marks = db.Region()
    for points in spare_centres.values():
        centre_x, centre_y = numpy.mean(points, axis=0)
        marks.insert(db.Box(round(centre_x - mark / 2), round(centre_y - mark / 2),
                            round(centre_x + mark / 2), round(centre_y + mark / 2)))
    block.paint(block.coverage(marks - marks.sized(-round(1.5 * pixel)), origin, step), INK)

    frame = db.Region(db.Box(*die)) - db.Region(db.Box(*die)).sized(-round(pixel))
    block.paint(block.coverage(frame, origin, step), INK)
    canvas.rgb[margin:margin + block_height, margin:margin + block.width] = block.rgb

    def to_pixels(px, py):
        return margin + (px - die[0]) / pixel, margin + block_height - (py - die[1]) / pixel

    labels = db.Region()
    for name, box in macros:
        match = LANE_MACRO.match(name)
        if match:
            column, row = to_pixels(box.center().x, box.center().y)
            labels += text_region(match.group(1), text, column, row - text / 2, "centre")

    # LANE SLICES
    # Lane n owns the n-th eighth of the core along the south edge.
    slice_width = (core[1] - core[0]) / 8
    for lane in range(8):
        left, _ = to_pixels(core[0] + slice_width * lane, die[1])
        right, _ = to_pixels(core[0] + slice_width * (lane + 1), die[1])
        labels += text_region(f"lane {lane}", text, round((left + right) / 2), margin + block_height + 4, "centre")
        if lane:
            labels.insert(pixel_box(left - 0.5, margin + block_height, left + 0.5, margin + block_height + label_band - 2))

    # LEGEND
    column_width = (args.width - 2 * margin) // args.columns
    for index, (label, color) in enumerate(legend):
        row, column = divmod(index, args.columns)
        x = margin + column * column_width
        y = legend_top + row * (text + 7)
        swatch = db.Region(pixel_box(x, y, x + text, y + text))
        if color is None:
            outline = swatch - db.Region(pixel_box(x + 1.5, y + 1.5, x + text - 1.5, y + text - 1.5))
            canvas.paint(canvas.pixel_coverage(outline), INK)
        else:
            canvas.paint(canvas.pixel_coverage(swatch), hex_color(color))
        labels += text_region(label, text - 2, x + text + 5, y + 1)
    canvas.paint(canvas.pixel_coverage(labels), INK)

    canvas.save(args.output)
    counts = collections.Counter(unit_by_cell.values())
    print(f"{args.output}: {len(logic_cells)} cells, {len(macros)} macros and {len(spare_centres)} spare clusters, "
          f"{args.width} x {height} pixels")
    for index, (label, _, _) in enumerate(UNITS):
        print(f"  {label:22s} {counts[index]:6d}")


if __name__ == "__main__":
    main()
