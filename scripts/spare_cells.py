#!/usr/bin/env python3
"""Spare cells of a netlist: groups complete, inputs tied, outputs open, flops gated, and the spares an ECO uses."""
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
parser.add_argument("--def", dest="def_file", help="placed layout, for the span of each group")
parser.add_argument("--max-span", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                    help="largest spread of a group's cell origins in um")
parser.add_argument("--gate-min-registers", type=int,
                    help="every unit gate with this many registers has a spare flop")
parser.add_argument("--core-gate-root", default="core_clk",
                    help="the clock whose unit gates sit below a core gate")
parser.add_argument("--eco", help="Tcl edits of a metal-only change: the spares it uses and their pins")
parser.add_argument("--report")
args = parser.parse_args()


# ECO edits
# Names are compared with their backslashes dropped, as the netlist reader
# drops them, so {u_csr.q\[1\]} and u_csr.q\[1\] both find u_csr.q[1].
ECO_WORD = r"(?:\{[^{}]*\}|(?:[^\s;{}\[\]$\"\\]|\\[\[\]])+)"
ECO_LINE = re.compile(rf"^\s*({ECO_WORD}(?:\s+{ECO_WORD})*)\s*(?:;\s*(?:#.*)?)?$")
ECO_ARGUMENTS = {"eco_spare": 1, "eco_net": 1, "eco_connect": 3, "eco_disconnect": 2}


