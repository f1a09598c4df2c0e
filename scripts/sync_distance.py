#!/usr/bin/env python3
"""Largest distance between the two stages of any synchronizer in a placed DEF."""
import argparse
import re
import sys

FIRST = re.compile(r"^(.*stages\\?\[)0(\\?\].*)$")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def placed_components(def_path):
    units = None
    comps = {}
    in_components = False
    pending = ""
    for line in open(def_path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        words = pending.split()
        pending = ""
        if words[:1] != ["-"]:
            continue
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if match is None:
            continue
        comps[words[1]] = (words[2], int(match.group(2)), int(match.group(3)))
    if units is None:
        sys.exit("FAIL sync distance: no UNITS line in " + def_path)
    return units, comps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed, um")
    parser.add_argument("--report")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, comps = placed_components(args.def_path)

    def centre(name):
        master, x, y = comps[name]
        if master not in sizes:
            sys.exit(f"FAIL sync distance: no size for {master} ({name})")
        width, height = sizes[master]
        return x / units + width / 2, y / units + height / 2

    rows = []
    for name in comps:
        match = FIRST.match(name)
        if not match:
            continue
        second = match.group(1) + "1" + match.group(2)
        if second not in comps:
            sys.exit(f"FAIL sync distance: no second stage for {name}")
        (x0, y0), (x1, y1) = centre(name), centre(second)
        rows.append((abs(x0 - x1) + abs(y0 - y1), name, second))
    if not rows:
        sys.exit("FAIL sync distance: no synchronizer found in " + args.def_path)

    rows.sort(reverse=True)
    lines = [f"{distance:9.1f}  {first}  {second}" for distance, first, second in rows]
    if args.report:
        with open(args.report, "w") as report:
            report.write("distance_um  first_stage  second_stage\n" + "\n".join(lines) + "\n")
    print(f"sync distance: {len(rows)} synchronizer stages in {args.def_path}, limit {args.limit:g} um (Manhattan, cell centres)")
    print("\n".join(lines[:5]))
    worst = rows[0][0]
    if worst > args.limit:
        over = sum(1 for row in rows if row[0] > args.limit)
        print(f"FAIL {over} synchronizers have stages more than {args.limit:g} um apart (largest {worst:.1f} um)")
        sys.exit(1)
    print(f"PASS largest distance between stages {worst:.1f} um")


if __name__ == "__main__":
    main()
