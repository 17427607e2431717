#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
PORTS = {
    "lane": ["lane_in_data[0]", "lane_out_data[511]"],
    "issue": ["issue_lmul[1]", "issue_ready"],
    "register": ["reg_addr[0]", "reg_rdata[0]"],
    "scan": ["scan_in[4]", "scan_out[12]", "scan_phase[0]"],
}
REGISTER_INPUTS = ["reg_req", "reg_write"] + [f"reg_addr[{bit}]" for bit in range(6)] + \
    [f"reg_wdata[{bit}]" for bit in range(32)]
ISSUE_INPUTS = ["issue_valid"] + [f"issue_op[{bit}]" for bit in range(4)] + [f"issue_sew[{bit}]" for bit in range(2)] + \
    [f"issue_lmul[{bit}]" for bit in range(2)] + [f"issue_vd[{bit}]" for bit in range(5)]
DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay "
    r"-reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$"
)


def statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def write_wrapper(netlist, design, path):
    text = open(netlist).read()
    header = re.search(rf"^module {design}\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M):
        if name in names and name not in declarations:
            declarations[name] = f"{direction} {width} {name};".replace("  ", " ")
    lines = [f"module {design}_wrapper ({', '.join(names)});"]
    lines += [f"  {declarations[name]}" for name in names]
    lines.append(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def references(model_sdc):
    found = set()
    for statement in statements(model_sdc):
        match = DELAY.match(statement)
        if match:
            found.add((match.group(3), match.group(5)))
    return sorted(found)


def write_wrapper_sdc(model_sdc, design, latencies, path):
    """The model's constraints on the wrapper's ports. A budget from a
    register's clock arrival becomes one from the clock port, and a budget
    on a group clock of shift becomes a four-cycle path of the test clock,
    since the model relates every arc to clk. The derates stay, because the
    model's delay arcs are written without them."""
    port_clocks = {}
    generated = {}
    for statement in statements(model_sdc):
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", statement)
        if match:
            port_clocks[match.group(2)] = match.group(1)
    for statement in statements(model_sdc):
        match = re.match(r"create_generated_clock -name (\S+) .*-source \[get_ports \{(\S+)\}\]", statement)
        if match:
            generated[match.group(1)] = port_clocks[match.group(2)]

    lines = [f"current_design {design}_wrapper"]
    multicycle = []
    for statement in statements(model_sdc):
        command = statement.split()[0]
        match = DELAY.match(statement)
        if match:
            command, delay, clock, side, pin, ports = match.groups()
            early, late = latencies[(clock, pin)]
            if command == "set_input_delay":
                delay = float(delay) + (late if side == "-max" else early)
            else:
                delay = float(delay) - (early if side == "-max" else late)
            if clock in generated:
                multicycle.append(("-from" if command == "set_input_delay" else "-to", ports))
                clock = generated[clock]
            lines.append(f"{command} {delay:.3f} -clock [get_clocks {{{clock}}}] {side} -add_delay {ports}")
            continue
        if command in ("current_design", "create_generated_clock"):
            continue
        if "get_pins" in statement or any(re.search(rf"\b{name}\b", statement) for name in generated):
            continue
        lines.append(statement)
    for direction, ports in multicycle:
        lines.append(f"set_multicycle_path 4 -setup {direction} {ports}")
        lines.append(f"set_multicycle_path 3 -hold {direction} {ports}")
    Path(path).write_text("\n".join(lines) + "\n")


def run_side(pnr, script, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(pnr) + [str(script)], env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"timing session failed, see {log}")


def read_result(path):
    latencies = {}
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "latency":
            latencies[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "slack":
            slacks[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
        elif fields[0] == "register":
            slacks[(fields[1], "register")] = fields[2] if fields[2] in ("none", "unloaded") else float(fields[2])
    return latencies, slacks


def driven_ports(model_sdc, ports):
    """Register inputs that the model's constraints give a driver or an input
    transition, which the hold report must not have."""
    found = set()
    for statement in statements(model_sdc):
        if not statement.startswith(("set_driving_cell", "set_input_transition")):
            continue
        if "all_inputs" in statement:
            found.update(ports)
        for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", statement):
            for pattern in group.strip("{}").split():
                found.update(port for port in ports if port == pattern or ("*" in pattern and fnmatch.fnmatchcase(
                    port, pattern.replace("[", "[[]"))))
    return sorted(found)


def register_hold(slacks, driven, ports=None, label="REGISTER"):
    """Table of each register input's hold slack in every mode and corner,
    and the verdict on the worst miss. A loaded port without a hold path
    fails, and a port without a load has nothing to hold. A port that the
    constraints drive fails, since its slack is not the one asked for."""
    views = [(mode, corner) for mode in MODES for corner in CORNERS]
    lines = ["register input hold slack on the block, no port driver, ps",
             f"{'port':16s}" + "".join(f"{mode + ' ' + corner:>15s}" for mode, corner in views)]
    untimed = []
    timed = []
    for port in ports or REGISTER_INPUTS:
        cells = []
        for mode, corner in views:
            slack = slacks[(mode, corner)][(port, "register")]
            if port in driven[(mode, corner)]:
                slack = "driven"
            if slack in ("none", "driven"):
                untimed.append((port, mode, corner, slack))
            elif slack != "unloaded":
                timed.append((slack, port, mode, corner))
            cells.append(f"{slack if isinstance(slack, str) else format(slack, '.1f'):>15s}")
        lines.append(f"{port:16s}" + "".join(cells))
    worst = min(timed, default=None)
    if untimed:
        lines.append(f"{label} INPUT HOLD FAIL: " + "{} {} {} {}".format(*untimed[0]))
    elif worst is None:
        lines.append(f"{label} INPUT HOLD FAIL: no input has a hold path")
    elif worst[0] < 0:
        lines.append(f"{label} INPUT HOLD FAIL: {worst[1]} {worst[2]} {worst[3]} {worst[0]:.1f}")
    else:
        lines.append(f"{label} INPUT HOLD PASS: least slack {worst[0]:.1f} ps at {worst[1]} {worst[2]} {worst[3]}")
    return lines, lines[-1].startswith(f"{label} INPUT HOLD PASS")


def main():
    parser = argparse.ArgumentParser(description="Times port paths on the routed block and on its Liberty models.")
    parser.add_argument("--views", required=True, help="folder of the final views")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="command line of the place-and-route tool")
    parser.add_argument("--optimism", type=float, default=1.0, help="most that a model's slack may exceed the block's, ps")
    parser.add_argument("--rounding", type=float, default=0.5, help="allowance for the reports' rounding, ps")
    parser.add_argument("--require-register-hold", action="store_true",
                        help="fail unless every register input meets hold on the block")
    args = parser.parse_args()
    if not args.pnr:
        sys.exit("no place-and-route command: give --pnr or PNR")

    design = os.environ.get("DESIGN", "aurillac_vpr")
    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().with_suffix(".tcl")
    wrapper = work / "wrapper.v"
    write_wrapper(views / "final.v", design, wrapper)
    ports = [port for group in PORTS.values() for port in group]
    group_of = {port: group for group, members in PORTS.items() for port in members}

    rows = []
    spread = {}
    register_slacks = {}
    driven = {}
    for mode in MODES:
        for corner in CORNERS:
            view = f"{mode}_{corner}"
            model_sdc = views / f"final_{view}_model.sdc"
            driven[(mode, corner)] = driven_ports(model_sdc, REGISTER_INPUTS + ISSUE_INPUTS)
            environment = dict(
                os.environ,
                MODEL_CHECK_VIEWS=str(views),
                MODEL_CHECK_MODE=mode,
                MODEL_CHECK_CORNER=corner,
                MODEL_CHECK_PORTS=" ".join(f"{{{port}}}" for port in ports),
                MODEL_CHECK_REGISTER_INPUTS=" ".join(f"{{{port}}}" for port in REGISTER_INPUTS + ISSUE_INPUTS),
            )
            block_result = work / f"{view}_block.tsv"
            environment.update(
                MODEL_CHECK_SIDE="block",
                MODEL_CHECK_RESULT=str(block_result),
                MODEL_CHECK_REFERENCES=" ".join(f"{clock} {{{pin}}}" for clock, pin in references(model_sdc)),
            )
            run_side(args.pnr, script, environment, work / f"{view}_block.log")
            latencies, block = read_result(block_result)
            register_slacks[(mode, corner)] = block
            spread[(mode, corner)] = max(late - early for early, late in latencies.values())

            wrapper_sdc = work / f"{view}_wrapper.sdc"
            write_wrapper_sdc(model_sdc, design, latencies, wrapper_sdc)
            model_result = work / f"{view}_model.tsv"
            environment.update(
                MODEL_CHECK_SIDE="model",
                MODEL_CHECK_RESULT=str(model_result),
                MODEL_CHECK_WRAPPER=str(wrapper),
                MODEL_CHECK_SDC=str(wrapper_sdc),
            )
            run_side(args.pnr, script, environment, work / f"{view}_model.log")
            _, model = read_result(model_result)
            for port in ports:
                for check in ("setup", "hold"):
                    rows.append((mode, corner, group_of[port], port, check, block[(port, check)], model[(port, check)]))

    worst = 0.0
    failures = 0
    print(f"{'mode':8s}{'corner':7s}{'port':20s}{'check':6s}{'block ps':>10s}{'model ps':>10s}{'diff ps':>9s}")
    for mode, corner, group, port, check, block_slack, model_slack in rows:
        if block_slack is None and model_slack is None:
            continue
        if block_slack is None or model_slack is None:
            failures += 1
            print(f"{mode:8s}{corner:7s}{port:20s}{check:6s}{str(block_slack):>10s}{str(model_slack):>10s}   one side has no path")
            continue
        # The block credits clock reconvergence between a launching register
        # and the reference register of its port budget, which the model
        # can't. That credit is at most the early-late spread of the
        # reference register's clock path, so the model may read that much
        # short but never over.
        pessimism = spread[(mode, corner)] + args.rounding
        difference = model_slack - block_slack
        worst = max(worst, abs(difference))
        outside = not -pessimism <= difference <= args.optimism
        failures += outside
        print(f"{mode:8s}{corner:7s}{port:20s}{check:6s}{block_slack:10.1f}{model_slack:10.1f}{difference:9.1f}"
              f"{'   outside -' + format(pessimism, '.1f') + ' to +' + format(args.optimism, '.1f') if outside else ''}")
    passed = failures == 0
    bounds = ", ".join(f"{mode} {corner} -{value + args.rounding:.1f}" for (mode, corner), value in spread.items())
    print(f"MODEL CHECK {'PASS' if passed else 'FAIL'}: largest difference {worst:.1f} ps, "
          f"{failures} paths outside or unmatched; most a model may read short: {bounds}; over: +{args.optimism:.1f}")
    register_lines, register_passed = register_hold(register_slacks, driven)
    # The issue port's inputs, which release 1.3's ECO taps, are reported
    # the same way. Their verdict is for the record and fails nothing.
    issue_lines, _ = register_hold(register_slacks, driven, ISSUE_INPUTS, "ISSUE")
    register_lines = issue_lines[:1] and [line.replace("register input", "issue input") for line in issue_lines] + [""] + register_lines
    print()
    print("\n".join(register_lines))
    if args.require_register_hold and not register_passed:
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
