#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from spare_cells import sort_spares

ROOT = Path(__file__).resolve().parent.parent
BENCH_DIR = ROOT / "tb" / "scan"
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
MACRO_CLOCK_PINS = ("rclk", "wclk")
VOLTAGE_FLAVORS = ("L", "SL")


# NETLIST
def read_setup(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name {scan_chains scan_groups scan_gate_pattern lockup_master spare_prefix} {\n"
        "  puts \"$name=[set $name]\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in output.splitlines() if "=" in line)


def module_pins(paths, direction="output"):
    """Pins of one direction of every module in the given model files."""
    pins = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins[name] = set()
            for names in re.findall(r"\b" + direction + r"\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?([^;]*);", body):
                pins[name].update(pin.strip() for pin in names.split(",") if pin.strip())
    return pins


class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            sys.exit(f"SCAN SHIFT FAIL: {path} has no module {top}")
        self.instances = {}
        self.ports = {}
        self.parent = {}
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_port(words[0], words[1])
            elif words[0] == "assign":
                left, _, right = words[1].partition("=")
                self.join(net_name(left), net_name(right))
            elif words[0] not in ("wire", "supply0", "supply1", "tri"):
                instance = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
                if instance:
                    connections = {}
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", instance.group(3)):
                        if net.strip():
                            connections[pin] = net_name(net)
                    self.instances[instance.group(2).strip()] = (instance.group(1), connections)

    def read_port(self, direction, declaration):
        bits = re.match(r"(?:\[(\d+):(\d+)\])?\s*(.*)", declaration.strip())
        for name in bits.group(3).split(","):
            name = name.strip()
            if bits.group(1) is None:
                self.ports[name] = direction
            else:
                high, low = int(bits.group(1)), int(bits.group(2))
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{index}]"] = direction

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def connect(self, outputs):
        """Driver and loads of every net, with assigned names joined."""
        self.drivers = {}
        self.loads = defaultdict(list)
        self.port_nets = defaultdict(list)
        self.outputs = outputs
        for port, direction in self.ports.items():
            self.port_nets[self.find(port)].append(port)
            if direction == "input":
                self.drivers[self.find(port)] = ("port", port)
        for name, (master, connections) in self.instances.items():
            if master not in outputs:
                sys.exit(f"SCAN SHIFT FAIL: no simulation model for cell {master} ({name})")
            for pin, net in connections.items():
                net = self.find(net)
                if pin in outputs[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def master(self, instance):
        return self.instances[instance][0]


def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


def reference(net):
    """The net as a hierarchical name below the bench's dut."""
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def plain(name):
    return name.lstrip("\\").strip()


# CHAINS
def scan_successors(netlist, net, lockup_prefix):
    """Scan inputs, lockup latches and scan outputs reached from a net through
    buffers and inverters, each with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_nets.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.master(instance)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif master.startswith(lockup_prefix) and pin == "D":
                found.append(("lockup", instance, inversions))
            elif PASS_THROUGH.match(master):
                output = next(iter(netlist.outputs[master]))
                next_net = netlist.pin_net(instance, output)
                if next_net is not None:
                    pending.append((next_net, inversions + bool(INVERTING.match(master))))
    return found


def lockup_family(master):
    """The lockup latch's function without its drive and threshold flavor,
    since repair may resize it or change its flavor."""
    return re.sub(r"x\d.*$", "x", master)


def clock_root(netlist, instance, pin):
    """The clock gate or port behind a clock pin, through buffers and inverters."""
    net = netlist.pin_net(instance, pin)
    for _ in range(64):
        if net is None or net not in netlist.drivers:
            return None
        driver, _ = netlist.drivers[net]
        if driver == "port":
            return ("port", netlist.drivers[net][1])
        master = netlist.master(driver)
        if CLOCK_GATE.match(master):
            return ("gate", driver)
        if not PASS_THROUGH.match(master):
            return ("cell", driver)
        inputs = [net for pin, net in netlist.instances[driver][1].items() if pin not in netlist.outputs[master]]
        net = netlist.find(inputs[0]) if inputs else None
    return None


def trace_chain(netlist, chain, setup, problems):
    gate_pattern = re.compile(setup["scan_gate_pattern"])
    group = chain // (int(setup["scan_chains"]) // int(setup["scan_groups"]))
    net = netlist.find(f"scan_in[{chain}]")
    flops = []
    lockups = 0
    inversions = 0
    visited = set()
    last = f"scan_in[{chain}]"
    while True:
        found = scan_successors(netlist, net, lockup_family(setup["lockup_master"]))
        if not found:
            problems.append(f"chain {chain} is cut after {plain(last)}")
            return None
        if len(found) > 1:
            names = ", ".join(plain(name) for _, name, _ in found[:4])
            problems.append(f"chain {chain} forks after {plain(last)} into {names}")
            return None
        kind, name, hops = found[0]
        inversions += hops
        if kind == "port":
            if name != f"scan_out[{chain}]":
                problems.append(f"chain {chain} leaves on {name}")
                return None
            break
        if name in visited:
            problems.append(f"chain {chain} loops at {plain(name)}")
            return None
        visited.add(name)
        root = clock_root(netlist, name, "CLK")
        if root is None or root[0] != "gate":
            problems.append(f"chain {chain}: {plain(name)} is clocked from {root}, not from a group clock gate")
        else:
            match = gate_pattern.search(plain(root[1]))
            if not match:
                problems.append(f"chain {chain}: {plain(name)} is behind {plain(root[1])}, which is no group gate")
            elif int(match.group(1)) != group:
                problems.append(f"chain {chain}: {plain(name)} is clocked by group {match.group(1)}, not {group}")
        if kind == "lockup":
            lockups += 1
            net = netlist.pin_net(name, "Q")
        else:
            flops.append(name)
            inversions += 1
            net = netlist.pin_net(name, "QN")
        if net is None:
            problems.append(f"chain {chain} is cut at the output of {plain(name)}")
            return None
        last = name
    return {"flops": flops, "lockups": lockups, "inverts": inversions % 2}


def spare_flops(netlist, prefix, inputs, problems):
    """Unused and used spare flops. A used one is an ordinary scan flop,
    which the chains and group clocks must hold."""
    instances = {plain(name): (master, {pin: plain(netlist.find(net)) for pin, net in connections.items()})
                 for name, (master, connections) in netlist.instances.items()}
    uses, faults = sort_spares(instances, prefix, outputs=lambda master: netlist.outputs[master],
                               inputs=lambda master: inputs.get(master, ()),
                               port_nets=[plain(net) for net in netlist.port_nets])
    problems.extend(faults)
    unused, used = set(), set()
    for name, (master, _) in netlist.instances.items():
        if SCAN_FLOP.match(master) and plain(name) in uses:
            (unused if uses[plain(name)] == "unused" else used).add(name)
    return unused, used


def group_clock_nets(netlist, setup, macro_masters, spares, problems):
    """Clock nets of the scan flops of each group, and of the macros."""
    gate_pattern = re.compile(setup["scan_gate_pattern"])
    groups = defaultdict(set)
    macros = set()
    ungrouped = []
    for name, (master, connections) in netlist.instances.items():
        if SCAN_FLOP.match(master) and name not in spares:
            root = clock_root(netlist, name, "CLK")
            match = gate_pattern.search(plain(root[1])) if root and root[0] == "gate" else None
            if match:
                groups[int(match.group(1))].add(connections["CLK"])
            else:
                ungrouped.append(plain(name))
        elif master in macro_masters:
            for pin in MACRO_CLOCK_PINS:
                if pin in connections:
                    macros.add(connections[pin])
    if ungrouped:
        problems.append(f"{len(ungrouped)} scan flops are behind no group clock gate, such as {ungrouped[0]}")
    return groups, macros


# BENCH
def write_chain_include(path, chains, groups, macros, shift_count, group_count):
    scan_clocks = [(group, net) for group in range(group_count) for net in sorted(groups.get(group, []))]
    lines = [
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int GROUP_COUNT = {group_count};",
        f"localparam int SHIFT_COUNT = {shift_count};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(str(c["inverts"]) for c in chains) + "};",
    ]
    for kind, entries in (("SCAN", scan_clocks), ("MACRO", [(None, net) for net in sorted(macros)])):
        name = kind.lower() + "_clocks"
        count = max(len(entries), 1)
        lines.append(f"localparam int {kind}_CLOCK_COUNT = {len(entries)};")
        lines.append(f"wire [{count - 1}:0] {name};")
        nets = [reference(net) for _, net in entries] or ["1'b0"]
        lines.append(f"assign {name} = {{{', '.join(reversed(nets))}}};")
        names = ", ".join('"' + plain(net).replace("\\", "") + '"' for _, net in entries) or '""'
        lines.append(f"localparam string {kind}_CLOCK_NAME [{count}] = '{{{names}}};")
        if kind == "SCAN":
            lines.append(f"localparam int SCAN_CLOCK_GROUP [{count}] = '{{{', '.join(str(g) for g, _ in entries) or '0'}}};")
    Path(path).write_text("\n".join(lines) + "\n")


def flavor_models(cell_dir, work):
    """The kit's RVT models, and copies renamed for the other threshold
    flavors that the netlist uses. The empty models cover the physical
    cells."""
    models = []
    cell_dir = Path(cell_dir)
    copies = work / "cells"
    copies.mkdir(parents=True, exist_ok=True)
    for path in sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [cell_dir / "empty.v"]:
        models.append(path)
        text = path.read_text(errors="replace")
        for flavor in VOLTAGE_FLAVORS:
            copy = copies / f"{path.stem}_{flavor}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            models.append(copy)
    return models


def run_simulation(args, work, files, top):
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    sources = [BENCH_DIR / f"{top}.sv", timescale, Path(args.netlist).resolve()] + files
    file_list = work / f"{top}.f"
    file_list.write_text("\n".join([f"+incdir+{work}"] + [str(source) for source in sources]) + "\n")
    command = shlex.split(args.simulator) + ["--top", top, "-f", str(file_list)]
    print("SCAN running:", " ".join(command))
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / f"{top}.log").write_text(output)
    return output, result.returncode


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="stitched flat netlist (Verilog)")
    parser.add_argument("--top", default="aurillac_vpr")
    parser.add_argument("--setup", default=str(ROOT / "flow" / "aurillac_vpr" / "setup.tcl"))
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="*", default=[str(ROOT / "rtl" / "sim" / "fakeregfile_64x64.v"),
                                                        str(ROOT / "rtl" / "sim" / "fakeregfile_128x64.v")])
    parser.add_argument("--work", default=str(ROOT / "build" / "testmode" / "scan"))
    parser.add_argument("--simulator", default=os.environ.get("SIM"),
                        help="command of a four-state simulator that compiles and runs at once")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    setup = read_setup(args.setup)
    chain_count = int(setup["scan_chains"])
    group_count = int(setup["scan_groups"])

    # STRUCTURE
    macro_models = [Path(path).resolve() for path in args.macros]
    models = flavor_models(args.cells, work) + macro_models
    outputs = module_pins(models)
    netlist = Netlist(args.netlist, args.top)
    netlist.connect(outputs)
    problems = []
    chains = [trace_chain(netlist, chain, setup, problems) for chain in range(chain_count)]
    chained = {flop for traced in chains if traced for flop in traced["flops"]}
    spares, used_spares = spare_flops(netlist, setup["spare_prefix"] + "_", module_pins(models, "input"), problems)
    groups, macros = group_clock_nets(netlist, setup, set(module_pins(macro_models)), spares, problems)
    unchained = sorted(name for name, (master, _) in netlist.instances.items()
                       if SCAN_FLOP.match(master) and name not in chained and name not in spares)
    if unchained and all(chains):
        problems.append(f"{len(unchained)} scan flops are on no chain, such as {plain(unchained[0])}")

    print(f"SCAN netlist {args.netlist}")
    print("SCAN chain group flops lockups inverts")
    for chain, traced in enumerate(chains):
        group = chain // (chain_count // group_count)
        if traced:
            print(f"SCAN {chain:5d} {group:5d} {len(traced['flops']):5d} {traced['lockups']:7d} {traced['inverts']:7d}")
        else:
            print(f"SCAN {chain:5d} {group:5d}  broken")
    for group in range(group_count):
        print(f"SCAN group {group}: {len(groups.get(group, []))} clock nets at its scan flops")
    print(f"SCAN macros: {len(macros)} clock nets")
    print(f"SCAN spare flops: {len((spares | used_spares) - chained)} of {len(spares | used_spares)} off the chains")
    for name in sorted(used_spares):
        chain = next((index for index, traced in enumerate(chains) if traced and name in traced["flops"]), None)
        print(f"SCAN used spare flop {plain(name)}: {'chain ' + str(chain) if chain is not None else 'on no chain'}")
    lengths = [len(traced["flops"]) for traced in chains if traced]
    if lengths:
        print(f"SCAN chains from {min(lengths)} to {max(lengths)} flops, ratio {max(lengths) / min(lengths):.4f}")
    for problem in problems[:20]:
        print(f"SCAN problem: {problem}")
    if len(problems) > 20:
        print(f"SCAN problem: {len(problems) - 20} more")

    if any(traced is None for traced in chains):
        print("SCAN SHIFT FAIL")
        return 1
    if args.trace_only:
        print("SCAN TRACE FAIL" if problems else "SCAN TRACE PASS")
        return 1 if problems else 0

    # SIMULATION
    # Every flop must hold pattern data for a whole chain length before the
    # comparison covers it, so the load is twice the longest chain.
    shift_count = 2 * max(lengths) + 8
    write_chain_include(work / "scan_chains.svh", chains, groups, macros, shift_count, group_count)
    if not args.simulator:
        print("SCAN SHIFT FAIL: no simulator command (--simulator or SIM)")
        return 1
    output, status = run_simulation(args, work, models, "scan_shift_tb")
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(line)
    if "SCAN SIMULATION" not in output:
        print(output[-2000:])
        print("SCAN the simulation ended without a verdict, see", work / "scan_shift_tb.log")
    if status != 0 or problems or "SCAN SIMULATION PASS" not in output:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
