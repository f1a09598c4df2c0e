"""Copy a placed netlist with spare cells added: python3 add_spares.py < placed.v > spared.v"""
import re
import sys

# cell and input pins of each spare gate
GATES = [
    ("sg13g2_nand2_1", ["A", "B"]),
    ("sg13g2_nor2_1", ["A", "B"]),
    ("sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("sg13g2_o21ai_1", ["A1", "A2", "B1"]),
    ("sg13g2_inv_2", ["A"]),
    ("sg13g2_buf_4", ["A"]),
    ("sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("sg13g2_xor2_1", ["A", "B"]),
    ("sg13g2_dlygate4sd3_1", ["A"]),
]

text = sys.stdin.read()
gate = re.search(r"sg13g2_slgcp_1\s+(?:\\\S+|\w+)\s*\([^;]*?\.GCLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", text)
if gate is None:
    sys.exit("add_spares: no clock gate in the netlist")
gated_clock = gate.group(1).strip()

lines = []
for index, (cell, pins) in enumerate(GATES):
    name = f"spare_added_{index}"
    lines += [f"  wire {name}_lo, {name}_hi;",
              f"  sg13g2_tielo {name}_tielo (.L_LO({name}_lo));",
              f"  sg13g2_tiehi {name}_tiehi (.L_HI({name}_hi));"]
    ties = ", ".join(f".{pin}({name}_{'lo' if number % 2 == 0 else 'hi'})" for number, pin in enumerate(pins))
    lines.append(f"  {cell} {name} ({ties});")

# scan flop on a gated clock with data, scan and reset tied low
name = f"spare_added_{len(GATES)}"
lines += [f"  wire {name}_lo;",
          f"  sg13g2_tielo {name}_tielo (.L_LO({name}_lo));",
          f"  sg13g2_sdfrbp_1 {name} (.CLK({gated_clock}), .D({name}_lo), .SCE({name}_lo), "
          f".SCD({name}_lo), .RESET_B({name}_lo), .Q(), .Q_N());"]

end = text.rindex("endmodule")
sys.stdout.write(text[:end] + "\n".join(lines) + "\n" + text[end:])
print(f"add_spares: {len(GATES)} gates and a flop on {gated_clock}", file=sys.stderr)
