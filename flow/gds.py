# ==============================================================================
#  gds.py    routed DEF merged with the cells' GDS
# ==============================================================================

import glob
import os
import sys

import pya

design = "memcache"
design_def = os.path.abspath(design_def)
platform = os.path.abspath(platform)
output = os.path.abspath(output)
macro_names = macros.split()

# ------------------------------------------------------------------------------
#  Layer map and views
# ------------------------------------------------------------------------------
# The technology file names its LEFs relative to the DEF's folder, so the
# list is given here in full, or the vias would be lost with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[LR]_1x_220121a.lef")))
    + [os.path.join(platform, "lef", name + ".lef") for name in macro_names]
)
# Cells are built from their LEF views, so that the macros, which have no
# layout, keep their pins. Placement blockages and regions are no layout and
# would land on layers that the map does not name.
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_[LR]_220121a.gds")))

# ------------------------------------------------------------------------------
#  Routed design
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(design)
if top is None:
    sys.exit("gds: no cell %s in %s" % (design, design_def))

# The macros have no layout in the kit and stay black boxes. Their LEF pins
# are copied onto the drawn metal, so that the wires that end on them trace.
for name in macro_names:
    macro = layout.cell(name)
    if macro is None:
        sys.exit("gds: macro %s is not in the design" % name)
    for info in layout.layer_infos():
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        macro.shapes(drawn).insert(macro.shapes(layout.layer(info)))

# Standard cells are cleared of their LEF views and take the kit's layout.
kit_cells = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    kit_cells |= {cell.name for cell in library.each_cell()}
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# ------------------------------------------------------------------------------
#  Missing layouts
# ------------------------------------------------------------------------------
lef_cells = set()
for path in options.lefdef_config.lef_files[1:]:
    with open(path) as lef:
        lef_cells |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in lef_cells - set(macro_names) and (cell.name not in kit_cells or cell.bbox().empty()):
        empty.append(cell.name)
if empty:
    sys.exit("gds: %d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------
# Only the design's own tree is written, with every cell as an instance.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Without the write time in the header, a rebuild gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(output, options)
print("gds: wrote %s, %d cells, from %d cell libraries" % (output, result.cells(), len(cell_gds)))
