#!/usr/bin/env python3
"""Area of the hold-fix cells by cause, against the standard-cell area."""
import argparse
import collections
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist after hold repair")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--cells", default=r"sg13g2_dlygate\w*", help="masters that only hold repair places")
parser.add_argument("--names", default=r"hold\d+", help="instance names that hold repair gives its buffers")
parser.add_argument("--spares", default=r"spare_\w+", help="spare cells, never hold-fix cells")
parser.add_argument("--limit", type=float, default=8.0, help="percent of standard-cell area")
args = parser.parse_args()

try:
    design = netlist.load(args.netlist, args.liberty, case={})
except netlist.NetlistError as error:
    netlist.fail(str(error))
tracer = netlist.ClockTracer(design)
cell_pattern = re.compile(args.cells + "$")
name_pattern = re.compile(args.names + "$")
spare_pattern = re.compile(args.spares + "$")


def is_hold(instance):
    if spare_pattern.match(instance):
        return False
    return bool(cell_pattern.match(design.netlist.instances[instance][0])
                or name_pattern.match(instance.split(".")[-1].split("/")[-1]))


hold_cells = [name for name, cell in design.instance_cells() if is_hold(name)]
cell_area = sum(design.cell(name).area for name, cell in design.instance_cells()
                if not design.cell(name).is_macro and not re.search(r"fill|decap", cell))
if cell_area <= 0:
    netlist.fail(f"{args.netlist}: no standard cells")


def through(instance):
    return is_hold(instance) or (design.kind(instance) == "logic" and design.is_buffer(instance))


def launcher(instance):
    """The register or port that drives a chain of hold cells."""
    seen = 0
    while True:
        cell = design.cell(instance)
        inputs = [design.pins[instance][pin] for pin in cell.inputs if pin in design.pins[instance]]
        if len(inputs) != 1 or seen > 64:
            return None
        driver = design.driver(inputs[0])
        if driver is None:
            return None
        source, pin = driver
        if source == "port" or not through(source):
            return source if source != "port" else ("port", pin)
        instance = source
        seen += 1


def endpoints(instance):
    """Register pins, macro pins and ports that a chain of hold cells feeds."""
    found = []
    stack = [instance]
    visited = set()
    while stack:
        current = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        cell = design.cell(current)
        for pin in cell.outputs:
            net = design.pins[current].get(pin)
            for load, load_pin in design.loads.get(net, []) if net else []:
                if load != "port" and through(load):
                    stack.append(load)
                else:
                    found.append((load, load_pin))
    return found


def root(instance):
    if instance is None or isinstance(instance, tuple) or design.kind(instance) != "flop":
        return None
    return tracer.of(instance)[0]


# cause of each hold cell
# A cell that serves several endpoints takes the first cause in this order.
order = ["macro", "crossing", "scan", "other"]
area = collections.Counter()
count = collections.Counter()
for instance in hold_cells:
    source = launcher(instance)
    causes = set()
    for load, pin in endpoints(instance):
        if load == "port":
            causes.add("other")
        elif design.kind(load) == "macro":
            causes.add("macro")
        elif design.kind(load) == "flop":
            if pin.startswith("SC"):
                causes.add("scan")
            elif root(source) is not None and root(source) != root(load):
                causes.add("crossing")
            else:
                causes.add("other")
        else:
            causes.add("other")
    cause = next((name for name in order if name in causes), "other")
    area[cause] += design.cell(instance).area
    count[cause] += 1

if not hold_cells:
    netlist.fail(f"{args.netlist}: no hold cells ({args.cells} or names {args.names}); is it from before hold repair?")

total = sum(area.values())
share = 100.0 * total / cell_area
print(f"hold-fix area: {args.netlist}")
print(f"standard-cell area {cell_area:.0f} um2, hold cells {len(hold_cells)}")
print(f"{'cause':<10} {'cells':>6} {'area um2':>10} {'share':>7}")
for cause in order:
    print(f"{cause:<10} {count[cause]:>6} {area[cause]:>10.0f} {100.0 * area[cause] / cell_area:>6.2f}%")
print(f"{'total':<10} {len(hold_cells):>6} {total:>10.0f} {share:>6.2f}%  (limit {args.limit:g}%)")
failed = share > args.limit
if failed:
    print(f"FAIL hold-fix cells take {share:.2f}% of the standard-cell area, above {args.limit:g}%")
print("hold-fix area: " + ("FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
