#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift_sim import flavor_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "xprop" / "xprop_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs from an all-X start.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat netlist (Verilog)")
    source.add_argument("--rtl", nargs="*", help="RTL files; none given takes every file of rtl/")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="*", default=[str(ROOT / "rtl" / "sim" / "fakeregfile_64x64.v"),
                                                        str(ROOT / "rtl" / "sim" / "fakeregfile_128x64.v")])
    parser.add_argument("--work", default=str(ROOT / "build" / "testmode" / "xprop"))
    parser.add_argument("--simulator", default=os.environ.get("SIM"),
                        help="command of a four-state simulator that compiles and runs at once")
    args = parser.parse_args()

    # A two-state simulator resolves every unknown to a value, so it would
    # pass this check whatever the design does.
    if not args.simulator or args.simulator.split()[0].endswith("verilator"):
        print("XPROP FAIL: a four-state simulator command is needed (--simulator or SIM)")
        return 1

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    if args.netlist:
        design = [Path(args.netlist).resolve()]
    else:
        design = [Path(path).resolve() for path in args.rtl] if args.rtl else sorted((ROOT / "rtl").glob("*.sv"))
    sources = [BENCH, timescale] + design + flavor_models(args.cells, work) + [Path(path).resolve() for path in args.macros]
    file_list = work / "xprop_tb.f"
    file_list.write_text("\n".join(str(path) for path in sources) + "\n")

    command = shlex.split(args.simulator) + ["--top", "xprop_tb", "-f", str(file_list)]
    print("XPROP design:", args.netlist or "RTL")
    print("XPROP running:", " ".join(command))
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "xprop_tb.log").write_text(output)
    for line in output.splitlines():
        if line.startswith("XPROP"):
            print(line)
    if result.returncode != 0 or "XPROP PASS" not in output:
        if "XPROP FAIL" not in output:
            print(output[-2000:])
            print("XPROP FAIL: the simulation ended without a verdict, see", work / "xprop_tb.log")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
