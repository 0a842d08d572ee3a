import os
import pya

# drawn metal by GDS layer number, lowest first; device layers would hide the wires
metals = [(19, 0xbab0ac), (20, 0x4e79a7), (30, 0x59a14f), (40, 0xf28e2b), (50, 0xe15759),
          (60, 0xb07aa1), (70, 0x76b7b2), (80, 0x9c755f), (90, 0x303030)]

view = pya.LayoutView()
index = view.load_layout(os.environ["GDS"], False)
layout = view.cellview(index).layout()
view.clear_layers()
for number, colour in metals:
    if layout.find_layer(number, 0) is None:
        continue
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
box = layout.top_cell().dbbox().enlarged(1, 1)
view.zoom_box(box)
width = 1200
view.save_image(os.environ["PNG"], width, int(width * box.height() / box.width()))
print("image: " + os.environ["PNG"])
