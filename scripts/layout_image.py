# Picture of a GDS: klayout -zz -r scripts/layout_image.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS]
import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "1600"))

# ASAP7 stream numbers of the metals, and colours from low to high
metals = [(19, "M1"), (20, "M2"), (30, "M3"), (40, "M4"), (50, "M5"), (60, "M6"), (70, "M7"), (80, "M8"), (90, "M9")]
colours = [0x9fa8b8, 0x5b8def, 0x36b37e, 0xe5a823, 0xd9534f, 0x8e44ad, 0x16a2b8, 0x7f8c8d, 0x2c3e50]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(index).layout()
top = layout.top_cell()
bbox = top.dbbox()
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
boundary = lay.LayerPropertiesNode()
boundary.source = "235/0@1"
boundary.frame_color = 0x000000
boundary.dither_pattern = 1
view.insert_layer(view.end_layers(), boundary)

view.zoom_box(bbox)
view.save_image(png, width, height)
print(f"layout image: {png}, {width} x {height}, {bbox.width():.1f} x {bbox.height():.1f} um")
