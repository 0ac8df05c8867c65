# Layout picture of a routed level from its GDS: cell outlines and M1 to M5.
# klayout -zz -rd gds=FILE -rd image=FILE.png -r flow/gds_image.py
import pya

# layer, datatype, colour
styles = [
    (235, 0, 0x202124),
    (19, 0, 0x9aa0a6),
    (20, 0, 0x4285f4),
    (30, 0, 0x34a853),
    (40, 0, 0xfbbc04),
    (50, 0, 0xea4335),
]

view = pya.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
for layer, datatype, colour in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if layer == 235 else 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = int(size) if "size" in globals() else 800
view.save_image(image, width, int(width * box.height() / box.width()))
