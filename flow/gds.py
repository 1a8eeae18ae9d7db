import os
import sys
import pya

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD_DIR"]
vts = os.environ["VT_LIST"].split()
macros = os.environ["MACRO_MASTERS"].split()
top_name = "farad_mle"

# LAYER MAP
# The platform's technology gives the layer map, with pins on datatype 251 and
# labels on 2. Its LEF path counts from the DEF's folder, and a DEF read from
# anywhere else loses its vias with only a warning, so every LEF is named in full.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts] + \
    [f"{platform}/lef/{macro}.lef" for macro in macros]
config.read_lef_with_def = False
config.produce_placement_blockages = False

# DEF
layout = pya.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.cell(top_name)

# CELL LAYOUTS
# Cells made from the LEF are emptied and take their layout from the library
# GDS by name. Via cells stay as the DEF made them. The fakeram macros have no
# GDS and stay empty, so they stream as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# STREAM
# Only the design's own tree is copied, which leaves out the unused library cells.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in macros]
if empty:
    print(f"ERROR: cells without layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)
result.write(f"{build}/6_final.gds")
print(f"wrote {build}/6_final.gds with {result.cells()} cells")
