import os
import re
import sys
import tempfile
import pya

env = os.environ
platform = os.path.abspath(env["PLATFORM_DIR"])
design = env["DESIGN_NAME"]
vt_tags = [vt.replace("VT", "") for vt in env["VT_LIST"].split()]
macros = env["MACROS"].split()
blocks = env.get("BLOCKS", "").split()
block_gds = env.get("BLOCK_GDS", "").split()
block_lefs = [path for path in env.get("BLOCK_VIEWS", "").split() if path.endswith(".lef")]

lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % tag for tag in vt_tags]
lefs += [platform + "/lef/%s.lef" % macro for macro in macros]
lefs += [os.path.abspath(path) for path in block_lefs]
cell_gds = [platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % tag for tag in vt_tags]
errors = []

# The platform's .lyt names the technology LEF relative to the DEF's folder, and a DEF read from
# anywhere else loses every LEF via with only a warning. Every LEF is therefore given by full path.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(env["DEF"], options)
top = layout.cell(design)

# cells from the LEFs are outlines only: the library layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)
library_cells = set(cell.name for cell in layout.each_cell()) - {design}

# A block's own cells (its vias) may share a name with this level's, so they are renamed before its
# layout overwrites the empty block cell; its library cells and macros are the same as this level's.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block, path in zip(blocks, block_gds):
    source = pya.Layout()
    source.read(path)
    if source.cell(block) is None:
        errors.append("%s has no cell %s" % (path, block))
        continue
    for cell in source.each_cell():
        if cell.name != block and cell.name not in library_cells and cell.name not in macros:
            cell.name = block + "_" + cell.name
    with tempfile.TemporaryDirectory() as scratch:
        renamed = os.path.join(scratch, block + ".gds")
        source.write(renamed)
        layout.read(renamed, overwrite)
    print("gds: %s merged from %s" % (block, path))

# only the tree below the top cell is kept
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(layout.cell(design))

for cell in final.each_cell():
    if cell.is_empty():
        if any(cell.name == macro for macro in macros):
            print("gds: %s has no layout in the platform and stays empty" % cell.name)
        else:
            errors.append("cell %s is empty" % cell.name)
    if cell.name != design and cell.parent_cells() == 0:
        errors.append("cell %s is not used" % cell.name)

# every via layer up to the top routing layer must carry shapes
via_layers = dict(re.findall(r"'(V\d) : (\d+/\d+)'", open(platform + "/KLayout/asap7.lyt").read()))
top_layer = int(env["MAX_ROUTING_LAYER"].lstrip("M"))
for number in range(1, top_layer):
    name = "V%d" % number
    layer, datatype = (int(field) for field in via_layers[name].split("/"))
    index = final.find_layer(layer, datatype)
    count = 0
    if index is not None:
        shapes = final_top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print("gds: %d shapes on %s" % (count, name))
    if count == 0:
        errors.append("no shapes on %s" % name)

if errors:
    for error in errors:
        print("gds: " + error)
    sys.exit(1)
final.write(env["GDS"])
print("gds: wrote %s" % env["GDS"])
