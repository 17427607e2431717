#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

from check_floorplan import read_setup, value

EDGE_TOLERANCE = 0.001  # um, how far a pin shape may stand off its edge
POSITION_TOLERANCE = 0.002  # um, between a pin's centre in the abstract and in the DEF


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": layer_shapes(pin)}
    obstruction = re.search(r"^  OBS$(.*?)^  END$", body, re.M | re.S)
    return {
        "width": float(size.group(1)),
        "height": float(size.group(2)),
        "pins": pins,
        "obstructions": layer_shapes(obstruction.group(1)) if obstruction else {},
    }


def layer_shapes(text):
    shapes = defaultdict(list)
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            shapes[layer]
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            shapes[layer].append(tuple(float(number) for number in match.groups()))
    return shapes


def read_pin_order(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def edge_of(box, width, height):
    x_low, y_low, x_high, y_high = box
    touching = []
    if x_low <= EDGE_TOLERANCE:
        touching.append("west")
    if x_high >= width - EDGE_TOLERANCE:
        touching.append("east")
    if y_low <= EDGE_TOLERANCE:
        touching.append("south")
    if y_high >= height - EDGE_TOLERANCE:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def along(edge, box):
    if edge in ("north", "south"):
        return (box[0] + box[2]) / 2.0
    return (box[1] + box[3]) / 2.0


class Checker:
    def __init__(self, settings, abstract, planned):
        self.settings = settings
        self.abstract = abstract
        self.planned = planned
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def metal(self, name):
        return int(value(self.settings, name)[1:])

    # OBSTRUCTIONS
    # Every layer that signals use is blocked over the whole outline, and no
    # other layer is blocked.
    def check_obstructions(self):
        width = self.abstract["width"]
        height = self.abstract["height"]
        signal_layers = [f"M{level}" for level in range(1, self.metal("signal_layer_max") + 1)]
        obstructions = self.abstract["obstructions"]
        for layer in sorted(obstructions):
            if layer not in signal_layers:
                self.fail(f"{layer} is obstructed, outside the signal layers {signal_layers[0]} to {signal_layers[-1]}")
        for layer in signal_layers:
            covered = any(
                box[0] <= EDGE_TOLERANCE
                and box[1] <= EDGE_TOLERANCE
                and box[2] >= width - EDGE_TOLERANCE
                and box[3] >= height - EDGE_TOLERANCE
                for box in obstructions.get(layer, [])
            )
            if not covered:
                self.fail(f"{layer} is not obstructed over the whole outline")

    # SUPPLY PINS
    def check_supplies(self):
        top = self.metal("signal_layer_max")
        supply_layers = set(self.settings["supply_layers"]["items"])
        for use in ("POWER", "GROUND"):
            names = [name for name, pin in self.abstract["pins"].items() if pin["use"] == use]
            if len(names) != 1:
                self.fail(f"expected one {use.lower()} pin, found {len(names)}")
        for name, pin in sorted(self.abstract["pins"].items()):
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            layers = sorted(layer for layer, boxes in pin["shapes"].items() if boxes)
            for layer in layers:
                if layer not in supply_layers or int(layer[1:]) <= top:
                    self.fail(f"supply pin {name} has shapes on {layer}, below the straps over the signal layers")
            if not layers:
                self.fail(f"supply pin {name} has no shapes")

    # SIGNAL PINS
    # One shape each, on the edge and layer that the DEF gives, at the same
    # place, and in the same order along each edge.
    def check_pins(self):
        width = self.abstract["width"]
        height = self.abstract["height"]
        edge_layers = {
            "north": value(self.settings, "pin_layer_horizontal_edge"),
            "south": value(self.settings, "pin_layer_horizontal_edge"),
            "east": value(self.settings, "pin_layer_vertical_edge"),
            "west": value(self.settings, "pin_layer_vertical_edge"),
        }
        signals = {name: pin for name, pin in self.abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        planned = {row["pin"]: row for row in self.planned}
        for name in sorted(set(planned) - set(signals)):
            self.fail(f"pin {name} of the pin order is missing from the abstract")
        for name in sorted(set(signals) - set(planned)):
            self.fail(f"pin {name} of the abstract is not in the pin order")

        found = defaultdict(list)
        for name, pin in sorted(signals.items()):
            shapes = [(layer, box) for layer, boxes in pin["shapes"].items() for box in boxes]
            if len(shapes) != 1:
                self.fail(f"pin {name} has {len(shapes)} shapes, expected one")
                continue
            layer, box = shapes[0]
            edge = edge_of(box, width, height)
            if edge is None:
                self.fail(f"pin {name} does not lie on exactly one edge")
                continue
            if layer != edge_layers[edge]:
                self.fail(f"pin {name} is on {layer} on the {edge} edge, where pins are on {edge_layers[edge]}")
            found[edge].append((along(edge, box), name))
            row = planned.get(name)
            if row is None:
                continue
            if row["edge"] != edge or row["layer"] != layer:
                self.fail(f"pin {name} is on the {edge} edge on {layer}, the DEF has it on the {row['edge']} edge on {row['layer']}")
                continue
            position = float(row["x_um"] if edge in ("north", "south") else row["y_um"])
            if abs(position - along(edge, box)) > POSITION_TOLERANCE:
                self.fail(f"pin {name} is at {along(edge, box):.3f} um along the {edge} edge, the DEF has {position:.3f}")

        for edge in ("north", "east", "south", "west"):
            abstract_order = [name for _, name in sorted(found[edge])]
            planned_order = [row["pin"] for row in self.planned if row["edge"] == edge]
            if abstract_order != planned_order:
                index = next(
                    (i for i, pair in enumerate(zip(abstract_order, planned_order)) if pair[0] != pair[1]),
                    min(len(abstract_order), len(planned_order)),
                )
                self.fail(f"{edge} edge order differs from the pin order from pin {index} on")
            print(f"{edge:5s} edge: {len(abstract_order)} pins in the abstract, {len(planned_order)} in the pin order")


def main():
    parser = argparse.ArgumentParser(description="Holds a block's abstract to its DEF's pins and the signal layers.")
    parser.add_argument("lef")
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--pin-order", required=True, help="pin order CSV written from the block's DEF")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the check fails")
    args = parser.parse_args()

    settings = read_setup(args.setup)
    checker = Checker(settings, read_abstract(args.lef), read_pin_order(args.pin_order))
    checker.check_obstructions()
    checker.check_supplies()
    checker.check_pins()

    label = "caught" if args.expect_failure else "FAIL"
    for failure in checker.failures:
        print(f"{label} {failure}")
    failed = bool(checker.failures)
    count = len(checker.failures)
    if args.expect_failure:
        if failed:
            print(f"PASS {args.lef}: the bad case fails with {count} findings, as it must")
            return 0
        print(f"FAIL {args.lef}: the bad case passes, so the check is blind to it")
        return 1
    print(f"{'FAIL' if failed else 'PASS'} {args.lef}: {count} findings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
