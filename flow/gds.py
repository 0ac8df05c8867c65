# GDS of a finished partition: the DEF read with the platform's technology
# and layer map, each cell's LEF view replaced by the kit's layout, cells kept
# as instances. klayout -zz -rd platform=DIR -rd design=NAME -rd def_file=FILE -rd gds=FILE -r flow/gds.py
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here by its absolute path
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(lef, f"{sram}.lef") for sram in ("fakeram_256x128", "fakeram7_128x64")]

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The top cell and what it places, without the kit's unused cells
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(layout.cell(design))

# The SRAMs have no layout in the kit and stay empty, as black boxes
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
final.write(gds)
print(f"[INFO] {gds}: {sum(1 for _ in final.each_cell())} cells, dbu {final.dbu}")
sys.exit(1 if errors else 0)
