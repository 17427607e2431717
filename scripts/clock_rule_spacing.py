#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time

import numpy

from mask_changes import Layout, ParseError, Technology, default_lef, transform_box

# Neighbours are every shape of another net that the DEF holds: regular and
# special wiring, via pads, RECT patches, block pins and fill. Cell pin
# shapes and cell obstructions (M1 to M3 inside the cells) are not in the
# DEF and are not counted, nor are a net's own shapes. A polygon counts by
# its bounding box. Segments drawn with TAPER take the layer's default rule,
# so they are not ruled wire.

GRID = 2000                            # database units per bucket
SEARCH = 2                             # nearest distance looked for, in rule spacings


def horizontal(shape, direction):
    """A wire runs along x, or along the layer's direction if it has no length."""
    _, layer, x1, y1, x2, y2 = shape[:6]
    if x1 != x2 and y1 != y2:
        raise ParseError("%s wire from (%d %d) to (%d %d) is not orthogonal" % (layer, x1, y1, x2, y2))
    return y1 == y2 and (x1 != x2 or direction == "HORIZONTAL")


def wire_box(shape, direction):
    """Drawn rectangle of a wire tuple, ends extended."""
    _, layer, x1, y1, x2, y2, width, extension1, extension2 = shape[:9]
    half = width / 2
    if horizontal(shape, direction):
        return x1 - extension1, y1 - half, x2 + extension2, y2 + half
    return x1 - half, y1 - extension1, x2 + half, y2 + extension2


def union(intervals):
    """Merged runs of a list of (start, end, payload) intervals."""
    runs = []
    for start, end, payload in sorted(intervals, key=lambda item: item[0]):
        if runs and start <= runs[-1][1]:
            runs[-1][1] = max(runs[-1][1], end)
            runs[-1][2].append(payload)
        else:
            runs.append([start, end, [payload]])
    return runs


def collect_shapes(layout, layers):
    """Rectangles of every net on the given layers: {layer: [(x1, y1, x2, y2, net index)]}."""
    technology = layout.technology
    by_signature = {via.signature: via for via in layout.vias.values()}
    pads = {}
    shapes_by_layer = {layer: [] for layer in layers}
    names = sorted(layout.nets)
    for index, name in enumerate(names):
        for shape in layout.nets[name]:
            kind = shape[0]
            if kind == "W":
                if shape[1] in shapes_by_layer:
                    shapes_by_layer[shape[1]].append(wire_box(shape, technology.direction.get(shape[1])) + (index,))
            elif kind == "V":
                key = (shape[1], shape[4])
                if key not in pads:
                    via = by_signature[shape[1]]
                    pads[key] = [(layer, transform_box(shape[4], *box)) for layer, *box in via.shapes
                                 if layer in shapes_by_layer]
                x, y = shape[2], shape[3]
                for layer, (x1, y1, x2, y2) in pads[key]:
                    shapes_by_layer[layer].append((x1 + x, y1 + y, x2 + x, y2 + y, index))
            elif kind == "R":
                if shape[1] in shapes_by_layer:
                    shapes_by_layer[shape[1]].append(shape[2:6] + (index,))
            elif shape[1] in shapes_by_layer:
                xs = [point[0] for point in shape[2]]
                ys = [point[1] for point in shape[2]]
                shapes_by_layer[shape[1]].append((min(xs), min(ys), max(xs), max(ys), index))
    return names, shapes_by_layer


