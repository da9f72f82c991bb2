# Congestion map picture from a flow's congestion CSV (layer, x_um, y_um, usage_pct in 20 um tiles):
# klayout -zz -r scripts/congestion_image.py -rd csv=FILE -rd png=FILE
import csv as csvfile
import klayout.db as db
import klayout.lay as lay

tile = 20.0
bins = [(25, 0xdbe9f6), (50, 0x9ecae1), (75, 0x4292c6), (90, 0xfdae6b), (100, 0xe6550d), (1e9, 0x7f0000)]

# One panel a layer, two columns from the lowest layer down
rows = list(csvfile.DictReader(open(csv)))
layers = sorted({row["layer"] for row in rows}, key=lambda name: int(name[1:]))
height = max(float(row["y_um"]) for row in rows) + tile
width = max(float(row["x_um"]) for row in rows) + tile
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
indexes = [layout.layer(index + 1, 0) for index in range(len(bins))]
frame = layout.layer(100, 0)
for panel, name in enumerate(layers):
    left = (panel % 2) * (width + 80.0)
    offset = -(panel // 2) * (height + 30.0)
    top.shapes(frame).insert(db.DBox(left, offset, left + width, offset + height))
    top.shapes(frame).insert(db.DText(name, db.DTrans(left - 60.0, offset + height / 2)))
    for row in rows:
        if row["layer"] != name:
            continue
        usage = float(row["usage_pct"])
        bin_index = next(index for index, (limit, _) in enumerate(bins) if usage <= limit)
        x = float(row["x_um"]) + left
        y = float(row["y_um"]) + offset
        top.shapes(indexes[bin_index]).insert(db.DBox(x, y, x + tile, y + tile))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for index, (limit, colour) in enumerate(bins):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = "100/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.zoom_box(top.dbbox().enlarged(20.0))
box = top.dbbox()
view.save_image(png, 1200, int(1200 * (box.height() + 40) / (box.width() + 40)))
print(f"congestion image: {png}, layers {' '.join(layers)}; tiles up to 25, 50, 75, 90, 100% and over")
