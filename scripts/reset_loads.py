#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
import traceback
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DESCRIPTION = """\
Lists every register that the core reset does not clear but whose load
depends on the reset net through logic alone: its D input, its enable, or the
enable of a clock gate in front of its clock. The reset asserts without a
clock edge, so at that edge such registers can disagree, one taking the reset
and another not. Each must match an entry of the allow-list, whose reason
says why that is harmless, and every name of an entry must match a register.

A register bit counts as cleared when, in a second copy of the design whose
reset net has its driver cut and is tied high (with the [mode] nets of the
allow-list tied as given), constant folding leaves its next state constant
and the enable of every clock gate in front of it at 1. Terms such as
'if (rst || other)' fold to the cleared value there. The fan-in is followed
through logic and clock gates and stops at register outputs, macro outputs
and ports. Other library cells are taken as logic. Every input pin of a macro
is judged as a load of its own.
"""

FLOPS = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}
DATA_PINS = ("D", "AD", "SET", "CLR")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bweqx"}
NET_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KIT_LIBERTY = [
    "asap7sc7p5t_AO_RVT_SS_nldm_2*.lib*",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*",
    "asap7sc7p5t_OA_RVT_SS_nldm_2*.lib*",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_2*.lib*",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*",
    "fakeregfile_64x64.lib",
    "fakeregfile_128x64.lib",
]


class CheckError(Exception):
    pass


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# INPUTS

def rtl_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(glob.glob(os.path.join(path, "*.sv")))
            if not found:
                raise CheckError(f"no .sv files in {path}")
            files.extend(found)
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise CheckError(f"missing RTL file {path}")
    return files


