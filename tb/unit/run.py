#!/usr/bin/env python3
"""Build and run the unit benches of tb/unit in Verilator."""

import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]


def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    paths = [folder / name for name in KIT_MODELS]
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        sys.exit("missing cell models: " + " ".join(missing))
    return [str(path) for path in paths]


def run_bench(name, bench, build, threads):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "-j", str(threads),
               "--top-module", bench["top"], "-Mdir", str(folder / "obj")]
    command += ["+define+" + define for define in bench.get("defines", [])]
    command += ["-G" + parameter for parameter in bench.get("parameters", [])]
    command += bench.get("options", [])
    command += [str(ROOT / path) for path in bench["files"]] + kit_models()
    log = folder / "build.log"
    with open(log, "w") as handle:
        built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if built.returncode:
        return False, "build failed, see " + str(log)
    binary = folder / "obj" / ("V" + bench["top"])
    try:
        result = subprocess.run([str(binary)] + bench.get("plusargs", []), capture_output=True,
                                text=True, cwd=ROOT, timeout=bench.get("timeout", 300))
    except subprocess.TimeoutExpired:
        return False, "timed out"
    (folder / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    marked = [line for line in lines if "PASS" in line or "FAIL" in line]
    verdict = marked[-1].strip() if marked else "no verdict line"
    failed = result.returncode != 0 or "FAIL" in result.stdout or "%Error" in result.stdout
    passed = any("PASS" in line for line in lines)
    return passed and not failed, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--build", default=str(ROOT / "build/unit"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    benches = json.loads((ROOT / "tb/unit/benches.json").read_text())
    names = arguments.names or list(benches)
    build = pathlib.Path(arguments.build)
    passed = 0
    failed = 0
    misses = 0
    for name in names:
        ok, verdict = run_bench(name, benches[name], build, arguments.threads)
        miss = benches[name].get("listed_miss")
        if not ok and miss:
            print(f"{name:16s} MISS  {verdict}")
            print(f"{'':16s}       listed miss: {miss}")
            misses += 1
            continue
        if ok and miss:
            verdict += " (listed as a miss, but passed: remove the entry)"
            ok = False
        print(f"{name:16s} {'PASS' if ok else 'FAIL'}  {verdict}")
        passed += ok
        failed += not ok
    print(f"{misses} listed misses failed as listed")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
