#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import tomllib

from hold_buffers import lef_cells, read_def

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = [
    "clock-tree buffers",
    "clock gates",
    "flops and latches",
    "combinational logic",
    "hold buffers",
    "other buffers",
    "spares and ties",
    "physical cells",
    "macros",
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
DELAY_CELL = re.compile(r"^HB\d")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv)")
HOLD_NAME = re.compile(r"^(hold|test_hold)")
SPARE_NAME = re.compile(r"^spare_")
# names that repair, port buffering and the final mend give their cells
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|input|output|wire|split|max_cap|max_length|fanout|gate_clone|slew_mend)\d")
# names that synthesis gives (flat numbered cells and cells of named
# registers), and logic that repair maps again
SYNTH_NAME = re.compile(r"^(_\d+_|.*\$.*|.*\.\S+|remap\d+)$")

BIT = re.compile(r"\[\d+\]")
CELL_SUFFIX = re.compile(r"\$_\w+_$")


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            try:
                power = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power field is no number")
            rows.append((fields[index["instance"]], fields[index["cell"]], *power))
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_activity(path):
    """{pin: (toggles per second, duty)} from the sign-off command's annotation."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            # the annotation's own loop follows the table
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number} is not an activity line")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
        else:
            fail(f"{path} ends without the annotation loop")
    return activity


def read_activity_table(path):
    """{pin: (toggles per second, duty)} from the flow's own estimate."""
    activity = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "density", "duty"]:
            fail(f"{path} has the columns {header}, not pin, density and duty")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                fail(f"{path} line {number} is not an activity row")
    return activity


def classify(name, master, cells):
    if master in cells and cells[master][1]:
        return "macros"
    if PHYSICAL.match(master):
        return "physical cells"
    if SPARE_NAME.match(name):
        return "spares and ties"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if SEQUENTIAL.match(master):
        return "flops and latches"
    if HOLD_NAME.match(name) or DELAY_CELL.match(master):
        return "hold buffers"
    if CLOCK_TREE_NAME.match(name):
        if not BUFFER.match(master):
            return None
        return "clock-tree buffers"
    if REPAIR_NAME.match(name):
        if not BUFFER.match(master):
            return None
        return "other buffers"
    if SYNTH_NAME.match(name):
        return "combinational logic"
    return None


