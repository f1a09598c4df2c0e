#!/usr/bin/env python3
"""Share of flops behind a clock gate, and the flops that every clock edge reaches."""
import argparse
import collections
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--min-share", type=float, default=85.0, help="gated flops, percent")
parser.add_argument("--list", help="write every ungated flop to this file")
args = parser.parse_args()

try:
    design = netlist.load(args.netlist, args.liberty)
except netlist.NetlistError as error:
    netlist.fail(str(error))

tracer = netlist.ClockTracer(design)
flops = [name for name, cell in design.instance_cells() if design.kind(name) == "flop"]
if not flops:
    netlist.fail(f"{args.netlist}: no flops")

# trace every clock pin
untraced = []
gated = 0
ungated = collections.defaultdict(list)
per_domain = collections.Counter()
for flop in flops:
    root, gates, failure = tracer.of(flop)
    if failure or root is None:
        untraced.append(f"{flop}: {failure}")
        continue
    per_domain[root] += 1
    if gates:
        gated += 1
    else:
        ungated[(root, netlist.module_path(flop))].append(netlist.register_name(flop).split(".")[-1])

share = 100.0 * gated / len(flops)
print(f"clock gating: {args.netlist}")
print(f"flops {len(flops)}, behind a clock gate {gated}, share {share:.1f}% (target at least {args.min_share:g}%)")
print()

# ungated flops by domain and group
print(f"{'domain':<10} {'group':<40} {'flops':>5}  registers")
by_domain = collections.Counter()
for (root, group), names in sorted(ungated.items()):
    by_domain[root] += len(names)
    registers = ", ".join(netlist.collapse(names))
    if len(registers) > 90:
        registers = registers[:87] + "..."
    print(f"{root:<10} {group:<40} {len(names):>5}  {registers}")
print()
for root in sorted(per_domain):
    print(f"{root:<10} {per_domain[root]:>6} flops, {by_domain[root]:>4} clocked on every edge")
print(f"clocked on every edge: {sum(by_domain.values())}")

if args.list:
    with open(args.list, "w") as listing:
        for (root, group), names in sorted(ungated.items()):
            for name in names:
                listing.write(f"{root}\t{group}\t{name}\n")

failed = False
if untraced:
    failed = True
    print()
    print(f"FAIL {len(untraced)} flops have no clock port behind buffers and clock gates, such as")
    for line in untraced[:10]:
        print(f"  {line}")
if share < args.min_share:
    failed = True
    print(f"FAIL gated share {share:.1f}% is below {args.min_share:g}%")
print("clock gating: " + ("FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
