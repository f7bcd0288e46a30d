# GDS from the final DEF, with the cell layouts merged in; run by klayout -zz -r

import os
import re
import sys

import pya

# Variables from klayout -rd: design, build, platform
top_name = design  # noqa: F821
build_dir = os.path.abspath(build)  # noqa: F821
platform_dir = platform  # noqa: F821
vts = os.environ.get("PRIMARY_VT", "L").split() + os.environ.get("OTHER_VT", "SL").split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))
macros = ("fakeram7_256x256", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")

# The technology's LEF paths count from the DEF's folder, so every LEF is given by absolute path.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform_dir}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    + [f"{platform_dir}/lef/{macro}.lef" for macro in macros]
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build_dir}/6_final.def", options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"[gds] ERROR: no cell {top_name} in the DEF")

# LEF abstracts are replaced by the cells' layouts; vias and fill made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"[gds] {cell.name} has no layout and stays an empty cell")
        else:
            print(f"[gds] ERROR: {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"[gds] ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(f"{build_dir}/6_final.gds")
print(f"[gds] {build_dir}/6_final.gds written, {streamed.cells()} cells")
