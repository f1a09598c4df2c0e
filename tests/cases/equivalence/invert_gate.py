"""Copy a flat netlist with one XOR gate before a register's data pin inverted.

python3 invert_gate.py REGISTER < netlist.v > faulty.v, with the register
named as in the RTL (u_asm.crc[5]).
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N"}

# complement cell and output pin of each
COMPLEMENT = {
    "sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"),
    "sg13g2_xnor2_1": ("sg13g2_xor2_1", "Y", "X"),
}


def main():
    register = sys.argv[1]
    text = sys.stdin.read()
    cells = []
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells.append((match, pins))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = len(cells) - 1

    prefix = "\\" + register + "$"
    flops = [index for index, (match, pins) in enumerate(cells)
             if match.group(2).startswith(prefix) and "D" in pins]
    if len(flops) != 1:
        sys.exit(f"invert_gate: {len(flops)} flip-flops named {register}")

    # nearest XOR gate before the data pin, breadth first
    seen = set()
    queue = [cells[flops[0]][1]["D"]]
    while queue:
        index = driver.get(queue.pop(0))
        if index is None or index in seen:
            continue
        seen.add(index)
        match, pins = cells[index]
        if match.group(1) in COMPLEMENT:
            cell, old_pin, new_pin = COMPLEMENT[match.group(1)]
            connections = match.group(3).replace(f".{old_pin}(", f".{new_pin}(")
            print(f"invert_gate: {match.group(2).strip()} {match.group(1)} -> {cell}", file=sys.stderr)
            sys.stdout.write(text[:match.start(1)] + cell + text[match.end(1):match.start(3)]
                             + connections + text[match.end(3):])
            return
        if "Q" not in pins:
            queue.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    sys.exit(f"invert_gate: no XOR gate before {register}")


main()
