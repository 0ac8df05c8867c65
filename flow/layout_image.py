# Layout picture of a placed level from the outlines that the placement
# writes: macros, flops, logic, buffers, taps, blockages, regions, pins and
# power pins. klayout -zz -rd shapes=FILE -rd image=FILE.png -r flow/layout_image.py
import pya

styles = {
    "die": (0x202124, 1, 2),
    "region": (0x1a73e8, 1, 2),
    "blockage": (0xd93025, 1, 1),
    "strap": (0xf9ab00, 0, 0),
    "macro": (0x80868b, 0, 1),
    "tap": (0xdadce0, 0, 0),
    "logic": (0x34a853, 0, 0),
    "buffer": (0xfa7b17, 0, 0),
    "flop": (0x4285f4, 0, 0),
    "pin": (0xa142f4, 0, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(styles)}
with open(shapes) as file:
    for line in file:
        kind, x1, y1, x2, y2 = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)))

outlines = image + ".gds"
layout.write(outlines)
view = pya.LayoutView()
view.load_layout(outlines, True)
view.clear_layers()
for number, (kind, (color, hollow, width)) in enumerate(styles.items()):
    props = pya.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = int(size) if "size" in globals() else 800
view.save_image(image, width, int(width * box.height() / box.width()))
import os
os.remove(outlines)
