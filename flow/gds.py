# GDS stream-out of one level
#
# Run as: klayout -zz -rd design=NAME -rd build_dir=DIR -rd platform_dir=DIR
#   -rd extra_lefs="..." -rd extra_gds="..." -r flow/gds.py
# The DEF is read with the platform's layer map and every LEF by absolute
# path, so the signal vias survive whatever the working folder.

import os
import re
import sys

import pya

design = globals()["design"]
build_dir = globals()["build_dir"]
platform_dir = globals()["platform_dir"]
extra_lefs = globals().get("extra_lefs", "").split()
extra_gds = globals().get("extra_gds", "").split()

# Read the routed DEF with the technology's LEF view
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
lefs += [os.path.join(platform_dir, "lef", "fakeregfile_64x64.lef")]
lefs += [os.path.abspath(path) for path in extra_lefs]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"reading {build_dir}/final.def")
layout.read(os.path.join(build_dir, "final.def"), options)

# Empty every cell but the top and the vias, then load the cells' layouts
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "R", "SL")]
for path in cell_gds + [os.path.abspath(path) for path in extra_gds]:
    print(f"merging {path}")
    layout.read(path)

# Copy the top's tree alone into the output
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

# Report empty cells. The SRAM is a timing and abstract model without layout,
# so it alone may stay empty.
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not re.match(r"fakeregfile_", cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

output.write(os.path.join(build_dir, "final.gds"))
print(f"wrote {build_dir}/final.gds with {errors} errors")
sys.exit(1 if errors else 0)
