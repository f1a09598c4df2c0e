#!/usr/bin/env python3
"""Registers that the other one of two synchronous domains samples directly, and the resets of their write logic."""
import argparse
import collections
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--domains", nargs=2, default=["core_clk", "csr_clk"], metavar="CLOCK")
parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"], metavar="PORT=VALUE",
                    help="inputs held in functional mode")
parser.add_argument("--list", help="write every cross-sampled register and its cone to this file")
args = parser.parse_args()

case = {}
for entry in args.hold:
    port, _, value = entry.partition("=")
    if value not in ("0", "1"):
        netlist.fail(f"can't read --hold {entry}")
    case[port] = int(value)

try:
    design = netlist.load(args.netlist, args.liberty, case=case)
except netlist.NetlistError as error:
    netlist.fail(str(error))
tracer = netlist.ClockTracer(design)
problems = []


def clock_of(instance, pin=None):
    root, gates, failure = tracer.of(instance, pin)
    if failure:
        problems.append(f"{instance}: {failure}")
    return root, gates


live_memo = {}


def live(instance, output):
    key = (instance, output)
    if key not in live_memo:
        live_memo[key] = design.live_inputs(instance, output)
    return live_memo[key]


# endpoints and the domain that samples each
sampled_by = collections.defaultdict(set)
registers = {}
for name, cell_name in design.instance_cells():
    kind = design.kind(name)
    cell = design.cell(name)
    pins = design.pins[name]
    if kind == "flop":
        root, gates = clock_of(name)
        registers[name] = root
        for pin in design.data_pins(name):
            if pin in pins:
                sampled_by[pins[pin]].add(root)
        for gate in gates:
            gate_cell = design.cell(gate)
            held = design.pin_constants(gate)
            for pin in gate_cell.gate["enable"]:
                if pin not in held and pin in design.pins[gate]:
                    sampled_by[design.pins[gate][pin]].add(root)
    elif kind == "macro":
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in cell.inputs and base not in cell.clock_pins and "BIST" not in base:
                clock = netlist.macro_clock_pin(cell, base)
                if clock and clock in pins:
                    root, gates = clock_of(name, clock)
                    sampled_by[net].add(root)

# domains that each net reaches through logic, held inputs respected
reach_memo = {}


def reach(start):
    stack = [(start, False)]
    visiting = set()
    while stack:
        net, expanded = stack.pop()
        if net in reach_memo:
            continue
        followers = []
        for instance, pin in design.loads.get(net, []):
            if instance == "port" or design.kind(instance) != "logic":
                continue
            for output, target in design.pins[instance].items():
                if output in design.cell(instance).functions and pin in live(instance, output):
                    followers.append(target)
        if not expanded:
            if net in visiting:
                continue
            visiting.add(net)
            stack.append((net, True))
            stack.extend((target, False) for target in followers if target not in reach_memo)
            continue
        domains = set(sampled_by.get(net, ()))
        for target in followers:
            domains |= reach_memo.get(target, set())
        reach_memo[net] = frozenset(domains)
    return reach_memo[start]


# registers that the other domain samples
first, second = args.domains
other = {first: second, second: first}
crossing = []
for name, root in registers.items():
    if root not in other:
        continue
    pins = design.pins[name]
    outputs = [pins[pin] for pin in design.cell(name).outputs if pin in pins]
    if any(other[root] in reach(net) for net in outputs):
        crossing.append(name)
for name, cell_name in design.instance_cells():
    if design.kind(name) != "macro":
        continue
    cell = design.cell(name)
    for pin, net in design.pins[name].items():
        base = pin.split("[")[0]
        if base in cell.outputs:
            clock = netlist.macro_clock_pin(cell, base)
            root = clock_of(name, clock)[0] if clock else None
            if root in other and other[root] in reach(net):
                registers[name] = root
                crossing.append(name)
                break

# sources behind a net: registers and ports, through live logic
source_memo = {}


def sources(start):
    stack = [(start, False)]
    visiting = set()
    while stack:
        net, expanded = stack.pop()
        if net in source_memo:
            continue
        driver = design.driver(net)
        if driver is None:
            value = design.constants.get(net)
            source_memo[net] = frozenset() if value is not None else frozenset([("undriven", net)])
            continue
        instance, pin = driver
        if design.constants.get(net) is not None:
            source_memo[net] = frozenset()
            continue
        if instance == "port":
            source_memo[net] = frozenset([("port", pin)])
            continue
        if design.kind(instance) != "logic":
            source_memo[net] = frozenset([(design.kind(instance), instance)])
            continue
        inputs = [design.pins[instance][name] for name in live(instance, pin) if name in design.pins[instance]]
        if not expanded:
            if net in visiting:
                source_memo[net] = frozenset()
                continue
            visiting.add(net)
            stack.append((net, True))
            stack.extend((source, False) for source in inputs if source not in source_memo)
            continue
        found = set()
        for source in inputs:
            found |= source_memo.get(source, set())
        source_memo[net] = frozenset(found)
    return source_memo[start]


def leaves_of(start, limit=16):
    """The registers and ports under a net, through logic, or None past the limit."""
    found = set()
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or design.constants.get(net) is not None:
            continue
        seen.add(net)
        driver = design.driver(net)
        if driver is None or driver[0] == "port" or design.kind(driver[0]) != "logic":
            found.add(net)
            if len(found) > limit:
                return None
            continue
        stack.extend(design.pins[driver[0]][pin] for pin in live(*driver) if pin in design.pins[driver[0]])
    return found


