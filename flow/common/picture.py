import os
import pya

unit_colours = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xb07aa1, 0x76b7b2, 0xedc948, 0x9c755f, 0xff9da7]
other_colour = 0xbab0ac

die = None
boxes = {}
with open(os.environ["BOXES"]) as lines:
    for line in lines:
        kind, label, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            die = box
        else:
            boxes.setdefault(kind, []).append((label, box))
if die is None:
    raise SystemExit("picture: no die area in " + os.environ["BOXES"])

# units of a few hundred cells or more get their own colour, the rest (repair, clock tree, ports) one grey
sizes = {}
for label, box in boxes.get("cell", []):
    sizes[label] = sizes.get(label, 0) + 1
units = sorted((label for label in sizes if label != "top" and sizes[label] >= 200), key=lambda label: -sizes[label])
units = units[:len(unit_colours)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(name, fill, frame, pattern=0, width=1):
    index = layout.layer(len(styles) + 1, 0, name)
    styles.append((len(styles) + 1, name, fill, frame, pattern, width))
    return top.shapes(index)


margin = 2.0
pixels = 1200
pixel = (die.width() + 2 * margin) / pixels


# the stroke font draws one pixel wide, so each text is drawn at nine offsets a pixel apart
def write(shapes, string, x, y, size, align):
    for dx in (-pixel, 0, pixel):
        for dy in (-pixel, 0, pixel):
            text = pya.DText(string, x + dx, y + dy)
            text.size = size
            text.halign = align
            text.valign = pya.VAlign.VAlignCenter
            shapes.insert(text)


# drawn from the bottom up: partitions and their names, cells, SRAMs, crossing buffers
partitions = layer("partition", 0xe8edf3, 0x4e79a7, width=2)
for label, box in boxes.get("partition", []):
    partitions.insert(box)

labels = layer("label", 0x1f1f1f, 0x1f1f1f)
for label, box in boxes.get("partition", []):
    write(labels, label, box.center().x, box.center().y, 14.0, pya.HAlign.HAlignCenter)

unit_shapes = {unit: layer(unit, colour, colour) for unit, colour in zip(units, unit_colours)}
other_shapes = layer("other cells", other_colour, other_colour)
for label, box in boxes.get("cell", []):
    unit_shapes.get(label, other_shapes).insert(box)

srams = layer("SRAM", 0x303030, 0x303030)
for label, box in boxes.get("sram", []):
    srams.insert(box)

# a crossing buffer is about 1 um wide, under 3 pixels, so it is drawn 3 um square about its centre
crossings = layer("crossing buffer", 0xd62728, 0xd62728)
for label, box in boxes.get("crossing", []):
    crossings.insert(pya.DBox(box.center(), box.center()).enlarged(1.5, 1.5))

outline = layer("die", 0, 0x303030, pattern=1)
outline.insert(die)

# legend under the die, one swatch for every kind that is drawn, in lines as wide as the die
size = die.width() / 95
entries = [(shapes, name) for shapes, name in [(srams, "SRAM"), (crossings, "crossing buffer")]
           + [(unit_shapes[unit], unit) for unit in units] + [(other_shapes, "other cells")]
           if not shapes.is_empty()]
x = die.left
y = die.bottom - margin - size

# KLayout marks a text's origin with a dot, so the origin is put under the swatch, which is drawn later
for shapes, name in entries:
    width = size / 2 + 0.85 * size * (len(name) + 1)
    if x > die.left and x + width > die.right:
        x = die.left
        y -= 2 * size
    shapes.insert(pya.DBox(x, y - size / 2, x + size, y + size / 2))
    write(labels, " " + name, x + size / 2, y, size, pya.HAlign.HAlignLeft)
    x += width + 2 * size
area = die + pya.DBox(die.left, y - size, die.right, y)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for number, name, fill, frame, pattern, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.zoom_box(area.enlarged(margin, margin))
view.save_image(os.environ["PNG"], pixels, int(pixels * (area.height() + 2 * margin) / (area.width() + 2 * margin)))
print("picture: %s, %s" % (os.environ["PNG"], ", ".join("%d %s" % (len(boxes.get(kind, [])), kind) for kind in sorted(boxes))))
