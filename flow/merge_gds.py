# Streams the final DEF and merges the layouts of the cells and SRAMs into it.
# klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd out=GDS -rd tech=LYT
#   -rd layer_map=MAP -rd lefs="LEF ..." -rd cells="GDS ..." [-rd allow_empty=REGEX]
import re
import sys

import pya

lefs = lefs.split()
cell_files = cells.split()
allowed_empty = re.compile(globals().get("allow_empty", "") or "^$")

# DEF with the LEF views for sizes, pins and vias
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_lef_pins = False
lefdef.produce_cell_outlines = False
lefdef.dbu = 0.001

layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.top_cell()

# each placed master of the LEF files takes its drawn layout; vias stay as
# the DEF reader made them
macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
masters = {}
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macros:
        masters[cell.name] = cell
found = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    for name, cell in masters.items():
        if name in found:
            continue
        source = library.cell(name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        found.add(name)

missing = sorted(name for name in masters if name not in found and not allowed_empty.search(name))
if missing:
    print("merge_gds: no layout for " + " ".join(missing[:20]))
    sys.exit(1)

# Cells left behind by the libraries' own hierarchy are kept; only cells
# that nothing places and that are not the top are dropped.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(out)
print("merge_gds: %s with %d masters" % (out, len(found)))
