# GDS merge stage

import os
import re
import sys

import klayout.db as db

level = sys.argv[1]
partitions = sys.argv[2].split() if len(sys.argv) > 2 else []
platform = os.environ["PLATFORM_DIR"]
build = os.path.abspath(f"build/{level}")
out_file = f"{build}/final.gds"

# Read the DEF with the kit's layer map and absolute LEF paths. A relative
# path would count from the DEF's folder and lose the vias with a warning only.
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"):
    lefs.append(f"{platform}/lef/{macro}.lef")
lefs += [os.path.abspath(f"build/{p}/abstract/{p}.lef") for p in partitions]
for path in lefs:
    if not os.path.exists(path):
        sys.exit(f"gds: missing {path}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

print(f"gds: reading {build}/final.def")
layout = db.Layout()
layout.read(f"{build}/final.def", options)
top_index = layout.cell(level).cell_index()

# Empty every child cell, so that the streams below fill it
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' and partitions' layouts
streams = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("R", "L", "SL")]
streams += [os.path.abspath(f"build/{p}/final.gds") for p in partitions]
for path in streams:
    if not os.path.exists(path):
        sys.exit(f"gds: missing {path}")
    print(f"gds: merging {path}")
    layout.read(path)

# Copy the tree under the top into a clean layout
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(level)
top.copy_tree(layout.cell(level))

# The kit ships no layout for its fakeram macros, so only those may stay empty
errors = 0
allowed_empty = re.compile(r"fake(ram|regfile)_.*")
for cell in result.each_cell():
    if cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

result.write(out_file)
print(f"gds: wrote {out_file}")
