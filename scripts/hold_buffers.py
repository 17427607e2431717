#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

from spare_cells import sort_spares

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
# the kit's delay cells serve hold alone, whatever their names
DELAY_CELL = re.compile(r"^HB\d")
SYNC_FIRST_STAGE = re.compile(r"sync\.stage1(\W|$)")

# Classes in the order of the report, and the order in which a buffer with
# ends of several classes is counted.
CLASSES = [
    "synchronizer",
    "macro input",
    "port register",
    "scan input",
    "scan enable",
    "lockup latch",
    "clock gate enable",
    "functional data",
    "output port",
    "no end",
]


def lef_cells(paths):
    """{master: (area in um2, is a block, {pin: direction})} from LEF files."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            if size:
                cells[name] = (float(size.group(1)) * float(size.group(2)), block, pins)
    return cells


def read_def(path):
    """Components {name: master}, port directions and net connections."""
    components = {}
    ports = {}
    nets = {}
    section = None
    net = None
    port = None
    in_header = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("END "):
                section = None
                continue
            for name in ("COMPONENTS", "PINS", "NETS"):
                if line.startswith(name + " "):
                    section = name
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    port = match.group(1)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", line)
                if direction and port:
                    ports[port] = direction.group(1)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    net = match.group(1)
                    nets[net] = []
                    in_header = True
                    rest = match.group(2)
                else:
                    rest = line
                if in_header:
                    head = re.split(r"[+;]", rest)[0]
                    nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if "+" in rest or ";" in rest:
                        in_header = False
    if not components:
        sys.exit(f"{path}: no COMPONENTS section")
    return components, ports, nets


class Netlist:
    def __init__(self, components, ports, nets, cells):
        self.components = components
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                direction = cells[components[inst]][2].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append((pin, net))

    def is_sequential(self, inst):
        master = self.components[inst]
        return self.cells[master][1] or bool(REGISTER.match(master) or LATCH.match(master) or CLOCK_GATE.match(master))

    def ends(self, inst, memo):
        """Timing ends that an instance's outputs reach through logic."""
        if inst in memo:
            return memo[inst]
        memo[inst] = set()
        found = set()
        for net in self.outputs[inst]:
            for load in self.loads[net]:
                if load[0] == "PIN" or self.is_sequential(load[0]):
                    found.add(load)
                else:
                    found |= self.ends(load[0], memo)
        memo[inst] = found
        return found

    def reaches_port(self, net, patterns, memo):
        """Whether the logic cone behind a net starts at one of the ports."""
        if net in memo:
            return memo[net]
        memo[net] = False
        driver = self.driver.get(net)
        if driver is None:
            return False
        inst, pin = driver
        if inst == "PIN":
            found = any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)
        elif self.is_sequential(inst):
            found = False
        else:
            found = any(self.reaches_port(input_net, patterns, memo) for _, input_net in self.inputs[inst])
        memo[net] = found
        return found


