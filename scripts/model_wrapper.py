#!/usr/bin/env python3
"""Top-level wrapper that instantiates a block by its timing model, with the ports of its netlist."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: model_wrapper.py NETLIST WRAPPER")
text = open(sys.argv[1]).read()
header = re.search(r'module edca\s*\((.*?)\);(.*?)(?=\n\s*(?:wire|sg13g2|RM_|assign))', text, re.S)
if not header:
    sys.exit(f"FAIL model wrapper: no module edca header in {sys.argv[1]}")
ports = []
declarations = []
for match in re.finditer(r'^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);', header.group(2), re.M):
    direction, width, names = match.group(1), match.group(2) or '', match.group(3)
    for name in names.split(','):
        name = name.strip()
        ports.append(name)
        declarations.append(f"  {direction} {width} {name};")
if not ports:
    sys.exit(f"FAIL model wrapper: no ports in {sys.argv[1]}")
connections = ", ".join(f".{port}({port})" for port in ports)
with open(sys.argv[2], "w") as out:
    out.write(f"// written by scripts/model_wrapper.py from {sys.argv[1]}\n")
    out.write(f"module edca_top ({', '.join(ports)});\n")
    out.write("\n".join(declarations) + "\n")
    out.write(f"  edca u_edca ({connections});\n")
    out.write("endmodule\n")
