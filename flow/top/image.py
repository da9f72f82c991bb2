# Picture of the placed l15_top from flow/top/image.tcl's boxes:
# klayout -zz -r flow/top/image.py -rd boxes=BOXES -rd png=PNG
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("l15_top")
styles = {"die": 0x000000, "bank": 0xb0b0b0, "clkgen": 0x804000, "keepout": 0xf0b040, "tap": 0xc0d0e0,
          "cell": 0x3070d0, "flop": 0x20a040, "pin": 0xd02020}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}

for line in open(boxes):
    kind, x1, y1, x2, y2 = line.split()
    box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
    if kind == "pin":
        box = box.enlarged(0.3, 0.3)
    top.shapes(layers[kind]).insert(box)
    if kind == "die":
        outline = box

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
node = view.begin_layers()
kinds = list(styles)
while not node.at_end():
    properties = node.current().dup()
    kind = kinds[properties.source_layer]
    properties.fill_color = styles[kind]
    properties.frame_color = styles[kind]
    properties.dither_pattern = 1 if kind in ("die", "keepout") else 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_box(outline.enlarged(5, 5))
view.save_image(png, 1500, int(1500 * (outline.height() + 10) / (outline.width() + 10)))
