#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

MACROS = ("fakeregfile_64x64", "fakeregfile_128x64")


def drop_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    kept = []
    start = 0
    for match in pattern.finditer(text):
        if match.start() < start:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        kept.append(text[start:line_start])
        start = end + 1
        if text.startswith("\n", start):
            start += 1
    kept.append(text[start:])
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(
        description="Write the kit's macro Liberty without the macros' own power, "
        "so that the drop analysis counts only the power that the sign-off "
        "configuration gives each macro.")
    parser.add_argument("out_dir", type=pathlib.Path)
    args = parser.parse_args()

    kit_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    args.out_dir.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        text = (kit_dir / f"{macro}.lib").read_text()
        text = drop_groups(text, "internal_power")
        text = drop_groups(text, "leakage_power")
        text, count = re.subn(r"(?<!\w)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0.0;", text)
        if count != 1 or "internal_power" in text:
            sys.exit(f"{macro}: power groups left in the copy")
        (args.out_dir / f"{macro}.lib").write_text(text)
        print(f"{macro}: {args.out_dir / (macro + '.lib')}")


if __name__ == "__main__":
    main()
