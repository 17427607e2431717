#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from group_count import join_aliases, read_def, read_verilog
from spare_cells import sort_spares

# Vt flavour by cell name suffix, as in the kit's libraries.
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_cells(path):
    """Every instance of a DEF or a Verilog netlist with its master and nets, the assigned names and the ports."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        if not re.search(r"^COMPONENTS \d+ ;", text, re.M):
            sys.exit(f"{path}: no COMPONENTS section")
        return read_def(text)
    return read_verilog(text)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a placed or routed design.")
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share, percent of cells")
    parser.add_argument("--spare-prefix", default="spare_", help="start of the names of spare cells and their tie cells")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the limit is missed")
    args = parser.parse_args()

    # A used spare counts as an ordinary cell.
    instances, aliases, ports = read_cells(args.layout)
    joined, port_nets = join_aliases(instances, aliases, ports)
    uses, faults = sort_spares(joined, args.spare_prefix, port_nets=port_nets)
    counts = collections.Counter()
    left_out = collections.Counter()
    for name, (master, _) in instances.items():
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match:
            continue
        physical = PHYSICAL.match(master)
        if physical:
            left_out[physical.group(1).lower()] += 1
        elif name.startswith(args.spare_prefix) and uses.get(name) != "used":
            left_out["spare"] += 1
        else:
            counts[FLAVOURS.get(match.group(1), match.group(1))] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"{args.layout}: no standard cells found")

    share = 100.0 * counts["SLVT"] / total
    print(f"left out: {left_out['spare']} spare and spare tie, {left_out['decap']} decap, {left_out['filler']} filler "
          f"and {left_out['tapcell']} tap cells")
    print(f"used spare cells counted: {sum(1 for use in uses.values() if use == 'used')}")
    for flavour, count in sorted(counts.items()):
        print(f"{flavour:5s} {count:8d} {100.0 * count / total:6.2f} %")
    for fault in faults:
        print(f"SLVT share FAIL: {fault}")
    passed = share <= args.limit and not faults
    print(f"SLVT share {share:.2f} % of {total} cells, limit {args.limit:.1f} %: {'PASS' if passed else 'FAIL'}")
    if passed == args.expect_failure:
        if args.expect_failure:
            print("expected a failure on this input")
        sys.exit(1)


if __name__ == "__main__":
    main()
