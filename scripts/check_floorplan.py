#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
LANE_BUS = re.compile(r"^(lane_\w+)\[(\d+)\]$")
MACRO_TOLERANCE = 0.1  # um, what place_macro may move a macro onto the track grid
EDGE_TOLERANCE = 0.5  # um, how far a pin may stand inside its edge


def read_setup(path):
    script = (
        "set before [info globals]\n"
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in $before} continue\n"
        "  set value [set ::$name]\n"
        "  if {[catch {llength $value}]} {set items [list $value]} else {set items $value}\n"
        "  puts \"NAME $name\"\n"
        "  puts \"RAW [string map {\\n { }} $value]\"\n"
        "  puts \"ITEMS [llength $items]\"\n"
        "  foreach item $items {puts [string map {\\n { }} $item]}\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    lines = output.splitlines()
    index = 0
    while index < len(lines):
        name = lines[index][len("NAME ") :]
        raw = lines[index + 1][len("RAW ") :]
        count = int(lines[index + 2][len("ITEMS ") :])
        settings[name] = {"raw": raw, "items": lines[index + 3 : index + 3 + count]}
        index += 3 + count
    return settings


def value(settings, name):
    return settings[name]["raw"]


def number(settings, name):
    return float(value(settings, name))


def items(settings, name):
    return settings[name]["items"]


def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    inputs[macro].add(pin)
    return sizes, outputs, inputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    coords = [float(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = coords
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                pending = ""
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            record = pending.strip()
            pending = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][unescape(name)] = (master, status, int(x), int(y), orient)
                else:
                    name, master = record.split()[1:3]
                    design["components"][unescape(name)] = (master, "UNPLACED", 0, 0, "N")
            elif section == "PINS":
                name = record.split()[1]
                direction = re.search(r"\+ DIRECTION (\S+)", record)
                layer = re.search(r"\+ LAYER (\S+)", record)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
                net = re.search(r"\+ NET (\S+)", record)
                if "+ SPECIAL" in record:
                    continue
                design["pins"][unescape(name)] = {
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "net": unescape(net.group(1)) if net else None,
                    "direction": direction.group(1) if direction else None,
                }
            elif section == "NETS":
                name = unescape(record.split()[1])
                head = record.split(" + ")[0]
                connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                design["nets"][name] = connections
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", record):
                    design.setdefault("signal_layers", set()).add(layer)
            elif section == "SPECIALNETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", record):
                    design["special_layers"].add(layer)
    return design


