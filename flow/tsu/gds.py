"""Stream tsu to GDS from the final DEF and the platform's cell layouts."""

import os
import re
import sys

import klayout.db as db

design = "tsu"
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
build = os.environ.get("TSU_BUILD_DIR") or os.path.join(root, "build", design)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The register file has no layout in the platform and stays an empty cell
allow_empty = re.compile(r"fake.*")

# Layer map and LEF files
# The platform's .lyt names its LEF relative to the DEF's folder, so we give every LEF by its full path;
# otherwise the vias are lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")],
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
]
options.lefdef_config.read_lef_with_def = True

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top_index = layout.cell(design).cell_index()

# Cell views from the platform's GDS
# The abstracts that the DEF reader made are emptied first, so that the cell layouts replace them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Top cell and its tree alone, cells kept as instances
streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
via_cells = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {streamed.cells()} cells, {via_cells} via cells")
if via_cells == 0:
    print("gds: no via cells, the LEF files were not read")
    errors += 1
if errors:
    sys.exit(1)

streamed.write(os.path.join(build, "final.gds"))
