# GDS of the finished top: the DEF read with the platform's technology and
# layer map, every cell's LEF view replaced by its layout, the kit's cells and
# each partition's own GDS, cells kept as instances.
# klayout -zz -rd platform=DIR -rd def_file=FILE -rd partitions="NAME=LEF,GDS,DEF ..."
#   -rd without="NAME ..." -rd gds=FILE -r flow/gds_gurk_tlb.py
import os
import re
import sys

import pya

design = "gurk_tlb"
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here by its absolute path
views = {}
for entry in partitions.split():
    name, files = entry.split("=", 1)
    views[name] = [os.path.abspath(path) for path in files.split(",")]
lef = os.path.join(platform, "lef")
kit_lefs = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(lef, f"{sram}.lef") for sram in ("fakeram_256x128", "fakeram7_128x64")]


def layout_options(lef_files):
    result = technology.load_layout_options
    config = result.lefdef_config
    config.lef_files = lef_files
    result.lefdef_config = config
    return result


# A partition's own DEF is read without the partitions' abstracts, whose
# macro has the DEF's design name
options = layout_options(kit_lefs + [files[0] for files in views.values()])
partition_def_options = layout_options(kit_lefs)


# The instances of a layout's top cell, by master and placement. A partition's
# GDS must place exactly the instances of the DEF that its views came from.
def placements(source):
    top = source.top_cell()
    found = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        found.add((name, str(instance.dcplx_trans)))
    return found


def def_layout(path):
    result = pya.Layout()
    result.read(path, partition_def_options)
    return result


layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Each partition's GDS replaces its abstract. Its copies of the kit's cells
# and vias are the same as the top's, so they are overwritten, not added.
errors = 0
partition_options = pya.LoadLayoutOptions()
partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
# A partition named in without has no layout yet and stays a black box, as
# the SRAMs do; the GDS is then not the hand-off
left_out = without.split() if "without" in globals() else []
for name, (_, path, database) in views.items():
    if name in left_out:
        print(f"[WARNING] {name} is left out, its cell stays empty")
        continue
    source = pya.Layout()
    source.read(path)
    placed = placements(source)
    expected_placements = placements(def_layout(database))
    if placed != expected_placements:
        print(f"[ERROR] {path} places {len(placed)} instances and {database} {len(expected_placements)}, "
              f"{len(placed ^ expected_placements)} differ, so it is not the layout of the partition that the view shows")
        errors += 1
        continue
    if source.top_cell().name != name:
        print(f"[ERROR] {path} holds {source.top_cell().name}, not {name}")
        errors += 1
        continue
    # The abstract's cell stays empty, since its macro names a FOREIGN
    # cell, so the outline comes from the LEF's SIZE
    box = source.top_cell().dbbox()
    with open(views[name][0]) as file:
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", file.read(), re.M)
    expected = (float(size.group(1)), float(size.group(2))) if size else None
    if expected is None or abs(box.width() - expected[0]) > 0.5 or abs(box.height() - expected[1]) > 0.5:
        print(f"[ERROR] {path} is {box.width():.3f} x {box.height():.3f} um, but the top placed a view of {expected}")
        errors += 1
        continue
    layout.read(path, partition_options)
    print(f"[INFO] {name} from {path}")

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(layout.cell(design))

# The SRAMs have no layout in the kit and stay empty, as black boxes
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name) and cell.name not in left_out:
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
final.write(gds)
print(f"[INFO] {gds}: {sum(1 for _ in final.each_cell())} cells, dbu {final.dbu}")
sys.exit(1 if errors else 0)
