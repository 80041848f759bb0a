# GDS stream of the final layout

import re
import sys

import pya

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Read the DEF with the platform's layer map and LEFs, by absolute path
print(f"stream: reading {in_def}")
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
tags = [VT_TAGS[vt] for vt in vts.split()]
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
    + [f"{platform}/lef/{macro}.lef" for macro in macros.split()]
)
layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Replace the LEF views of the cells with the kit's cell GDS, as it lies
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in tags:
    path = f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds"
    print(f"stream: merging {path}")
    layout.read(path)

# Keep the design's own tree and fail on a cell left without layout
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top.name).copy_tree(top)
allowed = re.compile(empty) if empty else None
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"ERROR stream: {cell.name} has no layout")
            errors += 1
    elif cell.name != top.name and cell.parent_cells() == 0:
        print(f"ERROR stream: orphan cell {cell.name}")
        errors += 1

stream.write(out)
print(f"stream: wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
