#!/usr/bin/env python3
"""PNG of a routed DEF's clock nets: those that toggle on every edge and those behind a gate, and the spare cells."""
import argparse
import re
import struct
import sys
import zlib

import numpy

BUFFER_PINS = ("A", "X")


def read_def(path):
    units = None
    die = None
    comps = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if die is None and line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        text = statement
        statement = ""
        if words[:1] != ["-"]:
            continue
        if section == "components":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            comps[words[1]] = (words[2], match and (int(match.group(2)), int(match.group(3))))
        else:
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            segments = []
            for route in re.split(r"\+ ROUTED|NEW ", text)[1:]:
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                segments += list(zip(points, points[1:]))
            nets[words[1]] = {"pins": pins, "segments": segments, "clock": "USE CLOCK" in text}
    if units is None or die is None:
        sys.exit("FAIL clock picture: no UNITS or DIEAREA in " + path)
    return units, die, comps, nets


def running_nets(ports, comps, nets):
    """Nets reached from the clock ports through buffers, without passing a gate."""
    by_pin = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            by_pin[(inst, pin)] = name
    running = set()
    queue = [name for name, net in nets.items() if any(inst == "PIN" and pin in ports for inst, pin in net["pins"])]
    while queue:
        name = queue.pop()
        if name in running:
            continue
        running.add(name)
        for inst, pin in nets[name]["pins"]:
            master = comps.get(inst, ("", None))[0]
            if pin == BUFFER_PINS[0] and re.match(r"sg13g2_(buf|dlygate)", master):
                output = by_pin.get((inst, BUFFER_PINS[1]))
                if output:
                    queue.append(output)
    return running


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ports", nargs="+", default=["core_clk", "csr_clk", "phy_clk", "dma_clk"])
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs with the macros' sizes")
    parser.add_argument("--spares", help="instance names of spare cells to draw in yellow, a regular expression")
    parser.add_argument("--cell-lef", help="LEF with the spare cells' sizes")
    parser.add_argument("--eco", help="edits of a change in metal only: its spares in green and its new nets in white")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, comps, nets = read_def(args.def_path)
    running = running_nets(set(args.ports), comps, nets)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def x(value):
        return (value - die[0]) * scale

    def y(value):
        return height - (value - die[1]) * scale

    sizes = {}
    cell_sizes = {}
    for path, table in [(path, sizes) for path in args.lef] + ([(args.cell_lef, cell_sizes)] if args.cell_lef else []):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                table[macro] = (float(words[1]) * units, float(words[3]) * units)
                macro = None

    image = numpy.zeros((height + 1, args.width + 1, 3), dtype=numpy.uint8)
    image[:] = (16, 16, 16)

    def box(x0, y0, x1, y1, colour, grow=0):
        columns = sorted((int(x(x0)), int(x(x1))))
        rows = sorted((int(y(y0)), int(y(y1))))
        image[max(rows[0] - grow, 0):rows[1] + grow + 1, max(columns[0] - grow, 0):columns[1] + grow + 1] = colour

    for name, (master, place) in comps.items():
        if place and master in sizes:
            width, tall = sizes[master]
            box(place[0], place[1], place[0] + width, place[1] + tall, (60, 60, 60))
    counts = {True: 0, False: 0}
    for on_every_edge in (False, True):
        colour, grow = ((255, 48, 48), 1) if on_every_edge else ((48, 112, 255), 0)
        for name, net in nets.items():
            if (name in running) != on_every_edge or not (net["clock"] or name in running):
                continue
            counts[on_every_edge] += 1
            for (x0, y0), (x1, y1) in net["segments"]:
                box(x0, y0, x1, y1, colour, grow)

    spares = 0
    if args.spares:
        pattern = re.compile(args.spares)
        for name, (master, place) in comps.items():
            if not place or not pattern.match(name):
                continue
            if master not in cell_sizes:
                sys.exit(f"FAIL clock picture: no size for {master} ({name}); give --cell-lef")
            width, tall = cell_sizes[master]
            box(place[0], place[1], place[0] + width, place[1] + tall, (255, 220, 0), 1)
            spares += 1

    used = 0
    if args.eco:
        names = set()
        new_nets = set()
        for line in open(args.eco):
            words = line.split()
            if words[:1] == ["eco_spare"]:
                names.add(words[1])
            elif words[:1] == ["eco_net"]:
                new_nets.add(words[1])
        for name in new_nets:
            if name not in nets:
                sys.exit(f"FAIL clock picture: new net {name} is not in the DEF")
            for (x0, y0), (x1, y1) in nets[name]["segments"]:
                box(x0, y0, x1, y1, (255, 255, 255), 1)
        for name in names:
            if name not in comps or not comps[name][1]:
                sys.exit(f"FAIL clock picture: used spare {name} is not placed in the DEF")
            master, place = comps[name]
            width, tall = cell_sizes[master]
            box(place[0], place[1], place[0] + width, place[1] + tall, (0, 255, 96), 4)
            used += 1

    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(args.output, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))
    print(f"clock picture: {counts[True]} nets that toggle on every edge (red), {counts[False]} behind a gate (blue)"
          + (f", {spares} spare cells (yellow)" if args.spares else "")
          + (f", {used} used by the change (green) and its new nets (white)" if args.eco else ""))


if __name__ == "__main__":
    main()