class Checker:
    def __init__(self, settings, design, lef_sizes, lef_outputs, lef_inputs):
        self.settings = settings
        self.design = design
        self.sizes = lef_sizes
        self.outputs = lef_outputs
        self.inputs = lef_inputs
        self.failures = []
        self.dbu = design["dbu"]
        die = design["die"]
        self.die_width = (die[2] - die[0]) / self.dbu
        self.die_height = (die[3] - die[1]) / self.dbu
        margin = number(settings, "core_margin")
        self.core = (margin, margin, self.die_width - margin, self.die_height - margin)
        self.core_width = self.core[2] - self.core[0]
        self.core_height = self.core[3] - self.core[1]

    def fail(self, message):
        self.failures.append(message)

    def box(self, name):
        master, _, x, y, orient = self.design["components"][name]
        width, height = self.sizes[master]
        if ORIENT_NAMES[orient] in ("R90", "R270", "MYR90", "MXR90"):
            width, height = height, width
        return (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)

    # UTILIZATION
    def check_utilization(self):
        area = 0.0
        for master, *_ in self.design["components"].values():
            width, height = self.sizes[master]
            area += width * height
        utilization = 100.0 * area / (self.core_width * self.core_height)
        target = number(self.settings, "target_utilization")
        print(f"utilization {utilization:.2f} % (target {target:.0f} %)")
        if abs(utilization - target) > 2.0:
            self.fail(f"utilization {utilization:.2f} % is more than 2 points off {target:.0f} %")

    # MACROS AND KEEP-OUTS
    def planned_macros(self):
        stage = value(self.settings, "stage_macro")
        index = value(self.settings, "index_macro")
        order = items(self.settings, "index_macro_order")
        halo_x = number(self.settings, "macro_halo_pin_side")
        halo_y = number(self.settings, "macro_halo_row")
        x0, y0, _, y1 = self.core
        plans = {}
        for name, (master, *_rest) in self.design["components"].items():
            if master == stage:
                lane = re.search(r"lane\D*(\d+)", name)
                if not lane:
                    self.fail(f"no lane in the staging macro name {name}")
                    continue
                lane = int(lane.group(1))
                center = x0 + self.core_width * (2 * (lane // 2) + 1) / 8.0
                width = self.sizes[master][0]
                if lane % 2 == 0:
                    plans[name] = ("R0", center - width, y0, "bottom", (halo_x, 0.0, 0.0, halo_y))
                else:
                    plans[name] = ("MY", center, y0, "bottom", (0.0, 0.0, halo_x, halo_y))
            elif master == index:
                matches = [position for position, pattern in enumerate(order) if fnmatch.fnmatchcase(name, pattern)]
                if len(matches) != 1:
                    self.fail(f"index macro {name} matches {len(matches)} patterns of index_macro_order")
                    continue
                width, height = self.sizes[master]
                center = x0 + self.core_width * (0.25 if matches[0] == 0 else 0.75)
                orientation = "MY" if matches[0] == 0 else "R0"
                plans[name] = (orientation, center - width / 2.0, y1 - height, "top", (halo_x, halo_y, halo_x, 0.0))
        stage_count = sum(1 for plan in plans.values() if plan[3] == "bottom")
        index_count = len(plans) - stage_count
        if stage_count != 8 or index_count != 2:
            self.fail(f"expected 8 staging and 2 index macros, found {stage_count} and {index_count}")
        return plans

    def check_macros(self):
        plans = self.planned_macros()
        site = number(self.settings, "site_width")
        keep_outs = {}
        for name, (orientation, x, y, edge, halo) in sorted(plans.items()):
            master, status, *_ = self.design["components"][name]
            box = self.box(name)
            actual = ORIENT_NAMES[self.design["components"][name][4]]
            if status not in ("FIXED", "FIRM", "PLACED"):
                self.fail(f"macro {name} is not placed")
                continue
            if actual != orientation:
                self.fail(f"macro {name} is {actual}, planned {orientation}")
            x_tolerance = MACRO_TOLERANCE if edge == "bottom" else site
            if abs(box[0] - x) > x_tolerance:
                self.fail(f"macro {name} at x {box[0]:.3f}, planned {x:.3f}")
            if edge == "bottom" and abs(box[1] - y) > MACRO_TOLERANCE:
                self.fail(f"macro {name} at y {box[1]:.3f}, planned flush with the south core edge at {y:.3f}")
            if edge == "top" and not (y - 0.05 <= box[1] <= y + 1e-6):
                self.fail(f"macro {name} at y {box[1]:.3f}, planned at the north core edge, {y:.3f}")
            if box[0] < self.core[0] - 1e-6 or box[2] > self.core[2] + 1e-6 or box[1] < self.core[1] - 1e-6 or box[3] > self.core[3] + 1e-6:
                self.fail(f"macro {name} leaves the core")
            left, bottom, right, top = halo
            keep_outs[name] = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
            print(f"macro {name} {actual} at {box[0]:.3f} {box[1]:.3f}")
        for name, (master, status, *_rest) in self.design["components"].items():
            if status == "UNPLACED":
                continue
            box = self.box(name)
            for macro, keep_out in keep_outs.items():
                if name == macro:
                    continue
                if overlap(box, keep_out):
                    kind = "macro" if name in keep_outs else "cell"
                    self.fail(f"{kind} {name} lies in the keep-out of {macro}")

    # PINS
    def pin_side(self, pin):
        x = pin["x"] / self.dbu
        y = pin["y"] / self.dbu
        sides = {"south": y, "north": self.die_height - y, "west": x, "east": self.die_width - x}
        side, distance = min(sides.items(), key=lambda item: item[1])
        return side if distance <= EDGE_TOLERANCE else "inside"

    def check_pins(self):
        pins = self.design["pins"]
        low = int(value(self.settings, "signal_layer_min")[1:])
        high = int(value(self.settings, "signal_layer_max")[1:])
        widths = defaultdict(int)
        for name in pins:
            match = LANE_BUS.match(name)
            if match:
                widths[match.group(1)] = max(widths[match.group(1)], int(match.group(2)) + 1)
        lane_spans = defaultdict(list)
        north = {}
        for name, pin in sorted(pins.items()):
            if pin["x"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            layer = pin["layer"]
            if layer is None or not layer.startswith("M") or not low <= int(layer[1:]) <= high:
                self.fail(f"pin {name} is on {layer}, outside the signal layers")
            side = self.pin_side(pin)
            x = pin["x"] / self.dbu
            lane_match = LANE_BUS.match(name)
            if lane_match:
                lane = int(lane_match.group(2)) // (widths[lane_match.group(1)] // 8)
                expected = "south"
                slice_low = self.core[0] + self.core_width * lane / 8.0
                slice_high = self.core[0] + self.core_width * (lane + 1) / 8.0
                if not slice_low <= x <= slice_high:
                    self.fail(f"pin {name} at x {x:.2f} lies outside lane {lane}'s slice {slice_low:.2f} to {slice_high:.2f}")
                lane_spans[lane].append(x)
            elif name.startswith("scan_"):
                expected = "west"
            elif name.startswith(("issue_", "reg_")) or name in ("clk", "rst_n", "clk_reg", "rst_reg_n"):
                expected = "north"
                north[name] = x
            else:
                expected = None
            if expected and side != expected:
                self.fail(f"pin {name} is on the {side} edge, planned {expected}")
        lanes = sorted(lane_spans)
        for lane, following in zip(lanes, lanes[1:]):
            if max(lane_spans[lane]) >= min(lane_spans[following]):
                self.fail(f"lane {lane}'s pins reach past the first pin of lane {following}")
        center = self.die_width / 2.0
        if "clk" in north and abs(north["clk"] - center) > 1.0:
            self.fail(f"clk at x {north['clk']:.2f}, planned at the centre {center:.2f}")
        issue = [x for name, x in north.items() if name.startswith("issue_")]
        register = [x for name, x in north.items() if name.startswith("reg_")]
        if issue and not min(issue) < center < max(issue):
            self.fail("the issue pins do not straddle the centre of the north edge")
        if issue and register and min(register) <= max(issue):
            self.fail("register port pins are not all east of the issue pins")

    # The pins of the release that this layout must keep, from its table.
    def check_pin_table(self, path):
        pins = self.design["pins"]
        listed = set()
        with open(path) as table:
            for line in table:
                if not line.strip() or line.startswith("#"):
                    continue
                name, layer, x, y, _width, _height = line.strip().split(",")
                listed.add(name)
                pin = pins.get(name)
                if pin is None or pin["x"] is None:
                    self.fail(f"pin {name} of the pin table is missing or not placed")
                    continue
                if pin["layer"] != layer or abs(pin["x"] / self.dbu - float(x)) > 0.0005 or abs(pin["y"] / self.dbu - float(y)) > 0.0005:
                    self.fail(f"pin {name} is at {pin['x'] / self.dbu:.3f} {pin['y'] / self.dbu:.3f} on {pin['layer']}, the table has {x} {y} on {layer}")
        for name, pin in pins.items():
            if name not in listed and pin.get("layer") is not None and name not in ("VDD", "VSS"):
                self.fail(f"pin {name} is not in the pin table")

    # ROUTING LAYERS
    def check_layers(self):
        low = value(self.settings, "signal_layer_min")
        high = value(self.settings, "signal_layer_max")
        if (low, high) != ("M2", "M7"):
            self.fail(f"signal layers are {low} to {high}, planned M2 to M7")
        clock_low = int(value(self.settings, "clock_layer_min")[1:])
        if not 2 <= clock_low <= 7:
            self.fail(f"clock layers start at M{clock_low}, outside M2 to M7")
        supply = set(items(self.settings, "supply_layers"))
        if not {"M8", "M9"} <= supply:
            self.fail("M8 and M9 are not both supply layers")
        for layer in self.design.get("signal_layers", set()):
            if layer in ("M1", "M8", "M9"):
                self.fail(f"a signal net is routed on {layer}")
        for layer in ("M8", "M9"):
            if layer not in self.design["special_layers"]:
                self.fail(f"the power grid has no {layer} straps")

    # SCAN CHAINS
    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.design["components"][inst][0]
            if pin in self.outputs.get(master, ()):
                return (inst, pin)
        return None

    def net_of(self, inst, pin):
        return self.pin_nets.get((inst, pin))

    def clock_source(self, inst, pin):
        net = self.net_of(inst, pin)
        while net is not None:
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                return source
            master = self.design["components"][source[0]][0]
            if not BUFFER_MASTER.match(master):
                return source
            net = self.net_of(source[0], "A")
        return None

    def scan_loads(self, net, seen):
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = self.design["components"][inst][0]
            if pin == "SI" and master.startswith("SDFH"):
                found.append((inst, pin))
            elif pin == "D" and master.startswith("DLL"):
                found.append((inst, pin))
            elif BUFFER_MASTER.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = self.net_of(inst, "Y")
                if output:
                    found.extend(self.scan_loads(output, seen))
        return found

    # Unused spare flops stay off the chains with every input tied, and a
    # used one is an ordinary scan flop.
    def spare_flops(self, scan_flops):
        # Imported here, since spare_cells imports this module.
        from spare_cells import sort_spares

        instances = {name: (master, {}) for name, (master, *_rest) in self.design["components"].items()}
        port_nets = set()
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    port_nets.add(net)
                elif inst in instances:
                    instances[inst][1][pin] = net
        uses, faults = sort_spares(instances, value(self.settings, "spare_prefix") + "_",
                                   outputs=lambda master: self.outputs.get(master, set()),
                                   inputs=lambda master: self.inputs.get(master, set()), port_nets=port_nets)
        for fault in faults:
            self.fail(fault)
        unused = {name for name in scan_flops if uses.get(name) == "unused"}
        used = {name for name in scan_flops if uses.get(name) == "used"}
        return unused, used

    def check_chains(self):
        self.pin_nets = {}
        for net, connections in self.design["nets"].items():
            for connection in connections:
                self.pin_nets[connection] = net
        chains = int(number(self.settings, "scan_chains"))
        groups = int(number(self.settings, "scan_groups"))
        per_group = chains // groups
        gate_pattern = re.compile(value(self.settings, "scan_gate_pattern"))
        first_stage = re.compile(value(self.settings, "sync_first_stage"))
        scan_flops = {name for name, (master, *_rest) in self.design["components"].items() if master.startswith("SDFH")}
        spare_flops, used_spares = self.spare_flops(scan_flops)
        visited = set()
        lengths = []
        group_sizes = defaultdict(int)
        for chain in range(chains):
            net = self.pin_nets.get(("PIN", f"scan_in[{chain}]"))
            length = 0
            latches = 0
            domains = []
            last = None
            while True:
                loads = self.scan_loads(net, set()) if net else []
                if len(loads) != 1:
                    self.fail(f"chain {chain} forks or breaks after {length} flops ({len(loads)} scan loads)")
                    break
                inst, pin = loads[0]
                if inst == "PIN":
                    if pin != f"scan_out[{chain}]":
                        self.fail(f"chain {chain} ends on {pin}")
                    break
                if inst in visited:
                    self.fail(f"chain {chain} reaches {inst} a second time")
                    break
                visited.add(inst)
                if pin == "D":
                    latches += 1
                    net = self.net_of(inst, "Q")
                    continue
                length += 1
                last = inst
                gate = self.clock_source(inst, "CLK")
                match = gate_pattern.search(gate[0]) if gate and gate[0] != "PIN" else None
                if not match or int(match.group(1)) != chain // per_group:
                    self.fail(f"chain {chain} holds {inst}, which is not in group {chain // per_group}")
                else:
                    root = self.clock_source(gate[0], "CLK")
                    domains.append("core" if root == ("PIN", "clk") else "register")
                net = self.net_of(inst, "QN")
            if last and first_stage.search(last):
                self.fail(f"chain {chain} ends on the synchronizer stage {last}")
            if "register" in domains:
                first = domains.index("register")
                if "core" in domains[first:] or latches != 1:
                    self.fail(f"chain {chain} crosses into the register domain without exactly one lockup latch at its end")
            elif latches:
                self.fail(f"chain {chain} has a lockup latch but no clock crossing")
            lengths.append(length)
            group_sizes[chain // per_group] += length
            print(f"chain {chain}: {length} flops, {latches} lockup latch")
        print(f"{len((spare_flops | used_spares) - visited)} of {len(spare_flops | used_spares)} spare flops off the chains")
        for name in sorted(used_spares):
            print(f"used spare flop {name} {'on a chain' if name in visited else 'on no chain'}")
        missing = scan_flops - visited - spare_flops
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        if lengths and min(lengths) > 0:
            ratio = max(lengths) / min(lengths)
            limit = number(self.settings, "chain_balance")
            print(f"chains from {min(lengths)} to {max(lengths)} flops, ratio {ratio:.4f} (limit {limit})")
            if ratio > limit:
                self.fail(f"longest chain is {ratio:.4f} times the shortest, over {limit}")
        if group_sizes and min(group_sizes.values()) > 0:
            ratio = max(group_sizes.values()) / min(group_sizes.values())
            limit = number(self.settings, "group_balance")
            print(f"groups {dict(sorted(group_sizes.items()))}, ratio {ratio:.4f} (limit {limit})")
            if ratio > limit:
                self.fail(f"largest scan group is {ratio:.4f} times the smallest, over {limit}")


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def main():
    parser = argparse.ArgumentParser(description="Holds a DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--stage", choices=["floorplan", "placed"], required=True)
    parser.add_argument("--pin-table", help="pins that the layout must keep (scripts/pin_table.py)")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the check fails")
    args = parser.parse_args()

    settings = read_setup(args.setup)
    lefs = [value(settings, "tech_lef")] + items(settings, "cell_lefs") + items(settings, "macro_lefs")
    sizes, outputs, inputs = read_lefs(lefs)
    design = read_def(args.def_file)
    checker = Checker(settings, design, sizes, outputs, inputs)

    checker.check_layers()
    checker.check_macros()
    checker.check_pins()
    if args.pin_table:
        checker.check_pin_table(args.pin_table)
    if args.stage == "floorplan":
        checker.check_utilization()
    else:
        checker.check_chains()

    label = "caught" if args.expect_failure else "FAIL"
    for failure in checker.failures:
        print(f"{label} {failure}")
    failed = bool(checker.failures)
    count = len(checker.failures)
    if args.expect_failure:
        if failed:
            print(f"PASS {args.def_file}: the bad case fails with {count} findings, as it must")
            return 0
        print(f"FAIL {args.def_file}: the bad case passes, so the check is blind to it")
        return 1
    print(f"{'FAIL' if failed else 'PASS'} {args.def_file}: {count} findings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