def liberty_files(given):
    if given:
        missing = [path for path in given if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing Liberty file " + ", ".join(missing))
        return given
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty cannot be found (or give --liberty)")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for pattern in KIT_LIBERTY:
        found = sorted(glob.glob(os.path.join(lib_dir, pattern)))
        if not found:
            raise CheckError(f"no Liberty file {pattern} in {lib_dir}")
        files.extend(found)
    return files


def read_allow_list(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except FileNotFoundError:
        raise CheckError(f"missing allow-list {path}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}")

    unknown = set(data) - {"mode", "allow"}
    if unknown:
        raise CheckError(f"{path}: unknown table {', '.join(sorted(unknown))}")
    mode = data.get("mode", {})
    for net, value in mode.items():
        if not NET_NAME.match(net) or value not in (0, 1):
            raise CheckError(f"{path}: [mode] takes top-level nets set to 0 or 1, not {net} = {value!r}")

    entries = []
    for number, entry in enumerate(data.get("allow", []), 1):
        names = entry.get("names")
        reason = entry.get("reason", "")
        if set(entry) - {"names", "reason"}:
            raise CheckError(f"{path}: entry {number} has keys other than names and reason")
        if not isinstance(names, list) or not names or not all(isinstance(name, str) and name for name in names):
            raise CheckError(f"{path}: entry {number} needs names = [patterns]")
        if not isinstance(reason, str) or not reason.strip():
            raise CheckError(f"{path}: entry {number} ({names[0]}) has no reason")
        entries.append({"names": names, "patterns": [pattern_regex(name) for name in names], "matched": [], "used": set()})
    return mode, entries


# ELABORATION
# Two copies are written from one read of the sources: the design as it
# stands, and the same design with the reset net held high and folded.

def elaborate(args, files, libraries, mode, work):
    if not NET_NAME.match(args.reset):
        raise CheckError(f"--reset takes a top-level net name, not {args.reset}")
    design = os.path.join(work, "design.json")
    held = os.path.join(work, "reset_high.json")
    fold = "opt_expr -mux_bool -fine; opt_muxtree"
    commands = [
        "read_liberty -lib " + " ".join(libraries),
        f"read_slang --ignore-assertions --no-implicit-memories --top {args.top} " + " ".join(files),
        f"hierarchy -check -top {args.top}",
        "proc",
        "opt_expr",
        "opt_clean",
        f"write_json {design}",
        f"connect -set {args.reset} 1'1",
    ]
    commands += [f"connect -set {net} 1'{value}" for net, value in sorted(mode.items())]
    commands += [fold] * 4
    commands.append(f"write_json {held}")

    script = os.path.join(work, "reset_loads.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    log = os.path.join(work, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True)
    except OSError as error:
        raise CheckError(f"yosys cannot be run: {error}")
    if result.returncode != 0:
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        errors = [line for line in lines if re.search(r"\berror\b", line, re.I)]
        shown = list(dict.fromkeys(errors)) or lines[-10:] or result.stderr.splitlines()[-10:]
        raise CheckError("yosys stopped:\n  " + "\n  ".join(shown))

    modules = []
    for path in (design, held):
        try:
            with open(path) as handle:
                modules.append(json.load(handle)["modules"])
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"unreadable yosys output {path}: {error}")
    for copy in modules:
        if args.top not in copy:
            raise CheckError(f"yosys output has no module {args.top}")
    return modules[0], modules[1][args.top]


# NETLIST

class Netlist:
    def __init__(self, modules, top, clock_gate, macro):
        self.module = modules[top]
        self.cells = self.module["cells"]
        self.kind = {}
        self.drivers = {}
        self.users = defaultdict(list)
        self.library = defaultdict(lambda: defaultdict(int))
        for name, cell in self.cells.items():
            kind = self.classify(cell["type"], modules, clock_gate, macro)
            self.kind[name] = kind
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} ({cell['type']}) has no port directions")
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[port] == "output":
                        self.drivers[bit] = (name, port, index)
                    else:
                        self.users[bit].append((name, port, index))
        self.names = {}
        for name, net in self.module["netnames"].items():
            if net.get("hide_name") or "$" in name:
                continue
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or len(name) < len(self.names[bit])):
                    self.names[bit] = name

    def classify(self, cell_type, modules, clock_gate, macro):
        if cell_type in FLOPS:
            return "flop"
        if cell_type.startswith("$"):
            if cell_type.startswith("$mem") or cell_type in ("$ff", "$sr"):
                raise CheckError(f"cell type {cell_type} is not judged by this check")
            return "logic"
        if cell_type not in modules:
            raise CheckError(f"cell type {cell_type} has no definition or Liberty entry")
        if clock_gate.match(cell_type):
            self.library["clock gate"][cell_type] += 1
            return "gate"
        if macro.match(cell_type):
            self.library["macro"][cell_type] += 1
            return "macro"
        self.library["logic"][cell_type] += 1
        return "logic"

    def outputs_of(self, name, port, index):
        """Output bits of a cell that an input bit reaches."""
        cell = self.cells[name]
        kind = self.kind[name]
        if kind in ("flop", "macro"):
            return []
        connections = cell["connections"]
        directions = cell["port_directions"]
        cell_type = cell["type"]
        if cell_type in BITWISE or (cell_type == "$mux" and port in ("A", "B")):
            out = connections["Y"]
            width = len(connections[port])
            if index == width - 1 and len(out) > width:
                return out[index:]
            return out[index:index + 1]
        if cell_type == "$pmux" and port in ("A", "B"):
            out = connections["Y"]
            return out[index % len(out):index % len(out) + 1]
        return [bit for out_port, bits in connections.items() if directions[out_port] == "output" for bit in bits]

    def fan_out(self, sources):
        """Bits that depend on the sources through logic, with the bit that led to each."""
        origin = {bit: None for bit in sources}
        queue = deque(sources)
        while queue:
            bit = queue.popleft()
            for name, port, index in self.users.get(bit, ()):
                for out in self.outputs_of(name, port, index):
                    if isinstance(out, int) and out not in origin:
                        origin[out] = bit
                        queue.append(out)
        return origin

    def clock_gates(self, bit):
        """Clock gate cells in front of a clock bit, nearest first."""
        gates = []
        while isinstance(bit, int) and bit in self.drivers:
            name = self.drivers[bit][0]
            if self.kind[name] != "gate" or name in gates:
                break
            gates.append(name)
            bit = self.cells[name]["connections"].get("CLK", [None])[0]
        return gates


