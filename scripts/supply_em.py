#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import pathlib
import re
import sys


def kit_lef_dir():
    return pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"


def current_limits(tech_lef):
    """DC current density limit of each layer in mA/um, where the LEF gives one."""
    limits = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            if len(words) < 3 or not re.match(r"^[0-9.eE+-]+$", words[2]):
                sys.exit(f"{tech_lef}: table form of DCCURRENTDENSITY on {layer} is not read")
            limits[layer] = float(words[2])
    return limits


def grid_widths(def_path, nets):
    """Narrowest stripe or rail of the given nets on each layer, in um."""
    text = def_path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    widths = {}
    for block in special.split("\n    - ")[1:]:
        if block.split()[0] not in nets:
            continue
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+)", block):
            if int(width) == 0 or shape == "DRCFILL":
                continue
            width = int(width) / units
            widths[layer] = min(width, widths.get(layer, width))
    return widths


def macro_pin_widths(lefs, nets):
    """Narrowest supply pin shape of the macros on each layer, in um."""
    widths = {}
    for lef in lefs:
        pin = None
        layer = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin in nets and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin in nets and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                width = min(abs(x1 - x0), abs(y1 - y0))
                widths[layer] = min(width, widths.get(layer, width))
    return widths


def main():
    parser = argparse.ArgumentParser(
        description="Largest current and current density in each layer of the supply grid.")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True,
                        help="routed DEF of the block")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on every current, for a workload at another power")
    parser.add_argument("currents", type=pathlib.Path, nargs="+",
                        help="current file of a rail from the drop analysis (NET.current.csv), "
                        "a row for each wire piece and via")
    args = parser.parse_args()

    nets = [path.name.split(".")[0] for path in args.currents]
    lef_dir = kit_lef_dir()
    limits = current_limits(lef_dir / "asap7_tech_1x_201209.lef")
    macro_lefs = [lef_dir / "fakeregfile_64x64.lef", lef_dir / "fakeregfile_128x64.lef"]
    widths = grid_widths(args.def_path, set(nets))
    widths.update(macro_pin_widths(macro_lefs, set(nets)))

    # LARGEST CURRENT BY LAYER
    failed = False
    for net, path in zip(nets, args.currents):
        wires = collections.defaultdict(float)
        vias = collections.defaultdict(float)
        with path.open() as stream:
            rows = csv.reader(stream)
            next(rows)
            for layer, _, _, other, _, _, amperes in rows:
                amperes = abs(float(amperes)) * args.scale
                if layer == other:
                    wires[layer] = max(wires[layer], amperes)
                else:
                    name = f"{layer}-{other}"
                    vias[name] = max(vias[name], amperes)

        print(f"{net}: current scaled by {args.scale:g}")
        print(f"  {'layer':<8}{'mA':>8}{'width um':>10}{'mA/um':>8}  limit")
        for layer in sorted(wires, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            milliamps = wires[layer] * 1e3
            if layer not in widths:
                print(f"  {layer:<8}{milliamps:8.3f}{'':>10}{'':>8}  via landing only")
                continue
            density = milliamps / widths[layer]
            limit = limits.get(layer)
            verdict = "none in the kit" if limit is None else f"{limit:g} mA/um"
            if limit is not None and density > limit:
                verdict += " EXCEEDED"
                failed = True
            print(f"  {layer:<8}{milliamps:8.3f}{widths[layer]:10.3f}{density:8.2f}  {verdict}")
        for name in sorted(vias, key=lambda text: int(re.sub(r"\D", "", text.split("-")[0]) or 0)):
            print(f"  {name:<8}{vias[name] * 1e3:8.3f}  through one via array")

    if not limits:
        print("SUPPLY EM no current density limit in the technology LEF, nothing judged")
    elif failed:
        print("SUPPLY EM FAIL")
        sys.exit(1)
    else:
        print("SUPPLY EM PASS")


if __name__ == "__main__":
    main()
