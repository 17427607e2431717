#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REFERENCE = "INVx1"
LEAKAGE_RATIO_LIMIT = 2.0  # simulated against Liberty leakage, either way
SUPPLY_CURRENT_NOISE = 3e-11  # amperes, solver resolution of the VDD current
GATE_OFFSET_LIMIT = 1e-6  # volts from a rail


def fail(message):
    print(f"DECAP FIGURES FAIL: {message}")
    sys.exit(1)


# KIT FILES

def kit_file(folder, pattern):
    matches = sorted(folder.glob(pattern))
    if not matches:
        fail(f"no {pattern} in {folder}")
    return matches[-1]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_conditions(text):
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        fail("Liberty file has no nom_voltage or nom_temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def liberty_leakage(text, cell, when):
    """Leakage power (pW) of one state of a cell, on its VDD pin."""
    start = text.find(f"cell ({cell})")
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    groups = re.findall(r"leakage_power \(\) \{(.*?)\}", body, re.S)
    for group in groups:
        value = re.search(r"value\s*:\s*([-\d.eE+]+)", group)
        state = re.search(r'when\s*:\s*"([^"]*)"', group)
        if value and state and state.group(1) == when and "related_pg_pin : VDD" in group:
            return float(value.group(1))
    return None


def lef_sizes(text):
    site = re.search(r"^SITE\s+\S+.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not site:
        fail("cell LEF defines no site")
    macros = dict()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            macros[name] = (float(size.group(1)), float(size.group(2)))
    return float(site.group(1)), macros


# NETLIST

def logical_lines(text):
    lines = []
    for raw in text.splitlines():
        line = re.sub(r"(^|\s)\$.*", "", raw).rstrip()
        if not line.strip() or line.lstrip().startswith("*"):
            continue
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line.strip())
    return lines


def subcircuits(text):
    blocks = dict()
    current = None
    for line in logical_lines(text):
        keyword = line.split()[0].lower()
        if keyword == ".subckt":
            current = line.split()[1]
            blocks[current] = [line]
        elif keyword == ".ends" and current:
            blocks[current].append(".ends")
            current = None
        elif current:
            blocks[current].append(line)
    return blocks


def osdi_device(line):
    # The OSDI build of BSIM-CMG names its devices with N and has no W parameter.
    tokens = [token for token in line.split() if not token.lower().startswith("w=")]
    return "N" + " ".join(tokens)


def cell_text(blocks, cell):
    """The cell and every subcircuit that it calls, devices renamed for OSDI."""
    order = []
    pending = [cell]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        order.append(name)
        if name not in blocks:
            fail(f"subcircuit {name} of {cell} is not in the netlist")
        for line in blocks[name][1:]:
            if line[0] in "xX":
                pending.append(line.split()[-1])
    text = []
    for name in reversed(order):
        for line in blocks[name]:
            text.append(osdi_device(line) if line[0] in "mM" else line)
        text.append("")
    return "\n".join(text)


def devices(block):
    ports = {port.upper() for port in block[0].split()[2:]}
    for line in block[1:]:
        if line[0] in "mM":
            drain, gate, source, _, model = line.split()[1:6]
            yield ports, drain, gate, source, model.lower()


def gate_nodes(block):
    return sorted({gate.lower() for ports, _, gate, _, _ in devices(block) if gate.upper() not in ports})


def channel_nodes(block, voltage):
    """Start values for nodes tied to a rail through one channel."""
    levels = dict()
    for ports, drain, _, source, model in devices(block):
        rail, level = ("VSS", 0.0) if model.startswith("nmos") else ("VDD", voltage)
        for node, other in ((drain, source), (source, drain)):
            if other.upper() == rail and node.upper() not in ports:
                levels[node.lower()] = level
    return levels


# DECK

def write_deck(path, job, models, frequency):
    cell, block, body, _, voltage, temperature, is_decap = job
    connection = {"VDD": "vdd", "VSS": "vss", "A": "vss"}
    ports = [connection.get(port.upper(), port.lower()) for port in block[0].split()[2:]]
    lines = [
        f"{cell} supply leakage and capacitance",
        f".include {models}",
        "",
        body,
        f".temp {temperature}",
        # Currents on the VDD rail carry about 10 pA of rounding. The current tolerance is
        # set above that, or Newton iteration fails and the result comes from a transient.
        ".options abstol=1e-10",
        f"vsupply vdd 0 dc {voltage:g} ac 1",
        "vreturn vss 0 dc 0",
        f"xcell {' '.join(ports)} {cell}",
    ]
    if is_decap:
        levels = channel_nodes(block, voltage)
        lines.append(".nodeset " + " ".join(f"v(xcell.{node})={level:g}" for node, level in sorted(levels.items())))
    lines += [
        "",
        ".control",
        "op",
        "let supply = -i(vsupply)",
        "let return = i(vreturn)",
        "echo RESULT supply $&supply",
        "echo RESULT return $&return",
    ]
    for gate in gate_nodes(block) if is_decap else []:
        lines.append(f"let gate = v(xcell.{gate})")
        lines.append(f"echo RESULT gate {gate} $&gate")
    lines += [
        f"ac lin 1 {frequency} {frequency}",
        "let current_imag = imag(i(vsupply))",
        "echo RESULT current_imag $&current_imag",
        ".endc",
        ".end",
        "",
    ]
    path.write_text("\n".join(lines))


def run_deck(deck, timeout):
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, env=environment,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"ngspice ran past {timeout:g} s on {deck.name}"
    except OSError as error:
        return None, f"ngspice did not start: {error}"
    log = result.stdout + result.stderr
    deck.with_suffix(".log").write_text(log)

    # ngspice in batch mode exits 0 after a netlist or convergence error, so its log is read as well.
    errors = [line.strip() for line in log.splitlines() if re.match(r"\s*error", line, re.I)]
    if result.returncode or errors:
        return None, f"ngspice failed on {deck.name} (exit {result.returncode}): {' | '.join(errors[:2])}"
    if "Transient op started" in log:
        return None, f"no DC solution for {deck.name}, only the end of a transient start"
    values = {"gate": dict()}
    for line in log.splitlines():
        tokens = line.split()
        if not tokens or tokens[0] != "RESULT":
            continue
        try:
            if tokens[1] == "gate":
                values["gate"][tokens[2]] = float(tokens[3])
            else:
                values[tokens[1]] = float(tokens[2])
        except (ValueError, IndexError):
            return None, f"unreadable result in {deck.name}: {line.strip()}"
    missing = [name for name in ("supply", "return", "current_imag") if name not in values]
    if missing:
        return None, f"no {', '.join(missing)} in {deck.with_suffix('.log').name}"
    return values, None


def measure(job, args):
    cell, block, _, flavour, voltage, _, is_decap = job
    deck = args.work / f"{cell}.sp"
    write_deck(deck, job, args.models, args.frequency)
    values, error = run_deck(deck, args.timeout)
    if error:
        return cell, None, error

    # Leakage is read on VSS, the grounded rail, where the solver loses no precision.
    leakage = values["return"]
    if leakage <= 0.0:
        return cell, None, f"leakage {leakage:.3e} A is not positive"
    if abs(values["supply"] - leakage) > SUPPLY_CURRENT_NOISE:
        return cell, None, f"VDD current {values['supply']:.4e} A against VSS current {leakage:.4e} A"
    capacitance = -values["current_imag"] / (2.0 * math.pi * args.frequency)
    if capacitance <= 0.0:
        return cell, None, f"capacitance {capacitance:.3e} F is not positive"

    # The cross-coupled pair also has an all-off solution, so every gate must settle on a rail.
    if is_decap:
        if sorted(values["gate"]) != gate_nodes(block):
            return cell, None, "gate voltages missing from the ngspice log"
        offsets = {gate: min(abs(level), abs(level - voltage)) for gate, level in values["gate"].items()}
        worst = max(offsets, key=offsets.get)
        if offsets[worst] > GATE_OFFSET_LIMIT:
            return cell, None, f"gate {worst} is {offsets[worst]:.2e} V off the rail"
    return cell, {"leakage": leakage, "capacitance": capacitance, "flavour": flavour}, None


# MAIN

def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Leakage and supply capacitance of the kit's decap cells.")
    parser.add_argument("--work", type=Path, default=root / "build" / "decap_figures", help="folder for decks and logs")
    parser.add_argument("--flavours", nargs="+", choices=sorted(FLAVOURS), default=["R", "L", "SL"])
    parser.add_argument("--netlist", choices=["sp", "cdl"], default="sp", help="extracted (sp) or schematic (cdl)")
    parser.add_argument("--corner", choices=["TT", "SS", "FF"], default="TT")
    parser.add_argument("--frequency", type=float, default=1e9, help="AC analysis frequency, Hz")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds per ngspice run")
    args = parser.parse_args()

    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    args.models = PDK / "models" / "ngspice" / f"7nm_{args.corner}.pm"
    osdi = PDK / "models" / "osdi" / "bsimcmg.osdi"
    for path in (args.models, osdi):
        if not path.exists():
            fail(f"missing {path}")
    (args.work / ".spiceinit").write_text(f"osdi {osdi}\n")

    # Jobs per flavour
    jobs = []
    references = dict()
    sizes = dict()
    conditions = dict()
    for flavour in args.flavours:
        suffix = f"_ASAP7_75t_{flavour}"
        liberty = read_text(kit_file(FLOW_HOME / "platforms/asap7/lib/NLDM",
                                     f"asap7sc7p5t_INVBUF_{FLAVOURS[flavour]}_{args.corner}_nldm_*.lib*"))
        voltage, temperature = liberty_conditions(liberty)
        conditions[flavour] = (voltage, temperature)
        site_width, macros = lef_sizes(read_text(kit_file(FLOW_HOME / "platforms/asap7/lef",
                                                          f"asap7sc7p5t_28_{flavour}_1x_*.lef")))
        blocks = subcircuits(read_text(PDK / "netlist" / f"asap7sc7p5t_28_{flavour}.{args.netlist}"))
        decaps = sorted((name for name in blocks if name.startswith("DECAP") and name.endswith(suffix)),
                        key=lambda name: (int(re.match(r"DECAPx(\d+)", name).group(1)), name))
        if not decaps:
            fail(f"no decap cells for flavour {flavour} in the netlist")
        reference = REFERENCE + suffix
        references[reference] = liberty_leakage(liberty, reference, "(!A * Y)")
        if references[reference] is None:
            fail(f"no leakage for {reference} with A low in the Liberty file")
        for cell in decaps + [reference]:
            if cell not in macros:
                fail(f"{cell} is not in the cell LEF")
            width, height = macros[cell]
            sizes[cell] = (round(width / site_width), width * height)
            jobs.append((cell, blocks[cell], cell_text(blocks, cell), flavour, voltage, temperature,
                         cell != reference))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: measure(job, args), jobs))

    # Table
    failures = [(cell, error) for cell, _, error in outcomes if error]
    figures = {cell: result for cell, result, error in outcomes if not error}
    print(f"{args.corner} corner, {args.netlist} netlists, AC at {args.frequency / 1e9:g} GHz, decks in {args.work}")
    for flavour in args.flavours:
        voltage, temperature = conditions[flavour]
        print(f"{FLAVOURS[flavour]}: {voltage:.2f} V, {temperature:g} C from the {args.corner} Liberty file")
    header = (f"{'cell':24s} {'sites':>5s} {'area um2':>9s} {'leak pA':>9s} {'leak pW':>9s} {'cap fF':>8s}"
              f" {'fF/um2':>7s} {'pW/um2':>8s}")
    print(header)
    print("-" * len(header))
    for cell, *_ in jobs:
        if cell not in figures:
            continue
        result = figures[cell]
        sites, area = sizes[cell]
        voltage = conditions[result["flavour"]][0]
        current = result["leakage"] * 1e12
        power = current * voltage
        capacitance = result["capacitance"] * 1e15
        print(f"{cell:24s} {sites:5d} {area:9.5f} {current:9.2f} {power:9.2f} {capacitance:8.3f}"
              f" {capacitance / area:7.2f} {power / area:8.1f}")

    # Reference cell leakage
    print()
    for cell, liberty_power in references.items():
        if cell not in figures:
            continue
        voltage = conditions[figures[cell]["flavour"]][0]
        power = figures[cell]["leakage"] * voltage * 1e12
        ratio = power / liberty_power
        verdict = "agrees" if 1.0 / LEAKAGE_RATIO_LIMIT <= ratio <= LEAKAGE_RATIO_LIMIT else "DISAGREES"
        print(f"{cell} with A low: deck {power:.2f} pW, Liberty {liberty_power:.2f} pW, ratio {ratio:.3f}, {verdict}")
        if verdict != "agrees":
            failures.append((cell, f"leakage ratio {ratio:.3f} to Liberty is outside {LEAKAGE_RATIO_LIMIT:g}x"))

    for cell, error in failures:
        print(f"{cell}: {error}")
    status = "FAIL" if failures else "PASS"
    print(f"DECAP FIGURES {status}: {len(figures)} of {len(jobs)} cells measured, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
