# Hand-off GDS check

import sys

import pya

DIFFERENCES = ["cell_in_a_only", "cell_in_b_only", "cell_name_differs", "bbox_differs", "dbu_differs",
               "layer_in_b_only", "layer_name_differs", "per_layer_bbox_differs", "instance_in_a_only",
               "instance_in_b_only", "polygon_in_a_only", "polygon_in_b_only", "box_in_a_only", "box_in_b_only",
               "path_in_a_only", "path_in_b_only", "text_in_a_only", "text_in_b_only", "edge_in_a_only",
               "edge_in_b_only", "edge_pair_in_a_only", "edge_pair_in_b_only"]

gds = globals()["gds"]
design = globals()["design"]
components = int(globals()["components"])
partitions = dict(entry.split("=", 1) for entry in globals().get("partitions", "").split())

errors = []
differing = []

print(f"reading {gds}", flush=True)
layout = pya.Layout()
layout.read(gds)

# Check the top cell and its placed cells
top_names = [cell.name for cell in layout.top_cells()]
if top_names != [design]:
    errors.append(f"top cells {top_names}, expected [{design}]")
top = layout.cell(design)
if top is None:
    errors.append(f"no cell {design}")
else:
    placed = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA_"))
    print(f"{placed} placed cells in {design}, {components} components in final.def")
    if placed != components:
        errors.append(f"{placed} placed cells against {components} components in final.def, so the GDS is not "
                      f"streamed from this final.def")

# Report empty cells. The SRAM is a timing and abstract model without layout,
# so it alone may stay empty.
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeregfile_"):
        errors.append(f"cell {cell.name} has no layout")

# Compare each partition with its own GDS
for name, path in partitions.items():
    cell = layout.cell(name)
    if cell is None or top is None or not any(inst.cell.name == name for inst in top.each_inst()):
        errors.append(f"{design} places no cell {name}")
        continue
    own = pya.Layout()
    own.read(path)
    if [item.name for item in own.top_cells()] != [name]:
        errors.append(f"{path} has top cells {[item.name for item in own.top_cells()]}, expected [{name}]")
        continue

    # Count the differences through the events, which the Silent flag turns off.
    # A layer that only the top's layout holds is no difference unless it has
    # shapes under the partition.
    diff = pya.LayoutDiff()
    found = []
    for event in DIFFERENCES:
        getattr(diff, f"on_{event}")(lambda *arguments, event=event: found.append(event))
    top_layers = []
    diff.on_layer_in_a_only(lambda info: top_layers.append(info))
    diff.compare(cell, own.cell(name), 0)
    for info in top_layers:
        index = layout.find_layer(info)
        if index is not None and not layout.begin_shapes(cell, index).at_end():
            found.append(f"layer {info} under the partition")
    if found:
        kinds = sorted(set(found))
        print(f"partition {name} differs from {path}: {len(found)} differences ({', '.join(kinds[:4])}), "
              f"outline {cell.dbbox()} here, {own.cell(name).dbbox()} there")
        differing.append(name)
    else:
        print(f"partition {name} matches {path}")

for error in errors:
    print(f"error: {error}")
print(f"checked {gds}: {len(errors)} errors, differing partitions: {' '.join(differing) or 'none'}")
sys.stdout.flush()
sys.exit(1 if errors else 0)
