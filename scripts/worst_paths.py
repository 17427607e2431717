#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# Slack in the report is given to 0.1 ps, the figure in report.json to 1 fs.
TOLERANCE_NS = 0.00006
STAGES = 4


class ReportError(Exception):
    pass


def columns(header):
    """End of each numeric column, from the header of a path table."""
    ends = {}
    for name in ("Fanout", "Cap", "Slew", "Delay", "Time"):
        if name not in header:
            raise ReportError(f"no {name} column")
        ends[name] = header.index(name) + len(name)
    ends["Description"] = header.index("Description") if "Description" in header else None
    if ends["Description"] is None:
        raise ReportError("no Description column")
    return ends


def number(text):
    text = text.strip()
    return float(text) if text else None


def short_note(note):
    """'(input port clocked by clk)' as '(input port, clk)'."""
    if not note:
        return ""
    clock = re.search(r"clocked by (\S+?)\)", note)
    kind = "input port" if "input port" in note else "output port" if "output port" in note else "flop"
    return f"({kind}, {clock.group(1)})" if clock else f"({kind})"


def parse_path(block):
    """One path of a timing report, or ReportError."""
    start = re.search(r"^Startpoint:\s*(\S+)\s*(?:\n\s+)?(\(.*?\))?", block, re.M)
    end = re.search(r"^Endpoint:\s*(\S+)\s*(?:\n\s+)?(\(.*?\))?", block, re.M)
    group = re.search(r"^Path Group:\s*(.+)$", block, re.M)
    kind = re.search(r"^Path Type:\s*(\w+)", block, re.M)
    header = re.search(r"^Fanout.*Description\s*$", block, re.M)
    if not (start and end and group and kind and header):
        raise ReportError("path header is incomplete")
    ends = columns(header.group(0))

    rows = []
    for line in block[header.end():].splitlines():
        if not line.strip() or line.startswith("---"):
            continue
        time = number(line[ends["Delay"]:ends["Time"]])
        if time is None:
            continue
        rows.append({
            "delay": number(line[ends["Slew"]:ends["Delay"]]),
            "time": time,
            "text": line[ends["Time"]:].strip(),
        })

    def first(label):
        for index, row in enumerate(rows):
            if row["text"].startswith(label):
                return index, row["time"]
        raise ReportError(f"no '{label}' line")

    arrival_index, arrival = first("data arrival time")
    _, required = first("data required time")
    slack_match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack_match:
        raise ReportError("no slack line")
    slack = float(slack_match.group(1))
    expected = required - arrival if kind.group(1) == "max" else arrival - required
    if abs(expected - slack) > 0.00015:
        raise ReportError(f"slack {slack} does not follow from arrival {arrival} and required {required}")

    # The data path starts at the launching clock pin or the input delay.
    data = rows[:arrival_index]
    startpoint = start.group(1)
    begin = None
    for index, row in enumerate(data):
        described = row["text"].lstrip("^v ").strip()
        if described.startswith(startpoint + "/") or described.startswith(startpoint + " "):
            begin = index
            break
    if begin is None:
        raise ReportError(f"startpoint {startpoint} is not on the path")
    if begin > 0 and data[begin - 1]["text"].endswith("input external delay"):
        launch = data[begin - 2]["time"] if begin > 1 else 0.0
        stages = data[begin - 1:]
    else:
        launch = data[begin]["time"]
        stages = data[begin + 1:]
    if not stages:
        raise ReportError("the data path has no stages")

    return {
        "start": startpoint,
        "start_note": short_note(start.group(2)),
        "end": data[-1]["text"].lstrip("^v ").split()[0],
        "end_note": short_note(end.group(2)),
        "group": group.group(1).strip(),
        "launch": launch,
        "stages": [s for s in stages if s["delay"] is not None],
        "arrival": arrival,
        "required": required,
        "slack": slack,
        "status": slack_match.group(2),
    }


def worst_path(path):
    """Path with the least slack in a report, which must parse whole."""
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"^(?=Startpoint:)", text, flags=re.M)
    paths = []
    for index, block in enumerate(b for b in blocks if b.startswith("Startpoint:")):
        try:
            paths.append(parse_path(block))
        except ReportError as error:
            raise ReportError(f"{path}: path {index + 1}: {error}")
    if not paths:
        raise ReportError(f"{path}: no paths")
    return min(paths, key=lambda p: p["slack"])


def picoseconds(value):
    return f"{value * 1000:.1f}"


def describe(mode, check, corner, path):
    lines = [f"{mode} {check} at {corner}, group {path['group']}: slack {path['slack'] * 1000:+.1f} ps ({path['status']})",
             f"  start     {path['start']} {path['start_note']}".rstrip(),
             f"  end       {path['end']} {path['end_note']}".rstrip(),
             f"  launch    {picoseconds(path['launch'])} ps clock arrival"]
    largest = sorted(path["stages"], key=lambda s: -s["delay"])[:STAGES]
    width = max(len(picoseconds(s["delay"])) for s in largest)
    for index, stage in enumerate(s for s in path["stages"] if s in largest):
        label = "stages" if index == 0 else ""
        lines.append(f"  {label:9s} {picoseconds(stage['delay']):>{width}s} ps  {stage['text'].lstrip('^v ')}")
    lines.append(f"  arrival   {picoseconds(path['arrival'])} ps, required {picoseconds(path['required'])} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each mode from a sign-off folder.")
    parser.add_argument("signoff_dir", help="sign-off output folder, with report.json and timing/")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the folder cannot be read")
    args = parser.parse_args()

    lines = []
    errors = []
    summary = os.path.join(args.signoff_dir, "report.json")
    figures = {}
    if os.path.isfile(summary):
        with open(summary) as handle:
            for name, figure in json.load(handle).get("checks", {}).get("slack", {}).get("figures", {}).items():
                figures[name] = figure["value"]
    else:
        errors.append(f"{summary}: missing")

    # Modes are those that sign-off timed, as named in its slack figures.
    modes = sorted({m.group(1) for m in (re.match(r"setup_slack_(\w+)_[A-Z]+_ns$", n) for n in figures) if m},
                   key=lambda m: ["func", "shift", "capture"].index(m) if m in ("func", "shift", "capture") else 9)
    if figures and not modes:
        errors.append(f"{summary}: no slack figures by mode")

    for mode in modes:
        for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
            report = os.path.join(args.signoff_dir, "timing", mode, corner, f"{check}.rpt")
            try:
                path = worst_path(report)
            except ReportError as error:
                errors.append(str(error))
                continue
            figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            if figure is None:
                errors.append(f"{summary}: no {check} slack for {mode} at {corner}")
            elif abs(figure - path["slack"]) > TOLERANCE_NS:
                errors.append(f"{report}: worst slack {path['slack']} ns against {figure} ns in report.json")
            lines += describe(mode, check, corner, path) + [""]

    if lines:
        print("::\n")
        print("\n".join("  " + line if line else "" for line in lines).rstrip())
    for error in errors:
        print(f"ERROR {error}", file=sys.stderr)

    failed = bool(errors)
    if args.expect_failure:
        print("WORST PATHS " + ("FAIL as expected" if failed else "PASS on an input that must fail"))
        return 0 if failed else 1
    print(("WORST PATHS FAIL" if failed else "WORST PATHS PASS"), file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
