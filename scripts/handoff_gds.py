# Cells of the hand-off GDS: every partition's cell in the top must hold the
# partition's own layout, not an empty abstract.
# klayout -zz -rd gds=FILE -rd partitions="NAME=GDS ..." -rd listing=FILE -r scripts/handoff_gds.py
import sys

import pya

design = "gurk_tlb"
errors = []


# Instances placed directly in a cell, by master
def children(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def shape_count(cell, layout):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
lines = [f"file {gds}", f"cells {layout.cells()}", f"top cells {' '.join(tops)}"]
if tops != [design]:
    errors.append(f"top cells are {tops}, not {design} alone")
top = layout.cell(design)
placed = children(top) if top else {}
if top:
    box = top.dbbox()
    lines.append(f"{design} {box.width():.3f} x {box.height():.3f} um, {sum(placed.values())} instances "
                 f"of {len(placed)} cells (vias included), {shape_count(top, layout)} shapes of its own")

# Each partition against its own GDS: the same instances of the same cells,
# the same outline and the same shapes of its own
for entry in partitions.split():
    name, path = entry.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        errors.append(f"{name} is not in {gds}")
        continue
    own = pya.Layout()
    own.read(path)
    reference = own.cell(name)
    if reference is None:
        errors.append(f"{path} holds no cell {name}")
        continue
    merged = children(cell)
    expected = children(reference)
    box = cell.dbbox()
    count = placed.get(name, 0)
    lines.append(f"{name} placed {count} {'time' if count == 1 else 'times'} in {design}, "
                 f"{box.width():.3f} x {box.height():.3f} um, {sum(merged.values())} instances of {len(merged)} "
                 f"cells (vias included), {shape_count(cell, layout)} shapes of its own")
    if placed.get(name, 0) == 0:
        errors.append(f"{name} is not placed in {design}")
    if not merged:
        errors.append(f"{name} is empty in {gds}")
    if merged != expected:
        errors.append(f"{name} in {gds} places {sum(merged.values())} instances, its own GDS {path} {sum(expected.values())}")
    if abs(box.width() - reference.dbbox().width()) > 0.001 or abs(box.height() - reference.dbbox().height()) > 0.001:
        errors.append(f"{name} in {gds} is not the size of {path}")
    if shape_count(cell, layout) != shape_count(reference, own):
        errors.append(f"{name} in {gds} has {shape_count(cell, layout)} shapes of its own, {path} {shape_count(reference, own)}")

# Cells without layout: the SRAMs alone, which the kit has only as abstracts
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
lines.append(f"empty cells {' '.join(empty) if empty else 'none'}")
for name in empty:
    if not name.startswith("fakeram"):
        errors.append(f"cell {name} has no layout")

lines += [f"FAIL {error}" for error in errors]
lines.append("GDS FAIL" if errors else "GDS PASS")
with open(listing, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if errors else 0)
