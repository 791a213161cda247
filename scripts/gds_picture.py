# ==========================================================================
# gds_picture.py  Picture of a layout from its GDS
# ==========================================================================

# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE
#         -rd width=PIXELS [-rd layers=M1,M2,...]
# The layers are drawn by their ASAP7 GDS numbers, with the cells' own
# shapes below and the routing layers above.

import pya

LAYERS = {
    "M1": (19, 0, 0x4060c0),
    "M2": (20, 0, 0x40a040),
    "M3": (30, 0, 0xc08040),
    "M4": (40, 0, 0xa040a0),
    "M5": (50, 0, 0x40a0a0),
    "M6": (60, 0, 0xc0c040),
    "M7": (70, 0, 0xd04040),
}

gds = gds  # noqa: F821 (set by -rd)
png = png  # noqa: F821
width = int(width)  # noqa: F821
try:
    names = layers.split(",")  # noqa: F821
except NameError:
    names = list(LAYERS)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.load_layout(gds, 0)
view.max_hier()
for name in names:
    layer, datatype, colour = LAYERS[name]
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 2
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()

box = view.active_cellview().cell.bbox().to_dtype(view.active_cellview().layout().dbu)
height = max(1, round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
