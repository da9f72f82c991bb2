# Picture of a GDS: klayout -zz -r scripts/layout_image.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS] [-rd macro=CELL]
#
# The supply mesh on M7 to M9 is left out, and a hardened macro (the bank) is drawn as a grey box, so
# that the top's own cells and wires can be seen.
import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "1600"))
macro = globals().get("macro", "l15_bank")

# ASAP7 stream numbers of the metals, and colours from low to high; M1, M2 and M5, which carry the
# rails and straps, are pale
metals = [(19, "M1"), (20, "M2"), (30, "M3"), (40, "M4"), (50, "M5"), (60, "M6")]
colours = [0xe4e4e4, 0xd8e2f4, 0x36b37e, 0xe5a823, 0xf2c4c4, 0x8e44ad]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(index).layout()
top = layout.top_cell()
bbox = top.dbbox()

# Each macro instance becomes a box on a layer of its own, and every standard cell but fill, decap and
# taps a box on another, drawn over the wires.
macro_layer = layout.layer(1000, 0)
cell_layer = layout.layer(1001, 0)
if layout.has_cell(macro):
    cell = layout.cell(macro)
    outline = cell.bbox()
    cell.clear()
    cell.shapes(macro_layer).insert(outline)
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_75t_" not in name or name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    top.shapes(cell_layer).insert(instance.bbox())
height = max(200, int(width * bbox.height() / bbox.width()))

view.clear_layers()
for (number, name), colour in zip(metals, colours):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
cells = lay.LayerPropertiesNode()
cells.source = "1001/0@1"
cells.fill_color = 0x2a6fdb
cells.frame_color = 0x2a6fdb
cells.dither_pattern = 0
view.insert_layer(view.end_layers(), cells)
macros = lay.LayerPropertiesNode()
macros.source = "1000/0@1"
macros.fill_color = 0xd0d0d0
macros.frame_color = 0x606060
macros.dither_pattern = 0
view.insert_layer(view.end_layers(), macros)
boundary = lay.LayerPropertiesNode()
boundary.source = "235/0@1"
boundary.frame_color = 0x000000
boundary.dither_pattern = 1
view.insert_layer(view.end_layers(), boundary)

view.zoom_box(bbox)
view.save_image(png, width, height)
print(f"layout image: {png}, {width} x {height}, {bbox.width():.1f} x {bbox.height():.1f} um")
