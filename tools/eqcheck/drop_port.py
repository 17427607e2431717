#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into internal wires."""
import argparse
import re
import sys


def drop_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"no port {', '.join(missing)} in {top}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
