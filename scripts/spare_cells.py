#!/usr/bin/env python3
"""Spare cells of a netlist: every group complete, inputs tied, outputs open, flops on gated clocks."""
import argparse
import collections
import math
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--cells", required=True, help="a group's mix: CELL COUNT ...")
parser.add_argument("--tie", required=True, help="the cell that ties a group's inputs")
parser.add_argument("--tie-fanout", type=int, required=True)
parser.add_argument("--groups", type=int, required=True)
parser.add_argument("--report")
args = parser.parse_args()

try:
    design = netlist.load(args.netlist, args.liberty, case={})
except netlist.NetlistError as error:
    netlist.fail(str(error))
tracer = netlist.ClockTracer(design)

words = args.cells.split()
if len(words) % 2:
    netlist.fail(f"--cells: '{args.cells}' is not pairs of cell and count")
mix = collections.Counter()
for name, count in zip(words[0::2], words[1::2]):
    mix[name] += int(count)
tie_pins = 0
for name in mix:
    if name not in design.cells:
        netlist.fail(f"no Liberty view of {name}")
    cell = design.cells[name]
    tie_pins += mix[name] * len([pin for pin in cell.inputs if pin not in cell.clock_pins])
mix[args.tie] += math.ceil(tie_pins / args.tie_fanout)

# groups by name
NAME = re.compile(r"^(spare_g\d+)_(\w+)_(\d+)$")
groups = collections.defaultdict(list)
for instance, cell in design.instance_cells():
    if not instance.startswith("spare_"):
        continue
    match = NAME.match(instance)
    if not match:
        netlist.fail(f"{instance}: spare name not of the form spare_gN_CELL_N")
    groups[match.group(1)].append(instance)

problems = []
if len(groups) != args.groups:
    problems.append(f"{len(groups)} spare groups, {args.groups} placed")
flops_by_clock = collections.Counter()
kinds = collections.Counter()
for group, members in sorted(groups.items(), key=lambda item: int(item[0][7:])):
    found = collections.Counter(design.netlist.instances[name][0] for name in members)
    if found != mix:
        missing = mix - found
        extra = found - mix
        problems.append(f"{group}: cells differ from the mix (missing {dict(missing)}, extra {dict(extra)})")
    kinds.update(found)
    ties = {name for name in members if design.netlist.instances[name][0] == args.tie}
    for name in members:
        cell = design.cell(name)
        pins = design.pins[name]
        for pin in cell.outputs:
            net = pins.get(pin)
            loads = design.loads.get(net, []) if net is not None else []
            if name in ties:
                if len(loads) > args.tie_fanout:
                    problems.append(f"{name}: ties {len(loads)} pins, above {args.tie_fanout}")
                for load, load_pin in loads:
                    if load == "port" or not load.startswith(group + "_"):
                        problems.append(f"{name}: ties {load}/{load_pin} outside its group")
            elif loads:
                problems.append(f"{name}/{pin}: output drives {loads[0][0]}/{loads[0][1]}")
        for pin in cell.inputs:
            net = pins.get(pin)
            if pin in cell.clock_pins:
                root, gates, failure = tracer.of(name, pin)
                if failure:
                    problems.append(f"{name}/{pin}: {failure}")
                elif not gates:
                    problems.append(f"{name}/{pin}: clock {root} reaches it without a clock gate")
                else:
                    flops_by_clock[(root, gates[0])] += 1
                continue
            driver = design.driver(net) if net is not None else None
            if driver is None or driver[0] not in ties:
                source = "nothing" if driver is None else f"{driver[0]}/{driver[1]}"
                problems.append(f"{name}/{pin}: driven by {source}, not by a tie of {group}")

lines = [f"spare cells: {args.netlist}",
         f"{len(groups)} groups, {sum(kinds.values())} cells"]
for cell, count in sorted(kinds.items()):
    lines.append(f"  {cell:<24} {count:>5}")
lines.append("spare flops by clock and first gate")
for (root, gate), count in sorted(flops_by_clock.items()):
    lines.append(f"  {root:<10} {gate:<44} {count:>3}")
for problem in problems[:20]:
    lines.append(f"FAIL {problem}")
if len(problems) > 20:
    lines.append(f"FAIL ... {len(problems) - 20} more")
lines.append("spare cells: " + ("FAIL" if problems else "pass"))
text = "\n".join(lines)
print(text)
if args.report:
    with open(args.report, "w") as report:
        report.write(text + "\n")
sys.exit(1 if problems else 0)
