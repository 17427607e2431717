#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Vt flavour by cell name suffix, as in the kit's libraries.
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_masters(path):
    """Name and master of every instance in a DEF (COMPONENTS) or a Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            sys.exit(f"{path}: no COMPONENTS section")
        pairs = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    else:
        pairs = [(name, master) for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", text, re.M)]
    return [(name.lstrip("\\"), master) for name, master in pairs]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a placed or routed design.")
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share, percent of cells")
    parser.add_argument("--spare-prefix", default="spare_", help="start of the names of spare cells and their tie cells")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the limit is missed")
    args = parser.parse_args()

    counts = collections.Counter()
    left_out = collections.Counter()
    for name, master in cell_masters(args.layout):
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match:
            continue
        physical = PHYSICAL.match(master)
        if physical:
            left_out[physical.group(1).lower()] += 1
        elif name.startswith(args.spare_prefix):
            left_out["spare"] += 1
        else:
            counts[FLAVOURS.get(match.group(1), match.group(1))] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"{args.layout}: no standard cells found")

    share = 100.0 * counts["SLVT"] / total
    print(f"left out: {left_out['spare']} spare and spare tie, {left_out['decap']} decap, {left_out['filler']} filler "
          f"and {left_out['tapcell']} tap cells")
    for flavour, count in sorted(counts.items()):
        print(f"{flavour:5s} {count:8d} {100.0 * count / total:6.2f} %")
    passed = share <= args.limit
    print(f"SLVT share {share:.2f} % of {total} cells, limit {args.limit:.1f} %: {'PASS' if passed else 'FAIL'}")
    if passed == args.expect_failure:
        if args.expect_failure:
            print("expected a failure on this input")
        sys.exit(1)


if __name__ == "__main__":
    main()