def gate_enable(cell):
    bits = [bit for port, bits in cell["connections"].items()
            if port not in ("CLK", "SE") and cell["port_directions"][port] == "input" for bit in bits]
    return bits


def constant(bit):
    return bit in ("0", "1")


def active(bit, polarity):
    return bit == ("1" if polarity else "0")


def polarity(cell, parameter):
    return int(str(cell["parameters"].get(parameter, "1")), 2) & 1


def cleared_bits(cell, held_cell, gates_open):
    """Which Q bits of a flop the held-high copy shows as cleared."""
    cell_type = cell["type"]
    held = held_cell["connections"]
    width = len(cell["connections"]["Q"])
    cleared = []
    for index in range(width):
        done = False
        if cell_type in ("$adff", "$adffe", "$adlatch"):
            done = active(held["ARST"][0], polarity(cell, "ARST_POLARITY"))
        elif cell_type in ("$aldff", "$aldffe"):
            done = active(held["ALOAD"][0], polarity(cell, "ALOAD_POLARITY")) and constant(held["AD"][index])
        elif cell_type in ("$dffsr", "$dffsre", "$dlatchsr"):
            done = (active(held["SET"][index], polarity(cell, "SET_POLARITY"))
                    or active(held["CLR"][index], polarity(cell, "CLR_POLARITY")))
        if not done and gates_open:
            enabled = "EN" not in held or active(held["EN"][0], polarity(cell, "EN_POLARITY"))
            if "SRST" in held and active(held["SRST"][0], polarity(cell, "SRST_POLARITY")):
                done = enabled if cell_type == "$sdffce" else True
            else:
                done = enabled and constant(held["D"][index])
        cleared.append(done)
    return cleared


def register_name(netlist, name, cell):
    if name.startswith("$driver$"):
        return name[len("$driver$"):], 0
    first = cell["connections"]["Q"][0]
    for net_name, net in netlist.module["netnames"].items():
        if not net.get("hide_name") and first in net["bits"]:
            return net_name, net["bits"].index(first) + int(net.get("offset", 0))
    return name, 0


def path_names(netlist, origin, bit, keep=3):
    """Named nets from the reset to a bit, the last few before the bit."""
    names = []
    while bit is not None:
        name = netlist.names.get(bit)
        if name and (not names or names[-1] != name):
            names.append(name)
        bit = origin.get(bit)
    names.reverse()
    if len(names) > keep + 1:
        names = names[:1] + ["..."] + names[-keep:]
    return " > ".join(names)


# JUDGEMENT

def tainted_gate(netlist, gates, tainted):
    for gate in gates:
        if any(bit in tainted for bit in gate_enable(netlist.cells[gate])):
            return gate
    return None


def judge_macro(netlist, name, cell, tainted, origin):
    pins = []
    first = None
    for port, bits in sorted(cell["connections"].items()):
        hits = [bit for bit in bits if bit in tainted]
        if cell["port_directions"][port] != "input" or not hits:
            continue
        gate = tainted_gate(netlist, netlist.clock_gates(bits[0]), tainted)
        pins.append(f"{port} (gate {gate})" if gate else port)
        first = first or hits[0]
    if not pins:
        return None
    return {"name": name, "bits": None, "pins": tuple(pins), "path": path_names(netlist, origin, first)}


