#!/usr/bin/env python3
"""Constraints for the level above: one mode's SDC with its settings written in."""
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: handoff_sdc.py SDC OUTPUT")

# The level above reads these constraints without our environment, so every
# value that the SDC takes from it (the grade's core_clk period above all) is
# written in as a number, and the driving cells of the slow library go.
lookup = re.compile(r"\[expr \{\[info exists ::env\((\w+)\)\] \? \$::env\(\1\) : ([0-9.]+)\}\]")
driving_cell = re.compile(r"^\s*set_driving_cell\b")

lines = []
for line in open(sys.argv[1]):
    if driving_cell.match(line):
        continue
    lines.append(lookup.sub(lambda match: os.environ.get(match[1], match[2]), line))

with open(sys.argv[2], "w") as out:
    out.writelines(lines)
