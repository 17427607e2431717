#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(paths):
    """{master: (area in um2, is a block)} from LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            if size:
                sizes[name] = (float(size.group(1)) * float(size.group(2)), block)
    return sizes


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers against the cell area of a layout.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes; repeat for each file")
    parser.add_argument("--prefix", default="hold", help="start of the names that hold repair gives its buffers")
    parser.add_argument("--limit", type=float, default=8.0, help="highest hold buffer area, percent of cell area")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the limit is missed")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_masters = collections.Counter()
    for name, master in components(args.def_file):
        if master not in sizes:
            sys.exit(f"{master} of {name} is in none of the LEF files")
        area, block = sizes[master]
        if block or PHYSICAL.match(master):
            continue
        cell_area += area
        if name.lstrip("\\").startswith(args.prefix):
            hold_area += area
            hold_masters[master] += 1
    if not cell_area:
        sys.exit(f"{args.def_file}: no standard cells found")

    for master, count in hold_masters.most_common():
        print(f"{master:24s} {count:7d} {count * sizes[master][0]:9.2f} um2")
    share = 100.0 * hold_area / cell_area
    passed = share < args.limit
    print(f"hold buffers {sum(hold_masters.values())}, {hold_area:.1f} um2, {share:.2f} % of "
          f"{cell_area:.1f} um2 of cells, limit {args.limit:.1f} %: {'PASS' if passed else 'FAIL'}")
    if passed == args.expect_failure:
        if args.expect_failure:
            print("expected a failure on this input")
        sys.exit(1)


if __name__ == "__main__":
    main()
