"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
for name in names:
    header = re.sub(r",?\s*\b%s\b(?=\s*[,)]|\s*$)" % re.escape(name), "", header)
header = header.replace("(,", "(").replace("( ,", "(")
body = text[header_end:]
for name in names:
    body = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), r"wire\1%s;" % name, body)
sys.stdout.write(header + body)