def end_class(netlist, end, port_patterns, port_memo):
    inst, pin = end
    if inst == "PIN":
        return "output port"
    master = netlist.components[inst]
    if netlist.cells[master][1]:
        return "macro input"
    if CLOCK_GATE.match(master):
        return "clock gate enable"
    if LATCH.match(master):
        return "lockup latch"
    if pin == "SI":
        return "scan input"
    if pin == "SE":
        return "scan enable"
    if SYNC_FIRST_STAGE.search(inst):
        return "synchronizer"
    net = dict(netlist.inputs[inst]).get(pin)
    if net is not None and netlist.reaches_port(net, port_patterns, port_memo):
        return "port register"
    return "functional data"


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers against the cell area of a layout, "
                                     "and the buffers by the class of the timing ends that they feed.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes; repeat for each file")
    parser.add_argument("--prefix", action="append", help="start of the names that hold repair gives its buffers; "
                        "repeat for each (default: hold and test_hold)")
    parser.add_argument("--port", action="append", help="ports whose registers are port registers, as a pattern; "
                        "repeat for each (default: lane_*, issue_* and reg_*)")
    parser.add_argument("--ends", help="write each hold buffer's timing ends and their class to this file")
    parser.add_argument("--spare-prefix", default="spare_", help="start of the names of spare cells and their tie cells")
    parser.add_argument("--limit", type=float, default=8.0, help="highest hold buffer area, percent of cell area")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the limit is missed")
    args = parser.parse_args()
    prefixes = tuple(args.prefix or ["hold", "test_hold"])
    port_patterns = args.port or ["lane_*", "issue_*", "reg_*"]

    # USED SPARES
    # A used spare counts as an ordinary cell.
    cells = lef_cells(args.lef)
    components, ports, nets = read_def(args.def_file)
    for name, master in components.items():
        if master not in cells:
            sys.exit(f"{master} of {name} is in none of the LEF files")
    instances = {name.lstrip("\\"): (master, {}) for name, master in components.items()}
    port_nets = set()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets.add(net)
            elif inst.lstrip("\\") in instances:
                instances[inst.lstrip("\\")][1][pin] = net
    uses, faults = sort_spares(
        instances, args.spare_prefix,
        outputs=lambda master: {pin for pin, direction in cells[master][2].items() if direction == "OUTPUT"},
        inputs=lambda master: [pin for pin, direction in cells[master][2].items() if direction == "INPUT"],
        port_nets=port_nets)
    used_area = 0.0

    # AREA
    cell_area = 0.0
    hold_area = 0.0
    left_out = collections.Counter()
    hold_masters = collections.Counter()
    buffers = []
    for name, master in components.items():
        area, block, _ = cells[master]
        physical = PHYSICAL.match(master)
        spare = name.lstrip("\\").startswith(args.spare_prefix)
        if spare and uses.get(name.lstrip("\\")) == "used":
            used_area += area
        elif block or physical or spare:
            left_out["macro" if block else physical.group(1).lower() if physical else "spare"] += 1
            continue
        cell_area += area
        if name.lstrip("\\").startswith(prefixes) or DELAY_CELL.match(master):
            hold_area += area
            hold_masters[master] += 1
            buffers.append(name)
    if not cell_area:
        sys.exit(f"{args.def_file}: no standard cells found")

    # CLASSES
    # A buffer counts once, under the class of the ends that it feeds, or
    # under the first class in the report's order if they are of several.
    netlist = Netlist(components, ports, nets, cells)
    ends_memo = {}
    port_memo = {}
    count = collections.Counter()
    area_by_class = collections.Counter()
    mixed = collections.Counter()
    ends_file = open(args.ends, "w") if args.ends else None
    for name in buffers:
        ends = netlist.ends(name, ends_memo)
        classes = {end_class(netlist, end, port_patterns, port_memo) for end in ends} or {"no end"}
        chosen = min(classes, key=CLASSES.index)
        count[chosen] += 1
        area_by_class[chosen] += cells[components[name]][0]
        if len(classes) > 1:
            mixed[chosen] += 1
        if ends_file:
            for inst, pin in sorted(ends):
                end = pin if inst == "PIN" else f"{inst}/{pin}"
                print(name, end, end_class(netlist, (inst, pin), port_patterns, port_memo).replace(" ", "_"),
                      file=ends_file)
    if ends_file:
        ends_file.close()

    for master, number in hold_masters.most_common():
        print(f"{master:24s} {number:7d} {number * cells[master][0]:9.2f} um2")
    print(f"{'end class':24s} {'buffers':>7s} {'area um2':>9s} {'share %':>8s} {'mixed':>6s}")
    for name in CLASSES:
        if count[name]:
            print(f"{name:24s} {count[name]:7d} {area_by_class[name]:9.2f} "
                  f"{100.0 * area_by_class[name] / cell_area:8.2f} {mixed[name]:6d}")
    share = 100.0 * hold_area / cell_area
    print(f"cell area without {left_out['macro']} macros, {left_out['spare']} spare and spare tie, "
          f"{left_out['decap']} decap, {left_out['filler']} filler and {left_out['tapcell']} tap cells")
    used = sum(1 for use in uses.values() if use == "used")
    print(f"used spare cells counted as cells: {used}, {used_area:.2f} um2")
    for fault in faults:
        print(f"hold buffers FAIL: {fault}")
    passed = share < args.limit and not faults
    print(f"hold buffers {sum(hold_masters.values())}, {hold_area:.1f} um2, {share:.2f} % of "
          f"{cell_area:.1f} um2 of cells, limit {args.limit:.1f} %: {'PASS' if passed else 'FAIL'}")
    if passed == args.expect_failure:
        if args.expect_failure:
            print("expected a failure on this input")
        sys.exit(1)


if __name__ == "__main__":
    main()
