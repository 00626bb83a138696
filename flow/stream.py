# GDS of the final layout: the DEF's wires and vias with the cells' own layouts, on the
# platform's layer map (pins on datatype 251). Run as klayout -zz -rd def_file=.. -rd gds_file=..
import os
import re
import sys

import pya

design = "belukha_ec"
platform = os.environ["PLATFORM_DIR"]

# The platform's technology file names its LEF by a relative path, which would be looked up
# beside the DEF. The LEF files are given whole here, and nothing else is read with the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (given by -rd)
top = layout.cell(design)

# The cells' LEF abstracts give way to their layouts. Vias that the DEF made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The macro has no layout in the kit and stays an empty cell. Any other empty cell is a fault.
faults = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram_", cell.name):
        print(f"stream: cell {cell.name} has no layout")
        faults += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        faults += 1

result.write(gds_file)  # noqa: F821 (given by -rd)
print(f"stream: wrote {gds_file} with {result.cells()} cells")  # noqa: F821
sys.exit(1 if faults else 0)