def unit_of_register(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    unit = parts[0]
    if unit.startswith("g_") and len(parts) > 2:
        unit = BIT.sub("", unit) + "." + parts[1]
    return BIT.sub("", unit)


def cell_units(components, ports, nets, cells, classes):
    """Each cell's unit: a register's own, else the commonest among its loads."""
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        sinks = []
        driver = None
        for inst, pin in pins:
            if inst == "PIN":
                if ports.get(pin) != "INPUT":
                    sinks.append(("PIN", pin))
                continue
            direction = cells[components[inst]][2].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver = inst
            else:
                sinks.append((inst, pin))
        if driver is not None:
            loads[driver].extend(sinks)

    units = {}
    for inst, kind in classes.items():
        if kind in ("flops and latches", "macros", "clock gates"):
            units[inst] = unit_of_register(inst)

    expanded = set()
    for start in classes:
        stack = [start]
        while stack:
            inst = stack[-1]
            if inst in units:
                stack.pop()
                continue
            pending = [load for load, _ in loads[inst] if load != "PIN" and load not in units and load not in expanded]
            if pending and inst not in expanded:
                expanded.add(inst)
                stack.extend(pending)
                continue
            expanded.add(inst)
            votes = collections.Counter()
            for load, _ in loads[inst]:
                unit = "ports" if load == "PIN" else units.get(load)
                if unit is not None and unit != "unloaded":
                    votes[unit] += 1
            units[inst] = votes.most_common(1)[0][0] if votes else "unloaded"
            stack.pop()
    return units


def bank_of(name):
    return BIT.sub("", CELL_SUFFIX.sub("", name))


def main():
    parser = argparse.ArgumentParser(description="Power of a layout by class of cell and by unit, and each "
                                     "register bank's clock rate against its data rate.")
    parser.add_argument("run", help="the sign-off command's output folder of the design")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the run read")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells; repeat for each file")
    parser.add_argument("--limits", required=True, help="locked limits with the [power] table of macro figures")
    parser.add_argument("--period-ns", type=float, default=1.0, help="period of the core clock")
    parser.add_argument("--banks", type=int, default=30, help="register banks listed, largest power first")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the breakdown fails")
    args = parser.parse_args()

    if args.expect_failure:
        return expect_failure(args)

    rows = read_instances(f"{args.run}/power/instances.tsv")
    if os.path.exists(f"{args.run}/activity/activity.tsv"):
        activity = read_activity_table(f"{args.run}/activity/activity.tsv")
    else:
        activity = read_activity(f"{args.run}/activity/activity.tcl")
    cells = lef_cells(args.lef)
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    components, ports, nets = read_def(args.def_file)
    components = {name.replace("\\", ""): master for name, master in components.items()}
    nets = {net: [(inst.replace("\\", ""), pin) for inst, pin in pins] for net, pins in nets.items()}

    # CLASSES
    classes = {}
    for name, master, *_ in rows:
        kind = classify(name, master, cells)
        if kind is None:
            fail(f"instance {name} ({master}) fits no class")
        classes[name] = kind
    missing = set(components) - set(classes)
    if missing:
        fail(f"{len(missing)} instances of the DEF have no power row, such as {sorted(missing)[0]}")

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, master, internal, switching, leakage, total in rows:
        entry = by_class[classes[name]]
        entry[0] += 1
        entry[1] += internal + switching
        entry[2] += leakage
        entry[3] += total
    fixed = 0.0
    for name, master, *_ in rows:
        if classes[name] == "macros":
            if master not in macro_mw:
                fail(f"macro {master} has no figure in {args.limits}")
            fixed += macro_mw[master] * 1e-3

    standard = sum(entry[3] for kind, entry in by_class.items() if kind != "macros")
    macros = by_class["macros"][3] + fixed
    print(f"POWER BY CLASS ({args.run}, TT, mW)")
    print(f"  {'class':22} {'cells':>7} {'dynamic':>8} {'leakage':>8} {'total':>8}")
    for kind in CLASSES:
        count, dynamic, leakage, total = by_class[kind]
        if kind == "macros":
            print(f"  {kind:22} {count:7d} {dynamic * 1e3:8.3f} {leakage * 1e3:8.3f} {total * 1e3:8.3f}"
                  f"  (+ {fixed * 1e3:.3f} fixed figure)")
        else:
            print(f"  {kind:22} {count:7d} {dynamic * 1e3:8.3f} {leakage * 1e3:8.3f} {total * 1e3:8.3f}")
    leakage_standard = sum(entry[2] for kind, entry in by_class.items() if kind != "macros")
    print(f"  standard-cell leakage          {leakage_standard * 1e3:.3f} mW")
    print(f"  standard cells {standard * 1e3:.3f} mW, macros {macros * 1e3:.3f} mW, "
          f"total {(standard + macros) * 1e3:.3f} mW")

    # UNITS
    units = cell_units(components, ports, nets, cells, classes)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, master, internal, switching, leakage, total in rows:
        kind = classes[name]
        if kind in ("physical cells", "spares and ties"):
            continue
        unit = units.get(name, "unloaded")
        if kind in ("clock-tree buffers",):
            unit = "clock tree"
        by_unit[unit][kind] += total
        by_unit[unit]["all"] += total
    print()
    print("POWER BY UNIT (mW; clock-tree buffers apart, other cells by the unit that they feed)")
    print(f"  {'unit':22} {'all':>8} {'flops':>8} {'gates':>8} {'logic':>8} {'hold':>8} {'buffers':>8} {'macros':>8}")
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["all"]):
        print(f"  {unit:22} {entry['all'] * 1e3:8.3f} {entry['flops and latches'] * 1e3:8.3f} "
              f"{entry['clock gates'] * 1e3:8.3f} {entry['combinational logic'] * 1e3:8.3f} "
              f"{entry['hold buffers'] * 1e3:8.3f} {entry['other buffers'] * 1e3:8.3f} {entry['macros'] * 1e3:8.3f}")

    # REGISTER BANKS
    cycle_rate = 1e9 / args.period_ns
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, master, internal, switching, leakage, total in rows:
        if classes[name] != "flops and latches":
            continue
        clock = activity.get(f"{name}.CLK")
        data = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if clock is None or data is None:
            if master.startswith("DLL"):
                continue
            fail(f"register {name} has no clock or output activity")
        entry = banks[bank_of(name)]
        entry[0] += 1
        entry[1] += clock[0] / 2 / cycle_rate
        entry[2] += data[0] / cycle_rate
        entry[3] += total
    flops = sum(entry[0] for entry in banks.values())
    edges = sum(entry[1] for entry in banks.values())
    changes = sum(entry[2] for entry in banks.values())
    idle = sum(entry[0] for entry in banks.values() if entry[1] == 0)
    print()
    print(f"REGISTER BANKS: {len(banks)} banks, {flops} flops, clock edge on {edges / flops:.1%} of cycles, "
          f"output change on {changes / flops:.1%}, useful edges {changes / edges:.1%}")
    print(f"  {'bank':46} {'flops':>6} {'clock':>6} {'data':>6} {'mW':>7} {'idle edges mW':>14}")
    listed = sorted(banks.items(), key=lambda item: -item[1][3] * (1 - min(1.0, item[1][2] / max(item[1][1], 1e-9))))
    for bank, (count, clock, data, power) in listed[:args.banks]:
        useless = power * (1 - min(1.0, data / clock)) if clock else 0.0
        print(f"  {bank:46} {count:6d} {clock / count:6.1%} {data / count:6.1%} {power * 1e3:7.3f} {useless * 1e3:14.3f}")
    print(f"  ({idle} flops take no clock edge in the run)")
    print("POWER BREAKDOWN PASS")