def value_of(net, values, memo):
    if net in memo:
        return memo[net]
    constant = design.constants.get(net)
    if constant is not None:
        return constant
    if net in values:
        return values[net]
    driver = design.driver(net)
    if driver is None or driver[0] == "port" or design.kind(driver[0]) != "logic":
        # not a leaf of the cone, so the output does not follow it
        return 0
    instance, pin = driver
    cell = design.cell(instance)
    inputs = {name: value_of(source, values, memo)
              for name, source in design.pins[instance].items() if name in cell.inputs}
    memo[net] = cell.functions[pin][1](inputs)
    return memo[net]


def follows(net, port):
    """Whether the net can change with the port while the held inputs stay put.

    A structural trace finds the port behind a reset mux that the held test
    mode turns off, so the cone is evaluated for every value of its leaves.
    A cone too large to enumerate counts as following the port."""
    leaves = leaves_of(net)
    if leaves is None:
        return True
    port_net = design.netlist.find(port)
    if port_net not in leaves:
        return False
    others = sorted(leaves - {port_net})
    for pattern in range(1 << len(others)):
        values = {leaf: (pattern >> bit) & 1 for bit, leaf in enumerate(others)}
        values[port_net] = 0
        low = value_of(net, values, {})
        values[port_net] = 1
        if value_of(net, values, {}) != low:
            return True
    return False


def cone(register):
    """Flops that write the register: its data pins and the enables of its clock gates."""
    nets = []
    pins = design.pins[register]
    if design.kind(register) == "flop":
        nets += [pins[pin] for pin in design.data_pins(register) if pin in pins]
        for gate in tracer.of(register)[1]:
            gate_cell = design.cell(gate)
            nets += [design.pins[gate][pin] for pin in gate_cell.gate["enable"] if pin in design.pins[gate]]
    else:
        cell = design.cell(register)
        nets += [net for pin, net in pins.items()
                 if pin.split("[")[0] in cell.inputs and "BIST" not in pin and pin not in cell.clock_pins]
    found = set()
    for net in nets:
        found |= sources(net)
    return found


# reset sources of every flop in those cones
misses = []
reset_sources = collections.Counter()
reset_memo = {}
listing = []
for register in sorted(crossing):
    writers = {name for kind, name in cone(register) if kind == "flop"}
    if design.kind(register) == "flop":
        writers.add(register)
    listing.append((register, sorted(writers)))
    for flop in writers:
        if flop in reset_memo:
            continue
        cell = design.cell(flop)
        found = set()
        for pin in cell.async_pins:
            net = design.pins[flop].get(pin)
            if net is None:
                found.add(("open", f"{flop}/{pin}"))
            else:
                found |= sources(net)
        reset_memo[flop] = found
        for kind, name in found:
            if kind == "flop":
                reset_sources[netlist.register_name(name)] += 1
            elif kind == "port" and all(not follows(design.pins[flop][pin], name)
                                        for pin in cell.async_pins if pin in design.pins[flop]):
                reset_sources[f"(port {name}, masked by the held inputs)"] += 1
            else:
                misses.append((register, flop, kind, name))

# report
print(f"cross-sampled registers: {args.netlist}")
print(f"held: {', '.join(args.hold) or 'nothing'}")
directions = collections.defaultdict(list)
for register in crossing:
    directions[(registers[register], other[registers[register]])].append(register)
for (source, target), names in sorted(directions.items()):
    groups = collections.defaultdict(lambda: (set(), []))
    for name in names:
        path = netlist.module_path(name)
        paths, members = groups[re.sub(r"\[\d+\]", "[*]", path)]
        paths.add(path)
        members.append(netlist.register_name(name).split(".")[-1])
    print()
    print(f"{source} registers sampled on {target}: {len(names)}")
    for group, (paths, members) in sorted(groups.items()):
        text = ", ".join(netlist.collapse(dict.fromkeys(members)))
        if len(text) > 70:
            text = text[:67] + "..."
        print(f"  {group:<22} x{len(paths):<3} {len(members):>4}  {text}")
print()
print(f"flops that write them: {len(reset_memo)}")
print("their asynchronous resets come from")
for name, count in sorted(reset_sources.items()):
    print(f"  {name:<40} {count:>5} flops")
without = sum(1 for found in reset_memo.values() if not found)
print(f"  {'(no asynchronous reset)':<40} {without:>5} flops")

if args.list:
    with open(args.list, "w") as output:
        for register, writers in listing:
            output.write(f"{register}\t{registers[register]}\t{' '.join(writers)}\n")

failed = False
if problems:
    failed = True
    print()
    print(f"FAIL {len(problems)} clock pins can't be traced to a port, such as")
    for line in sorted(set(problems))[:10]:
        print(f"  {line}")
if not crossing:
    failed = True
    print(f"FAIL no register of {first} is sampled on {second} or back; the netlist can't be the block's")
if misses:
    failed = True
    print()
    print(f"FAIL {len(misses)} asynchronous resets in the write logic of cross-sampled registers "
          "come from elsewhere than a reset synchronizer:")
    for register, flop, kind, name in misses[:20]:
        writes = "" if flop == register else f", which writes {netlist.register_name(register)},"
        print(f"  {netlist.register_name(flop)}{writes} is reset from {kind} {name}")
print("cross-sampled registers: " + ("FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
