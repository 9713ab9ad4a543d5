import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ("R", "L", "SL")

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, since the technology file counts them from the DEF's folder
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavors] + \
    macro_lefs.split()

# cells come from the kit's GDS; a macro without one stays an empty cell, as a black box
cell_layouts = []
for vt in flavors:
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(library)
# hardened blocks bring their own layout
for block_gds in globals().get("macro_gds", "").split():
    block = pya.Layout()
    block.read(block_gds)
    cell_layouts.append(block)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# pin shapes drawn as metal too, which the DRC deck reads on datatype 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print(f"gds merge: {top.name}, {len(list(top.each_inst()))} instances, empty cells: {', '.join(empty) or 'none'}")
layout.write(gds_file)
