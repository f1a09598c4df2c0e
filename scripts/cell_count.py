#!/usr/bin/env python3
"""Cell count of a synthesized netlist from its cell table, buffers and ties aside."""
import re
import sys

rows = []
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
    if match and match.group(3) != "cells":
        rows.append((match.group(3), int(match.group(1)), float(match.group(2))))

def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "buffer"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if re.match(r"sg13g2_s?dfrbp", cell):
        return "flop"
    return "logic"

totals = {}
for cell, count, area in rows:
    entry = totals.setdefault(kind(cell), [0, 0.0])
    entry[0] += count
    entry[1] += area
cells = sum(count for cell, count, area in rows if kind(cell) not in ("buffer", "tie", "macro"))
print("kind     count        area_um2")
for name in ("logic", "flop", "buffer", "tie", "macro"):
    count, area = totals.get(name, [0, 0.0])
    print(f"{name:<8} {count:>6} {area:>15.1f}")
print(f"cells without buffers, ties and macros: {cells}")