def measure_layer(ruled, others):
    """Near intervals of each ruled wire on one layer.

    ruled: [(net index, along x, track, start, end, half width, spacing)]
    others: array of (x1, y1, x2, y2, net index)
    Returns the runs [(wire number, start, end, distance, neighbour net
    index)] and the nearest distance to another net within SEARCH times the
    rule.
    """
    if not ruled or len(others) == 0:
        return [], None

    # Drop the shapes that lie far from every ruled wire.
    reach = SEARCH * max(wire[6] for wire in ruled)
    columns = int(others[:, 2].max() // GRID) + 2
    rows = int(others[:, 3].max() // GRID) + 2
    occupied = numpy.zeros((rows, columns), dtype=numpy.int32)
    for _, along_x, track, start, end, half, spacing in ruled:
        if along_x:
            x1, x2, y1, y2 = start, end, track - half, track + half
        else:
            x1, x2, y1, y2 = track - half, track + half, start, end
        occupied[max(0, int((y1 - reach) // GRID)):int((y2 + reach) // GRID) + 1,
                 max(0, int((x1 - reach) // GRID)):int((x2 + reach) // GRID) + 1] = 1
    table = numpy.zeros((rows + 1, columns + 1), dtype=numpy.int64)
    table[1:, 1:] = occupied.cumsum(0).cumsum(1)
    column1 = numpy.clip((others[:, 0] // GRID).astype(int), 0, columns - 1)
    row1 = numpy.clip((others[:, 1] // GRID).astype(int), 0, rows - 1)
    column2 = numpy.clip((others[:, 2] // GRID).astype(int), 0, columns - 1)
    row2 = numpy.clip((others[:, 3] // GRID).astype(int), 0, rows - 1)
    hits = table[row2 + 1, column2 + 1] - table[row1, column2 + 1] - table[row2 + 1, column1] + table[row1, column1]
    candidates = others[hits > 0]

    buckets = collections.defaultdict(list)
    for number, (x1, y1, x2, y2, _) in enumerate(candidates.tolist()):
        for row in range(int(y1 // GRID), int(y2 // GRID) + 1):
            for column in range(int(x1 // GRID), int(x2 // GRID) + 1):
                buckets[row, column].append(number)

    found = []
    nearest = None
    for number, (net, along_x, track, start, end, half, spacing) in enumerate(ruled):
        if along_x:
            x1, x2, y1, y2 = start, end, track - half, track + half
        else:
            x1, x2, y1, y2 = track - half, track + half, start, end
        window = SEARCH * spacing
        near = set()
        for row in range(int((y1 - window) // GRID), int((y2 + window) // GRID) + 1):
            for column in range(int((x1 - window) // GRID), int((x2 + window) // GRID) + 1):
                near.update(buckets.get((row, column), ()))
        if not near:
            continue
        shapes = candidates[numpy.fromiter(near, dtype=numpy.int64)]
        shapes = shapes[shapes[:, 4] != net]
        if along_x:
            along1, along2, across1, across2 = shapes[:, 0], shapes[:, 2], shapes[:, 1], shapes[:, 3]
        else:
            along1, along2, across1, across2 = shapes[:, 1], shapes[:, 3], shapes[:, 0], shapes[:, 2]
        gap_across = numpy.maximum(0, numpy.maximum(across1 - (track + half), (track - half) - across2))
        gap_along = numpy.maximum(0, numpy.maximum(along1 - end, start - along2))
        distance = numpy.hypot(gap_across, gap_along)
        if len(distance):
            least = float(distance.min())
            if least < window and (nearest is None or least < nearest):
                nearest = least
        close = distance < spacing
        if not close.any():
            continue
        extent = numpy.sqrt(spacing * spacing - gap_across[close] ** 2)
        run_start = numpy.maximum(start, along1[close] - extent)
        run_end = numpy.minimum(end, along2[close] + extent)
        for begin, finish, gap, neighbour in zip(run_start.tolist(), run_end.tolist(), distance[close].tolist(),
                                                 shapes[close][:, 4].tolist()):
            found.append((number, begin, finish, gap, int(neighbour)))
    return found, nearest


def ruled_wires(layout, net_index):
    """Wires drawn under a non-default rule.

    Returns {layer: [(net index, along x, track, start, end, half width,
    spacing)]}, {layer: (width, spacing)} and the faults found.
    """
    technology = layout.technology
    ruled = collections.defaultdict(list)
    widths = {}
    faults = []
    for name in sorted(layout.net_rule):
        for shape in layout.nets.get(name, ()):
            if shape[0] != "W" or not shape[-1]:
                continue
            layer, rule = shape[1], shape[-1]
            entry = layout.rules.get(rule, {}).get(layer, {})
            if "SPACING" not in entry:
                faults.append("net %s has %s wire under rule %s, which gives no spacing there" % (name, layer, rule))
                continue
            if shape[10] is not None:
                faults.append("net %s has %s wire with STYLE %s, which is not measured" % (name, layer, shape[10]))
                continue
            x1, y1, x2, y2 = wire_box(shape, technology.direction.get(layer))
            if horizontal(shape, technology.direction.get(layer)):
                wire = (net_index[name], True, shape[3], x1, x2, shape[6] / 2, entry["SPACING"])
            else:
                wire = (net_index[name], False, shape[2], y1, y2, shape[6] / 2, entry["SPACING"])
            ruled[layer].append(wire)
            widths[layer] = (shape[6], entry["SPACING"])
    return ruled, widths, faults


def main():
    parser = argparse.ArgumentParser(description="Spacing of non-default-rule wiring to other nets.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", default=default_lef(), help="technology LEF (default: the kit's)")
    parser.add_argument("--expect-clean", action="store_true", help="fail when any place is found")
    parser.add_argument("--places", type=int, default=200, help="places listed at most")
    args = parser.parse_args()

    began = time.time()
    print("Clock rule spacing of %s, written by scripts/clock_rule_spacing.py" % args.def_file)
    if not args.lef or not os.path.exists(args.lef) or not os.path.exists(args.def_file):
        print("CLOCK RULE SPACING: not measured, missing input (%s, %s)" % (args.def_file, args.lef))
        return 1
    try:
        technology = Technology(args.lef)
    except (ParseError, IndexError, ValueError) as fault:
        print("CLOCK RULE SPACING: not measured, technology LEF not read (%s)" % fault)
        return 1
    layout = Layout(args.def_file, technology, keep_rule=True)
    if layout.errors:
        for error in layout.errors:
            print("error: " + error)
        print("CLOCK RULE SPACING: not measured, %d faults in reading the DEF" % layout.error_count)
        return 1
    dbu = layout.dbu

    # Ruled wiring and the rule's spacing by layer
    faults = []
    rule_nets = collections.Counter(layout.net_rule.values())
    if not rule_nets:
        faults.append("no net carries a non-default rule")
    for rule in sorted(rule_nets):
        if rule not in layout.rules:
            faults.append("rule %s is not defined in the DEF" % rule)
            continue
        for layer, entry in sorted(layout.rules[rule].items()):
            if "SPACING" not in entry:
                faults.append("rule %s gives no spacing on %s" % (rule, layer))

    try:
        names, shapes_by_layer = [], {}
        net_index = {name: index for index, name in enumerate(sorted(layout.nets))}
        ruled, widths, wire_faults = ruled_wires(layout, net_index)
        faults += wire_faults
        if not faults:
            names, shapes_by_layer = collect_shapes(layout, list(ruled))
    except ParseError as fault:
        faults.append(str(fault))
    if faults:
        for fault in sorted(set(faults)):
            print("error: " + fault)
        print("CLOCK RULE SPACING: not measured, %d faults in the rules or wiring" % len(set(faults)))
        return 1
    print("%d nets with a non-default rule (%s), %d ruled wire segments"
          % (sum(rule_nets.values()), ", ".join("%s %d" % item for item in sorted(rule_nets.items())),
             sum(len(wires) for wires in ruled.values())))
    print()

    # Runs along each track of a net
    table = []
    places = []
    for layer in [name for name in technology.order if name in ruled]:
        wires = ruled[layer]
        others = numpy.array(shapes_by_layer[layer], dtype=numpy.float64).reshape(-1, 5)
        found, nearest = measure_layer(wires, others)

        tracks = collections.defaultdict(list)
        for number, wire in enumerate(wires):
            tracks[wire[0], wire[1], wire[2]].append((wire[3], wire[4], number))
        near_by_track = collections.defaultdict(list)
        for number, begin, finish, gap, neighbour in found:
            wire = wires[number]
            near_by_track[wire[0], wire[1], wire[2]].append((begin, finish, (gap, neighbour)))

        ruled_length = sum(end - start for runs in map(union, tracks.values()) for start, end, _ in runs)
        near_length = 0.0
        count = 0
        for (net, along_x, track), intervals in sorted(near_by_track.items()):
            for start, end, payload in union(intervals):
                count += 1
                near_length += end - start
                gap = min(item[0] for item in payload)
                neighbours = sorted({names[item[1]] for item in payload})
                if along_x:
                    where = "(%.3f %.3f) to (%.3f %.3f)" % (start / dbu, track / dbu, end / dbu, track / dbu)
                else:
                    where = "(%.3f %.3f) to (%.3f %.3f)" % (track / dbu, start / dbu, track / dbu, end / dbu)
                places.append((layer, names[net], where, (end - start) / dbu, gap / dbu, neighbours))
        width, spacing = widths[layer]
        table.append((layer, width / dbu, spacing / dbu, technology.spacing.get(layer), ruled_length / dbu,
                      near_length / dbu, count, None if nearest is None else nearest / dbu))

    print("%-6s %8s %8s %8s %12s %12s %7s %10s" % ("layer", "width", "rule", "LEF", "ruled", "below rule",
                                                   "places", "nearest"))
    print("%-6s %8s %8s %8s %12s %12s %7s %10s" % ("", "um", "space um", "space um", "um", "um", "", "um"))
    for layer, width, spacing, least, ruled_length, near_length, count, nearest in table:
        print("%-6s %8.3f %8.3f %8s %12.3f %12.3f %7d %10s"
              % (layer, width, spacing, "-" if least is None else "%.3f" % least, ruled_length, near_length, count,
                 "-" if nearest is None else "%.3f" % nearest))
    total_places = sum(row[6] for row in table)
    total_length = sum(row[5] for row in table)
    print()
    print("Lengths run along the drawn wire, ends extended. A place is one run of a ruled")
    print("track with another net's shape nearer than the rule, edge to edge. The nearest")
    print("distance is looked for up to %d times the rule." % SEARCH)

    if places:
        print()
        print("Places (layer, net, run, length um, nearest um, neighbours)")
        for layer, name, where, length, gap, neighbours in places[:args.places]:
            shown = " ".join(neighbours[:4]) + (" and %d more" % (len(neighbours) - 4) if len(neighbours) > 4 else "")
            print("  %-4s %s %s %.3f %.3f %s" % (layer, name, where, length, gap, shown))
        if len(places) > args.places:
            print("  %d more places not listed" % (len(places) - args.places))
    print()
    print("run time: %.1f s" % (time.time() - began))
    if args.expect_clean and total_places:
        print("expected clean: %d places found" % total_places)
    print("CLOCK RULE SPACING: %d places, %.3f um below the rule" % (total_places, total_length))
    return 1 if args.expect_clean and total_places else 0


if __name__ == "__main__":
    sys.exit(main())