def read_eco(path):
    """Spares used, new nets and the last edit of each pin, by line number."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        netlist.fail(f"can't read ECO edits {path}: {error.strerror}")
    used, nets, edits, unreadable = {}, {}, {}, []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = ECO_LINE.match(line)
        words = [word[1:-1] if word.startswith("{") else word
                 for word in re.findall(ECO_WORD, match.group(1))] if match else []
        words = [word.replace("\\", "") for word in words]
        if not words or ECO_ARGUMENTS.get(words[0]) != len(words) - 1:
            unreadable.append(f"{path}:{number}: can't read '{line.strip()}'")
            continue
        command, operands = words[0], words[1:]
        if command == "eco_spare":
            if operands[0] in used:
                unreadable.append(f"{path}:{number}: {operands[0]} named again (line {used[operands[0]]})")
            used.setdefault(operands[0], number)
        elif command == "eco_net":
            nets.setdefault(operands[0], number)
        elif command == "eco_connect":
            edits[(operands[0], operands[1])] = (operands[2], number)
        else:
            edits[(operands[0], operands[1])] = (None, number)
    if unreadable:
        for text in unreadable:
            print(f"FAIL {text}")
        sys.exit(1)
    return used, nets, edits


eco_used, eco_nets, eco_edits = read_eco(args.eco) if args.eco else ({}, {}, {})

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

# the ECO's edits against the netlist
for name, number in eco_used.items():
    if name not in design.netlist.instances:
        problems.append(f"{args.eco}:{number}: spare {name} is not in the netlist")
    elif not NAME.match(name):
        problems.append(f"{args.eco}:{number}: {name} is not a spare cell")
connected = {pin for pin, (net, number) in eco_edits.items() if net is not None}
for (instance, pin), (net, number) in eco_edits.items():
    where = f"{args.eco}:{number}"
    if instance not in design.netlist.instances:
        problems.append(f"{where}: no instance {instance} in the netlist")
        continue
    cell = design.cell(instance)
    if pin not in cell.inputs and pin not in cell.outputs:
        problems.append(f"{where}: {instance} ({cell.name}) has no pin {pin}")
        continue
    if instance.startswith("spare_") and instance not in eco_used:
        problems.append(f"{where}: {instance} is edited but not named by eco_spare")
    if instance.startswith("spare_") and pin in cell.clock_pins:
        problems.append(f"{where}: {instance}/{pin} takes a spare flop off its unit gate")
    actual = design.pins[instance].get(pin)
    if net is None:
        if pin in cell.inputs:
            problems.append(f"{where}: {instance}/{pin} is an input left open")
        elif actual is not None and design.loads.get(actual):
            problems.append(f"{where}: {instance}/{pin} is left open, but drives {actual} in the netlist")
    elif actual != design.netlist.find(net):
        shown = "open" if actual is None else f"on {actual}"
        problems.append(f"{where}: {instance}/{pin} is {shown} in the netlist, not on {net}")
    elif pin in cell.inputs and design.driver(actual) is None:
        problems.append(f"{where}: {instance}/{pin} floats, nothing drives {net}")
for net, number in eco_nets.items():
    if net not in {target for target, _ in eco_edits.values()}:
        problems.append(f"{args.eco}:{number}: new net {net} is connected to nothing")

# each group against its mix, its ties and the ECO
unnamed = " (not named in the ECO edits)" if args.eco else ""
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
        used = name in eco_used
        for pin in cell.outputs:
            net = pins.get(pin)
            loads = design.loads.get(net, []) if net is not None else []
            if name in ties:
                if len(loads) > args.tie_fanout:
                    problems.append(f"{name}: ties {len(loads)} pins, above {args.tie_fanout}")
                for load, load_pin in loads:
                    if used and (load, load_pin) in connected:
                        continue
                    if load == "port" or not load.startswith(group + "_"):
                        problems.append(f"{name}: ties {load}/{load_pin} outside its group{unnamed}")
            elif used and (name, pin) in connected:
                continue
            elif loads:
                reason = ", which the ECO edits do not connect" if used else unnamed
                problems.append(f"{name}/{pin}: output drives {loads[0][0]}/{loads[0][1]}{reason}")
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
            if used and (name, pin) in connected:
                continue
            driver = design.driver(net) if net is not None else None
            if driver is None or driver[0] not in ties:
                source = "nothing" if driver is None else f"{driver[0]}/{driver[1]}"
                if used:
                    state = "floats" if driver is None else f"driven by {source}"
                    problems.append(f"{name}/{pin}: {state}, neither tied in {group} nor connected by the ECO edits")
                else:
                    problems.append(f"{name}/{pin}: driven by {source}, not by a tie of {group}{unnamed}")

# every sizeable branch has a spare flop
# A register's unit gate is the gate just below the root, or just below the
# core gate on the clock that has one. A spare flop hangs on a unit gate.
# Only the flops that the ECO leaves unused count.
spare_gates = collections.Counter()
used_gates = collections.Counter()
stripped = []
registers = collections.Counter()
if args.gate_min_registers is not None:
    for instance, name in design.instance_cells():
        cell = design.cells.get(name)
        if cell is None or not cell.is_flop:
            continue
        root, gates, failure = tracer.of(instance, sorted(cell.clock_pins)[0])
        if failure or not gates:
            continue
        if instance.startswith("spare_"):
            (used_gates if instance in eco_used else spare_gates)[gates[0]] += 1
            continue
        levels = 2 if root == args.core_gate_root else 1
        if len(gates) >= levels:
            registers[gates[-levels]] += 1
    for gate, count in sorted(registers.items()):
        if count < args.gate_min_registers or spare_gates[gate]:
            continue
        if used_gates[gate]:
            stripped.append(gate)
        else:
            problems.append(f"{gate}: {count} registers and no spare flop")

# each group kept together
spans = {}
if args.def_file:
    ORIGIN = re.compile(r"^\s*- (spare_g\d+)_\S+ \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    units = None
    origins = collections.defaultdict(list)
    with open(args.def_file) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = ORIGIN.match(line)
            if match:
                origins[match.group(1)].append((int(match.group(2)), int(match.group(3))))
    if units is None:
        netlist.fail(f"{args.def_file}: no UNITS line")
    registers_at = {}
    PLACED = re.compile(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    flops = {name for name, cell in design.instance_cells()
             if not name.startswith("spare_") and cell in design.cells and design.cells[cell].is_flop}
    with open(args.def_file) as layout:
        for line in layout:
            match = PLACED.match(line)
            if match and match.group(1).replace("\\", "") in flops:
                registers_at[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if set(origins) != set(groups):
        problems.append(f"{args.def_file}: groups placed {len(origins)}, in the netlist {len(groups)}")
    for group, points in origins.items():
        width = (max(x for x, _ in points) - min(x for x, _ in points)) / units
        height = (max(y for _, y in points) - min(y for _, y in points)) / units
        spans[group] = (width, height)
        if args.max_span and (width > args.max_span[0] or height > args.max_span[1]):
            problems.append(f"{group}: cells spread over {width:.1f} x {height:.1f} um, "
                            f"above {args.max_span[0]:g} x {args.max_span[1]:g} um")

# distance from each register to the nearest group, by unit
reach = []
if spans and registers_at:
    centres = [(sum(x for x, _ in points) / len(points) / units, sum(y for _, y in points) / len(points) / units)
               for points in origins.values()]
    by_unit = collections.defaultdict(list)
    for name, (x, y) in registers_at.items():
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        by_unit[re.sub(r"\[\d+\]$", "", name.split(".")[0]) if "." in name else "top"].append(nearest)
        by_unit["all"].append(nearest)
    for unit in sorted(by_unit, key=lambda unit: (unit == "all", unit)):
        distances = sorted(by_unit[unit])
        within = sum(1 for distance in distances if distance <= 150) / len(distances)
        reach.append(f"  {unit:<14} {len(distances):>6} {100 * within:6.1f}% {distances[len(distances) // 2]:7.0f} "
                     f"{distances[-1]:7.0f}")

lines = [f"spare cells: {args.netlist}",
         f"{len(groups)} groups, {sum(kinds.values())} cells"]
for cell, count in sorted(kinds.items()):
    lines.append(f"  {cell:<24} {count:>5}")
lines.append("spare flops by clock and first gate")
for (root, gate), count in sorted(flops_by_clock.items()):
    lines.append(f"  {root:<10} {gate:<44} {count:>3}")
if registers and args.eco:
    lines.append("unit gates: registers, spare flops left and used by the ECO")
    for gate, count in sorted(registers.items()):
        lines.append(f"  {gate:<44} {count:>5} {spare_gates[gate]:>3} {used_gates[gate]:>3}")
elif registers:
    lines.append("unit gates: registers and spare flops")
    for gate, count in sorted(registers.items()):
        lines.append(f"  {gate:<44} {count:>5} {spare_gates[gate]:>3}")
if args.eco:
    used_by_kind = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in eco_used:
        match = NAME.match(name)
        if match and name in design.netlist.instances:
            used_by_kind[design.netlist.instances[name][0]][match.group(1)].append(name)
    lines.append(f"spares used by {args.eco}: cell, group, instances")
    for cell in sorted(used_by_kind):
        for group in sorted(used_by_kind[cell], key=lambda group: int(group[7:])):
            lines.append(f"  {cell:<24} {group:<10} {' '.join(sorted(used_by_kind[cell][group]))}")
    if not used_by_kind:
        lines.append("  none")
    lines.append("spares by cell: placed, used, left")
    for cell, count in sorted(kinds.items()):
        taken = sum(len(names) for names in used_by_kind[cell].values())
        lines.append(f"  {cell:<24} {count:>5} {taken:>5} {count - taken:>5}")
    taken = sum(len(names) for groups_used in used_by_kind.values() for names in groups_used.values())
    lines.append(f"  {'total':<24} {sum(kinds.values()):>5} {taken:>5} {sum(kinds.values()) - taken:>5}")
    if registers:
        lines.append("unit gates whose last spare flop the ECO uses" + ("" if stripped else ": none"))
        for gate in stripped:
            lines.append(f"  {gate:<44} {registers[gate]:>5}")
if spans:
    widest = max(spans.items(), key=lambda item: item[1][0])
    tallest = max(spans.items(), key=lambda item: item[1][1])
    lines.append(f"group spread: widest {widest[0]} {widest[1][0]:.1f} um, tallest {tallest[0]} {tallest[1][1]:.1f} um")
if reach:
    lines.append("registers to the nearest group (Manhattan, um): unit, registers, within 150, median, worst")
    lines.extend(reach)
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
