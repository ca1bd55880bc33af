import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
threshold_tags = [vt.replace("VT", "") for vt in os.environ["VT"].split()]
macro_types = [os.environ["WINDOW_MACRO"], "fakeram_256x128", "fakeram7_256x34"]

# LAYER MAP AND VIEWS
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's folder, so every LEF is
# named here with its full path; otherwise the vias would be lost with only a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in threshold_tags] + \
    [f"{platform}/lef/{macro}.lef" for macro in macro_types]
config.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in threshold_tags]

# MERGE
# Cells stay instances of the kit's own layouts. The SRAMs have no layout, so their cells are left empty and
# taken as black boxes.
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
for macro in macro_types:
    index = layout.cell_by_name(macro)
    if index is not None:
        layout.cell(index).clear()

# Every standard cell must have come from a GDS, not from its LEF outline.
libraries = db.Layout()
for path in config.macro_layout_files:
    libraries.read(path)
drawn = {cell.name for cell in libraries.each_cell()}
missing = sorted({layout.cell(index).name for index in top.called_cells()} - drawn - set(macro_types)
                 - {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA") or "_VIA" in cell.name})
if missing:
    sys.exit(f"gds: cells without a layout: {' '.join(missing[:10])}")

layout.write(os.environ["GDS"])
print(f"gds: {os.environ['GDS']}, top cell {top.name}, {len(list(top.each_inst()))} instances")
