# Picture of the placed l15_bank from flow/bank/image.tcl's boxes:
# klayout -zz -r flow/bank/image.py -rd boxes=BOXES -rd png=PNG
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("l15_bank")
styles = {"die": 0x000000, "sram": 0x707070, "blockage": 0xf0b040, "cell": 0x6090d0, "tap": 0x6090d0,
          "flop": 0x30a050, "pin": 0xd02020}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}

for line in open(boxes):
    kind, x1, y1, x2, y2 = line.split()
    box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
    if kind == "pin":
        box = box.enlarged(0.4, 0.4)
    top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
kinds = list(styles)
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    kind = kinds[properties.source_layer]
    properties.fill_color = styles[kind]
    properties.frame_color = styles[kind]
    properties.dither_pattern = 1 if kind == "die" else (5 if kind == "blockage" else 0)
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(png, 800, 800)
