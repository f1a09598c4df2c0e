#!/usr/bin/env python3
"""Compares the outline and pins of a DEF with a reference DEF."""

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    pins_section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not pins_section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    outline = tuple(int(value) / scale for value in re.findall(r"-?\d+", die.group(1)))

    pins = {}
    for entry in pins_section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shapes or not place:
            raise ValueError(f"{path}: pin {name} has no layer shape or placement")
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "shapes": sorted((layer, *(int(v) / scale for v in box)) for layer, *box in shapes),
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)),
        }
    if len(pins) != int(pins_section.group(1)):
        raise ValueError(f"{path}: PINS gives {pins_section.group(1)} pins, {len(pins)} read")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        ref_outline, ref_pins = read_def(args.reference)
        outline, pins = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    if outline != ref_outline:
        faults.append(f"outline {outline} against {ref_outline}")
    for name in sorted(set(ref_pins) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(ref_pins)):
        faults.append(f"pin {name} not in the reference")
    for name in sorted(set(pins) & set(ref_pins)):
        for key in ("direction", "shapes", "place"):
            if pins[name][key] != ref_pins[name][key]:
                faults.append(f"pin {name}: {key} {pins[name][key]} against {ref_pins[name][key]}")

    print(f"outline {outline[2] - outline[0]:.2f} x {outline[3] - outline[1]:.2f} um, "
          f"{len(pins)} pins against {len(ref_pins)} in the reference")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    if faults:
        return 1
    print("PASS outline, pin names, directions, layers, shapes and places equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
