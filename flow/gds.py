"""GDS merge"""

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]

# The register files and RAMs of the platform have no layout, so their cells stay empty
empty_allowed = re.compile(r"fake.*")
cell_layouts = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("R", "L", "SL")]
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/{name}.lef" for name in
              ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x28")]

# Read the DEF through the platform's layer map, with the LEF files given by full path because the technology
# file names them relative to a flow folder
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS: read {def_file}, top cell {top.name}", flush=True)

# Empty every master cell, vias aside, so that the kit's layouts fill them
masters = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_layouts:
    layout.read(path)
    print(f"GDS: merged {path}", flush=True)

# Stop on a master with no layout, unless it may be empty
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell.name.startswith("VIA"):
        continue
    if cell.bbox().empty():
        if empty_allowed.fullmatch(name):
            print(f"GDS: {name} left empty")
        else:
            missing.append(name)
if missing:
    print(f"GDS: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# Write the top cell and its tree alone, with the cells kept as instances
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
instances = sum(1 for _ in top.each_inst())
print(f"GDS: wrote {gds_file}, {instances} instances of {len(masters)} cells", flush=True)