def judge_flop(netlist, name, cell, held_cells, tainted, origin, counts):
    connections = cell["connections"]
    held_cell = held_cells.get(name)
    if held_cell is None or held_cell["type"] != cell["type"]:
        raise CheckError(f"flop {name} is missing from the held-high copy")

    clock_pin = "CLK" if "CLK" in connections else "EN"
    gates = netlist.clock_gates(connections[clock_pin][0])
    closed = []
    for gate in gates:
        if gate not in held_cells:
            raise CheckError(f"clock gate {gate} is missing from the held-high copy")
        if not all(bit == "1" for bit in gate_enable(held_cells[gate])):
            closed.append(gate)
    cleared = cleared_bits(cell, held_cell, not closed)

    controls = []
    for port, bits in connections.items():
        hits = [bit for bit in bits if bit in tainted]
        if port in DATA_PINS or port == "Q" or not hits:
            continue
        if port == clock_pin and gates:
            controls.append(("clock gate" if tainted_gate(netlist, gates, tainted) else "clock", hits[0]))
        else:
            controls.append((port, hits[0]))

    flagged = defaultdict(list)
    for index, bit_cleared in enumerate(cleared):
        counts["flop bits"] += 1
        data = [(port, connections[port][index]) for port in DATA_PINS if port in connections]
        if all(constant(bit) for _, bit in data) and not controls:
            counts["constant"] += 1
            continue
        if bit_cleared:
            counts["cleared"] += 1
            continue
        counts["not cleared"] += 1
        hits = [(port, bit) for port, bit in data if bit in tainted] + controls
        if hits:
            counts["loads"] += 1
            flagged[tuple(sorted({port for port, _ in hits}))].append((index, hits[0][1]))

    register, offset = register_name(netlist, name, cell)
    loads = []
    for pins, bits in flagged.items():
        if closed and "D" in pins:
            pins += ("D with its clock gate shut in reset",)
            pins = tuple(pin for pin in pins if pin != "D")
        loads.append({"name": register, "bits": [index + offset for index, _ in bits], "pins": pins,
                      "path": path_names(netlist, origin, bits[0][1])})
    return loads


def judge(args, modules, held, mode):
    netlist = Netlist(modules, args.top, pattern_regex(args.clock_gate), pattern_regex(args.macro))
    reset = netlist.module["netnames"].get(args.reset)
    if reset is None or not all(isinstance(bit, int) for bit in reset["bits"]):
        raise CheckError(f"no driven net {args.reset} in {args.top}")
    for net in mode:
        if net not in netlist.module["netnames"]:
            raise CheckError(f"[mode] net {net} is not in {args.top}")
    origin = netlist.fan_out(reset["bits"])
    tainted = origin.keys()

    counts = defaultdict(int)
    loads = []
    for name, cell in netlist.cells.items():
        if netlist.kind[name] == "macro":
            counts["macros"] += 1
            load = judge_macro(netlist, name, cell, tainted, origin)
            if load:
                counts["macro loads"] += 1
                loads.append(load)
        elif netlist.kind[name] == "flop":
            loads += judge_flop(netlist, name, cell, held["cells"], tainted, origin, counts)
    if counts["flop bits"] == 0:
        raise CheckError(f"no flops found in {args.top}")
    return netlist, counts, loads


# REPORT

def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def bit_ranges(bits):
    bits = sorted(set(bits))
    spans = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        spans.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ",".join(reversed(spans))


def index_ranges(values):
    values = sorted(set(values))
    if len(values) > 1 and values == list(range(values[0], values[-1] + 1)):
        return f"{values[0]}..{values[-1]}"
    return ",".join(str(value) for value in values)


def grouped(loads):
    """Loads that differ only in array indices, one line each."""
    groups = {}
    for load in loads:
        shape = re.sub(r"\[\d+\]", "[#]", load["name"])
        pins = tuple(re.sub(r"gate \S+", "gate", pin) for pin in load["pins"])
        bits = bit_ranges(load["bits"]) if load["bits"] is not None else None
        group = groups.setdefault((shape, bits, pins), {"indices": [], "bits": 0, "first": load})
        group["indices"].append([int(value) for value in re.findall(r"\[(\d+)\]", load["name"])])
        group["bits"] += len(load["bits"]) if load["bits"] is not None else 0

    lines = []
    for (shape, bits, pins), group in sorted(groups.items()):
        count = len(group["indices"])
        name = shape
        for position in range(shape.count("[#]")):
            name = name.replace("[#]", "[" + index_ranges([indices[position] for indices in group["indices"]]) + "]", 1)
        if bits is None:
            size = plural(count, "macro")
        else:
            if group["bits"] > count:
                name += f"[{bits}]"
            size = plural(group["bits"], "bit") + (f" in {count} registers" if count > 1 else "")
        pins = group["first"]["pins"] if count == 1 else pins
        lines.append((name, size, ", ".join(pins), group["first"]["path"]))
    return lines


