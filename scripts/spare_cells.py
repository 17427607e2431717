#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy

from check_floorplan import items, number, read_setup, value

KIT_OUTPUT_PINS = {"Y", "Q", "QN", "L", "H", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CONSTANT = re.compile(r"^\d*'[bh][01]$", re.I)


def spare_names(prefix):
    """Patterns of a spare cell's name and of its cluster's tie cell, each with the cluster first."""
    return (re.compile(re.escape(prefix) + r"(\d+)_(\w+)_(\d+)$"),
            re.compile(re.escape(prefix) + r"(\d+)_tielo$"))


def sort_spares(instances, prefix, outputs=None, inputs=None, port_nets=()):
    """Sort the spare cells of a design into unused and used ones.

    A spare whose inputs are all on its cluster's tie net and whose outputs
    drive nothing is unused. A spare that drives a load or has an input on a
    live net is used, and counts as an ordinary cell of the design. A used
    flop must have every input live. instances maps every instance to its
    master and {pin: net}, port_nets holds the nets of ports, and
    outputs(master) and inputs(master) give a master's output and signal
    inputs (by default the kit's output pin names and every other connected
    pin). Returns {name: "unused" or "used"} and the faults found.
    """
    outputs = outputs or (lambda master: KIT_OUTPUT_PINS)
    spare_name, tie_name = spare_names(prefix)

    # TIE NETS AND LOADS
    pin_count = collections.Counter(port_nets)
    tied = set()
    cluster_tie = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            pin_count[net] += 1
            if master.startswith("TIE") and pin in outputs(master):
                tied.add(net)
                tie = tie_name.match(name)
                if tie:
                    cluster_tie[tie.group(1)] = net

    # RULE
    uses = {}
    faults = []
    for name, (master, pins) in sorted(instances.items()):
        spare = spare_name.match(name)
        if not spare:
            continue
        tie_net = cluster_tie.get(spare.group(1))
        output_pins = outputs(master)
        input_pins = inputs(master) if inputs else [pin for pin in pins if pin not in output_pins]
        nets = {pin: pins.get(pin) or None for pin in sorted(input_pins)}
        loaded = any(pin_count[pins[pin]] > 1 for pin in output_pins if pins.get(pin))
        if tie_net and not loaded and all(net == tie_net for net in nets.values()):
            uses[name] = "unused"
            continue
        uses[name] = "used"
        live = {pin for pin, net in nets.items() if net and net not in tied and not CONSTANT.match(net)}
        if not live and not loaded:
            faults.append(f"{name} drives nothing and has no live input, but not every input is on "
                          f"{tie_net or 'its tie net'}")
            continue
        for pin, net in nets.items():
            if net is None:
                faults.append(f"used spare {name} has {pin} open")
            elif SEQUENTIAL.match(master) and pin not in live:
                faults.append(f"used spare flop {name} has {pin} on {net}, a tie net")
    return uses, faults


def read_lefs(paths):
    """{master: (width, height, class, {pin: (direction, use)})} in microns."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = [0.0, 0.0, "CORE", {}]
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, pin):
                    if words[1] == macro:
                        macro = None
                    pin = None
                elif words[0] == "SIZE" and pin is None:
                    masters[macro][0:2] = [float(words[1]), float(words[3])]
                elif words[0] == "CLASS" and pin is None:
                    masters[macro][2] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro][3][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    masters[macro][3][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    masters[macro][3][pin][1] = words[1]
    return masters


def read_def(path, prefix):
    """Rows, placed components, and the nets that hold a spare cell's pin."""
    design = {"rows": [], "components": {}, "nets": {}}
    section = None
    net = None
    in_head = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((words[1], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
                if match:
                    name, master, rest = match.groups()
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
                    location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                    design["components"][name.replace("\\", "")] = (master, location)
                continue

            # Pins stand before a net's first '+'; routing follows it.
            match = re.match(r"\s*-\s+(\S+)(.*)", line)
            if match:
                net = match.group(1).replace("\\", "")
                rest = match.group(2)
                pins = []
                in_head = True
            elif in_head:
                rest = line
            else:
                continue
            head = re.split(r"[+;]", rest)[0]
            pins += [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if "+" in rest or ";" in rest:
                in_head = False
                if net.startswith(prefix) or any(inst.startswith(prefix) for inst, _ in pins):
                    design["nets"][net] = pins
    if "dbu" not in design or not design["rows"] or not design["components"]:
        sys.exit(f"{path}: no UNITS, ROW or COMPONENTS")
    return design


def grid_points(settings, width, height):
    """The cluster grid of the flow, thinned beside the congested strip, in um from the core's corner."""
    strip_low, strip_high = (float(item) for item in items(settings, "spare_congested_strip"))
    reach = number(settings, "spare_strip_reach")
    kept_rows = {int(row) for row in items(settings, "spare_congested_rows")}
    columns = int(number(settings, "spare_columns"))
    rows = int(number(settings, "spare_rows"))
    points = []
    for column in range(columns):
        x = width * (2 * column + 1) / (2.0 * columns)
        thinned = strip_low - reach <= x <= strip_high + reach
        for row in range(rows):
            if not thinned or row in kept_rows:
                points.append((x, height * (2 * row + 1) / (2.0 * rows)))
    return points


def site_centres(rows, dbu, site_width, row_height):
    """Centre of every site of the ROW statements, in microns."""
    xs = []
    ys = []
    for _, x, y, count_x, count_y, step_x, step_y in rows:
        column = numpy.arange(count_x, dtype=float) * step_x
        row = numpy.arange(count_y, dtype=float) * step_y
        grid_x, grid_y = numpy.meshgrid(column, row)
        xs.append((x + grid_x.ravel()) / dbu + site_width / 2.0)
        ys.append((y + grid_y.ravel()) / dbu + row_height / 2.0)
    return numpy.concatenate(xs), numpy.concatenate(ys)


def main():
    parser = argparse.ArgumentParser(description="Spare and decap cells of a placed or routed DEF, held to the "
                                     "flow's spare cluster settings and reach.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--setup", default="flow/aurillac_vpr/setup.tcl", help="the block's flow settings")
    parser.add_argument("--lef", action="append", help="LEF of the cells and macros; repeat for each file "
                        "(default: the setup's technology, cell and macro LEFs)")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the check fails")
    parser.add_argument("--map", action="store_true", help="also list every cluster's centre and cells")
    args = parser.parse_args()

    settings = read_setup(args.setup)
    prefix = value(settings, "spare_prefix") + "_"
    tie_master = value(settings, "spare_tie")
    cluster_items = items(settings, "spare_cluster")
    planned = collections.Counter({master: int(count)
                                   for master, count in zip(cluster_items[::2], cluster_items[1::2])})
    reach = number(settings, "spare_reach")
    site_width = number(settings, "site_width")
    row_height = number(settings, "row_height")
    lefs = args.lef or [value(settings, "tech_lef")] + items(settings, "cell_lefs") + items(settings, "macro_lefs")
    masters = read_lefs(lefs)
    design = read_def(args.def_file, prefix)
    dbu = design["dbu"]
    failures = []

    # USED AND UNUSED SPARES
    # Only the nets that hold a spare cell's pin are read, which is all that
    # the rule needs.
    instances = {name: (master, {}) for name, (master, _) in design["components"].items() if name.startswith(prefix)}
    port_nets = set()
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets.add(net)
            elif inst in design["components"]:
                instances.setdefault(inst, (design["components"][inst][0], {}))[1][pin] = net
    for master in {master for master, _ in instances.values()} - set(masters):
        sys.exit(f"{master} is in none of the LEF files")
    uses, faults = sort_spares(
        instances, prefix,
        outputs=lambda master: {pin for pin, (direction, _) in masters[master][3].items() if direction == "OUTPUT"},
        inputs=lambda master: [pin for pin, (direction, use) in masters[master][3].items()
                               if direction == "INPUT" and use in ("SIGNAL", "CLOCK")],
        port_nets=port_nets)
    failures += faults

    # CELLS BY KIND
    # A used spare counts as an ordinary cell, and stays in its cluster's
    # content and reach.
    spare_name, tie_name = spare_names(prefix)
    areas = collections.Counter()
    counts = collections.Counter()
    spare_kinds = collections.Counter()
    used_kinds = collections.Counter()
    spare_areas = collections.Counter()
    clusters = collections.defaultdict(list)
    ties = {}
    decap_masters = collections.Counter()
    for name, (master, location) in design["components"].items():
        if master not in masters:
            sys.exit(f"{master} of {name} is in none of the LEF files")
        width, height, kind, _ = masters[master]
        if kind.startswith("BLOCK"):
            group = "macro"
        elif kind == "CORE WELLTAP":
            group = "tap"
        elif master.startswith("DECAP"):
            group = "decap"
            decap_masters[master] += 1
        elif master.startswith("FILLER"):
            group = "fill"
        elif name.startswith(prefix):
            group = "spare"
            tie = tie_name.match(name)
            spare = spare_name.match(name)
            if tie:
                group = "tie"
                ties.setdefault(int(tie.group(1)), []).append(name)
                clusters[int(tie.group(1))].append(name)
            elif spare:
                spare_kinds[master] += 1
                clusters[int(spare.group(1))].append(name)
                if uses[name] == "used":
                    group = "cell"
                    used_kinds[master] += 1
                else:
                    spare_areas[master] += width * height
            else:
                failures.append(f"{name} carries the spare prefix but no cluster name")
        else:
            group = "cell"
        if location is None and name.startswith(prefix):
            failures.append(f"{name} ({master}) is not placed")
        areas[group] += width * height
        counts[group] += 1

    # CLUSTER CONTENT
    core_width = number(settings, "core_sites") * number(settings, "site_width")
    core_height = number(settings, "core_rows") * number(settings, "row_height")
    expected = len(grid_points(settings, core_width, core_height))
    if len(clusters) != expected:
        failures.append(f"{len(clusters)} clusters, the setup's grid gives {expected}")
    for index in sorted(clusters):
        content = collections.Counter(design["components"][name][0] for name in clusters[index]
                                      if not tie_name.match(name))
        if content != planned:
            missing = planned - content
            extra = content - planned
            difference = ", ".join([f"{count} {master} missing" for master, count in sorted(missing.items())]
                                   + [f"{count} {master} extra" for master, count in sorted(extra.items())])
            failures.append(f"cluster {index:02d} differs from spare_cluster: {difference}")
        tie_cells = ties.get(index, [])
        if len(tie_cells) != 1 or design["components"][tie_cells[0]][0] != tie_master:
            failures.append(f"cluster {index:02d} has {len(tie_cells)} tie cells, not one {tie_master}")

    # TIE CELLS
    for index in sorted(clusters):
        cluster = f"{prefix}{index:02d}"
        tie_net = f"{cluster}_tie"
        drivers = [(inst, pin) for inst, pin in design["nets"].get(tie_net, [])
                   if inst in design["components"]
                   and masters[design["components"][inst][0]][3].get(pin, ("INPUT",))[0] == "OUTPUT"]
        if drivers != [(f"{cluster}_tielo", pin) for pin, (direction, _) in masters[tie_master][3].items()
                       if direction == "OUTPUT"]:
            failures.append(f"{tie_net} is driven by {drivers or 'nothing'}, not by {cluster}_tielo alone")

    # REACH
    # Every site's Manhattan distance to the nearest cluster centre, the
    # mean of the centres of the cluster's cells.
    centres = []
    for index in sorted(clusters):
        points = []
        for name in clusters[index]:
            master, location = design["components"][name]
            if location is not None:
                width, height = masters[master][:2]
                points.append((location[0] / dbu + width / 2.0, location[1] / dbu + height / 2.0))
        if points:
            centres.append((index, *numpy.mean(points, axis=0)))
    site_x, site_y = site_centres(design["rows"], dbu, site_width, row_height)
    nearest = numpy.full(site_x.shape, numpy.inf)
    owner = numpy.full(site_x.shape, -1)
    for index, centre_x, centre_y in centres:
        distance = numpy.abs(site_x - centre_x) + numpy.abs(site_y - centre_y)
        closer = distance < nearest
        nearest[closer] = distance[closer]
        owner[closer] = index

    # REPORT
    core_x = min(row[1] for row in design["rows"]) / dbu
    core_y = min(row[2] for row in design["rows"]) / dbu
    core_right = max(row[1] + (row[3] - 1) * row[5] for row in design["rows"]) / dbu + site_width
    core_top = max(row[2] + (row[4] - 1) * row[6] for row in design["rows"]) / dbu + row_height
    core_area = (core_right - core_x) * (core_top - core_y)
    spare_area = areas["spare"] + areas["tie"]
    free_area = core_area - areas["macro"] - areas["tap"] - areas["cell"] - spare_area
    print(f"SPARE CELLS {args.def_file}")
    print(f"{'spare cell':24s} {'count':>7s} {'used':>7s} {'left':>7s} {'left um2':>9s}")
    for master, count in sorted(spare_kinds.items()):
        print(f"{master:24s} {count:7d} {used_kinds[master]:7d} {count - used_kinds[master]:7d} "
              f"{spare_areas[master]:9.2f}")
    print(f"{'spare cells':24s} {sum(spare_kinds.values()):7d} {sum(used_kinds.values()):7d} "
          f"{sum(spare_kinds.values()) - sum(used_kinds.values()):7d} {sum(spare_areas.values()):9.2f}")
    print(f"{'tie cells':24s} {counts['tie']:7d} {'':7s} {'':7s} {areas['tie']:9.2f}")
    print(f"clusters {len(clusters)}, the setup's grid gives {expected}")
    print(f"{'cluster':8s} {'used':>5s} {'left':>5s}  used cells")
    for index in sorted(clusters):
        spares = [name for name in clusters[index] if spare_name.match(name)]
        used = collections.Counter(design["components"][name][0] for name in spares if uses[name] == "used")
        listing = ", ".join(f"{count} {master}" for master, count in sorted(used.items()))
        print(f"{index:02d}       {sum(used.values()):5d} {len(spares) - sum(used.values()):5d}  {listing}".rstrip())
    print(f"unused spare and tie cells {spare_area:.2f} um2, {100.0 * spare_area / areas['cell']:.2f} % of the "
          f"cell area of {areas['cell']:.1f} um2 in {counts['cell']} cells")
    print("cell area: placed standard cells and used spares, without unused spare, spare tie, decap, filler and tap "
          "cells, and without macros")
    print(f"{'decap cell':24s} {'count':>7s} {'area um2':>9s}")
    for master, count in sorted(decap_masters.items()):
        print(f"{master:24s} {count:7d} {count * masters[master][0] * masters[master][1]:9.2f}")
    print(f"decap cells {counts['decap']}, {areas['decap']:.1f} um2, {100.0 * areas['decap'] / free_area:.2f} % of "
          f"the free area of {free_area:.1f} um2")
    print("free area: the core less macros, taps and every other placed cell, with decap and fill sites counted free")
    base = areas["cell"] + areas["tap"] + areas["macro"]
    print(f"utilization without spares or decaps {100.0 * base / core_area:.2f} %")
    print(f"utilization with spares {100.0 * (base + spare_area) / core_area:.2f} % (sign-off's utilisation_pct)")
    print(f"utilization with spares and decaps {100.0 * (base + spare_area + areas['decap']) / core_area:.2f} %")
    print(f"utilization: cells, taps and macros over the core of {core_area:.1f} um2")
    if centres:
        far = int(numpy.argmax(nearest))
        print(f"farthest of {site_x.size} row sites from a cluster centre: {nearest[far]:.2f} um at "
              f"({site_x[far]:.2f}, {site_y[far]:.2f}) um, ({site_x[far] - core_x:.2f}, {site_y[far] - core_y:.2f}) um "
              f"from the core's south-west corner, nearest cluster {owner[far]:02d}, limit {reach:.1f} um")
        if nearest[far] > reach:
            failures.append(f"a row site lies {nearest[far]:.2f} um from the nearest cluster centre, "
                            f"over {reach:.1f} um")
    else:
        failures.append("no placed spare cluster")

    # CLUSTER MAP
    if args.map:
        print(f"{'cluster':8s} {'x um':>8s} {'y um':>8s} {'cells':>6s} {'reach um':>9s}  content")
        for index, centre_x, centre_y in centres:
            content = collections.Counter(design["components"][name][0] for name in clusters[index])
            farthest = nearest[owner == index].max() if numpy.any(owner == index) else 0.0
            listing = ", ".join(f"{count} {master}" for master, count in sorted(content.items()))
            print(f"{index:<8d} {centre_x:8.2f} {centre_y:8.2f} {len(clusters[index]):6d} {farthest:9.2f}  {listing}")

    for failure in failures:
        print(f"SPARE CELLS FAIL: {failure}")
    if not failures:
        print("SPARE CELLS PASS")
    if bool(failures) != args.expect_failure:
        if args.expect_failure:
            print("expected a failure on this input")
        sys.exit(1)


if __name__ == "__main__":
    main()