def expect_failure(args):
    """The bad inputs of the test cases: an unknown instance and a missing column."""
    import subprocess
    import tempfile

    with tempfile.TemporaryDirectory() as folder:
        for case in ("unknown_instance", "missing_column"):
            source = f"{args.run}/power/instances.tsv"
            target = f"{folder}/{case}/power"
            subprocess.run(["mkdir", "-p", target, f"{folder}/{case}/activity"], check=True)
            subprocess.run(["ln", "-s", f"{__import__('os').path.abspath(args.run)}/activity/activity.tcl",
                            f"{folder}/{case}/activity/activity.tcl"], check=True)
            with open(source) as handle, open(f"{target}/instances.tsv", "w") as out:
                header = handle.readline()
                if case == "missing_column":
                    out.write(header.replace("leakage_w", "leak_w"))
                else:
                    out.write(header)
                    out.write("mystery_1\tBUFx2_ASAP7_75t_R\t1e-6\t0\t0\t1e-6\n")
                out.write(handle.read())
            command = [sys.executable, __file__, f"{folder}/{case}", "--def", args.def_file, "--limits", args.limits]
            for lef in args.lef:
                command += ["--lef", lef]
            result = subprocess.run(command, capture_output=True, text=True)
            verdict = [line for line in result.stdout.splitlines() if "POWER BREAKDOWN" in line]
            print(f"{case}: {verdict[-1] if verdict else 'no verdict'}")
            if result.returncode == 0 or not verdict or "FAIL" not in verdict[-1]:
                print("POWER BREAKDOWN CHECK FAIL: a bad input passed")
                sys.exit(1)
    print("POWER BREAKDOWN CHECK PASS: both bad inputs failed")


if __name__ == "__main__":
    main()
