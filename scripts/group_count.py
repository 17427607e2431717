#!/usr/bin/env python3
"""Count the flops of each scan group in a netlist (structural Verilog or DEF).

A flop belongs to the group of the clock gate that drives its clock pin,
traced back through buffers and inverters. The gates of group g are named
...group<g>.u_icg.
"""
import argparse
import collections
import fnmatch
import re
import sys

from spare_cells import sort_spares

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
GATE = re.compile(r"group(\d)\.u_icg$")
LIMIT = 1.015


def plain(name):
    """A name without Verilog or DEF escapes."""
    return name.lstrip("\\").replace("\\", "").strip()


def read_verilog(text):
    """Instances as {name: (master, {pin: net})}, assign aliases as {net: net}, and port names."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances, aliases, ports = {}, {}, set()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign "):
            left, _, right = statement[len("assign "):].partition("=")
            aliases[plain(left)] = plain(right)
            continue
        declaration = re.match(r"(?:input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?(.*)$", statement, re.S)
        if declaration:
            high, low, names = declaration.groups()
            for name in names.split(","):
                if high is None:
                    ports.add(plain(name))
                else:
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    ports.update(f"{plain(name)}[{bit}]" for bit in bits)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S)}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, aliases, ports


def read_def(text):
    """The same from a DEF's COMPONENTS and NETS sections, with the nets of ports for their names."""
    instances = {}
    ports = set()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1) if components else "", re.M):
        instances[plain(name)] = (master, {})
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for entry in (nets.group(1) if nets else "").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = plain(head.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if instance == "PIN":
                ports.add(net)
            elif plain(instance) in instances:
                instances[plain(instance)][1][pin] = net
    return instances, {}, ports


def join_aliases(instances, aliases, ports):
    """Instances and the nets of ports, with every assigned name taken to the net that it stands for."""
    def resolve(net):
        for _ in range(64):
            if net not in aliases:
                break
            net = aliases[net]
        return net

    joined = {name: (master, {pin: resolve(net) for pin, net in pins.items() if net})
              for name, (master, pins) in instances.items()}
    return joined, {resolve(port) for port in ports}


def count(instances, aliases, ports, spare_prefix):
    """Flops by group, flops whose clock comes from no group gate, unused
    and used spare flops, and the faults of the spare cells. A used spare
    flop is counted as any other flop."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pin)

    def group_of(net):
        for _ in range(64):
            while net in aliases and net not in drivers:
                net = aliases[net]
            if net not in drivers:
                return None
            name, master, pin = drivers[net]
            gate = GATE.search(name)
            if gate and pin == "GCLK":
                return int(gate.group(1))
            if not PASS_THROUGH.match(master):
                return None
            net = instances[name][1].get("A")
        return None

    joined, port_nets = join_aliases(instances, aliases, ports)
    uses, faults = sort_spares(joined, spare_prefix, outputs=lambda master: OUTPUT_PINS, port_nets=port_nets)

    groups, units, loose = collections.Counter(), collections.defaultdict(collections.Counter), []
    spares, used_spares = [], []
    for name, (master, pins) in sorted(instances.items()):
        if FLOP.match(master) and uses.get(name) == "unused":
            spares.append(name)
            continue
        if FLOP.match(master) and uses.get(name) == "used":
            used_spares.append(name)
        if FLOP.match(master):
            group = group_of(pins.get("CLK"))
            if group is None:
                loose.append(name)
            else:
                groups[group] += 1
                units[re.sub(r"\[\d+\]", "[*]", name.split(".")[0])][group] += 1
    return groups, units, loose, spares, used_spares, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="structural Verilog, or DEF (by the suffix .def)")
    parser.add_argument("--unscanned", action="append", default=[], metavar="PATTERN",
                        help="flops that stay out of the chains, by instance name (glob)")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="start of the names of spare cells; unused spare flops are counted apart")
    parser.add_argument("--by-unit", action="store_true", help="also count by top-level instance")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances, aliases, ports = (read_def if args.netlist.endswith(".def") else read_verilog)(text)
    groups, units, loose, spares, used_spares, faults = count(instances, aliases, ports, args.spare_prefix)
    unscanned = [name for name in loose if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unscanned)]
    stray = [name for name in loose if name not in unscanned]

    print(f"{'group':<10}{'flops':>8}")
    for group in range(4):
        print(f"{group:<10}{groups[group]:>8}")
    print(f"{'total':<10}{sum(groups.values()):>8}")
    print(f"{'unscanned':<10}{len(unscanned):>8}")
    print(f"{'spare':<10}{len(spares):>8}")
    print(f"{'used spare':<10}{len(used_spares):>8}")
    if args.by_unit:
        print(f"\n{'unit':<28}" + "".join(f"{group:>8}" for group in range(4)))
        for unit, counts in sorted(units.items()):
            print(f"{unit:<28}" + "".join(f"{counts[group]:>8}" for group in range(4)))
        print()
    failed = False
    if min(groups[group] for group in range(4)) == 0:
        print("FAIL: a scan group has no flops")
        failed = True
    else:
        ratio = max(groups.values()) / min(groups[group] for group in range(4))
        print(f"ratio largest/smallest {ratio:.4f} (at most {LIMIT})")
        if ratio > LIMIT:
            print("FAIL: scan groups are unbalanced")
            failed = True
    for fault in faults:
        print(f"FAIL: {fault}")
        failed = True
    if stray:
        print(f"FAIL: {len(stray)} flops have no scan group: {', '.join(stray[:5])}{' ...' if len(stray) > 5 else ''}")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