def report(args, files, netlist, counts, loads, entries):
    print(f"top {args.top}, reset net {args.reset}, {plural(len(files), 'RTL file')}")
    for kind in ("clock gate", "macro", "logic"):
        cells = netlist.library.get(kind)
        if cells:
            listing = ", ".join(f"{count} {cell_type}" for cell_type, count in sorted(cells.items()))
            print(f"library cells taken as {kind}: {listing}")
    print(f"flop bits {counts['flop bits']}: cleared {counts['cleared']}, constant {counts['constant']}, "
          f"not cleared {counts['not cleared']}, of which {counts['loads']} load from {args.reset}")
    print(f"macros {counts['macros']}, of which {counts['macro loads']} load from {args.reset}")

    unlisted = []
    for load in loads:
        for entry in entries:
            used = [name for name, pattern in zip(entry["names"], entry["patterns"]) if pattern.match(load["name"])]
            if used:
                entry["matched"].append(load)
                entry["used"].update(used)
                break
        else:
            unlisted.append(load)

    failed = False
    print(f"allow-list {args.allow}")
    for entry in entries:
        matched = entry["matched"]
        label = ", ".join(entry["names"])
        if len(label) > 64:
            label = label[:61] + "..."
        if not matched:
            failed = True
            print(f"  UNUSED ENTRY                   {label}")
            continue
        registers = [load for load in matched if load["bits"] is not None]
        figures = []
        if registers:
            bits = sum(len(load["bits"]) for load in registers)
            figures.append(f"{plural(bits, 'bit')} in {plural(len({load['name'] for load in registers}), 'register')}")
        if len(registers) < len(matched):
            figures.append(plural(len(matched) - len(registers), "macro"))
        print(f"  {', '.join(figures):<30} {label}")
        for name in entry["names"]:
            if name not in entry["used"]:
                failed = True
                print(f"  UNUSED NAME    {name}")

    if unlisted:
        failed = True
        print(f"loads from {args.reset} that the allow-list does not name:")
        for name, size, pins, path in grouped(unlisted):
            print(f"  UNLISTED {name}  {size}  by {pins}")
            print(f"           from {path}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", default="aurillac_vpr")
    parser.add_argument("--reset", default="rst", metavar="NET", help="the core reset net of the top module")
    parser.add_argument("--files", "-f", nargs="+", default=[str(ROOT / "rtl")],
                        help="RTL files, or folders whose .sv files are read (default: rtl)")
    parser.add_argument("--allow", default=str(ROOT / "scripts" / "reset_loads.toml"), metavar="FILE",
                        help="allow-list (default: scripts/reset_loads.toml)")
    parser.add_argument("--liberty", nargs="+", help="Liberty of the library cells and macros (default: the kit's)")
    parser.add_argument("--clock-gate", default="ICG*", help="clock gate cell pattern")
    parser.add_argument("--macro", default="fakeregfile_*", help="macro cell pattern")
    parser.add_argument("--work", help="folder for the yosys script, log and netlists (default: a temporary one)")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if the check runs and finds an unlisted load or an unused entry")
    args = parser.parse_args()

    try:
        files = rtl_files(args.files)
        libraries = liberty_files(args.liberty)
        mode, entries = read_allow_list(args.allow)
        if args.work:
            os.makedirs(args.work, exist_ok=True)
            modules, held = elaborate(args, files, libraries, mode, args.work)
        else:
            with tempfile.TemporaryDirectory(prefix="reset_loads_") as work:
                modules, held = elaborate(args, files, libraries, mode, work)
        netlist, counts, loads = judge(args, modules, held, mode)
        failed = report(args, files, netlist, counts, loads, entries)
    except CheckError as error:
        print(f"RESET LOADS error: {error}")
        print("RESET LOADS FAIL")
        return 1
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("RESET LOADS FAIL")
        return 1

    if args.expect_failure:
        print("RESET LOADS PASS, the check failed as it must" if failed
              else "RESET LOADS FAIL, the check passed an input that must fail")
        return 0 if failed else 1
    print("RESET LOADS FAIL" if failed else "RESET LOADS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
