# GDS of both levels read back into KLayout

import klayout.db as db

lines = []
layouts = {}
for level, path in (("hll_partition", partition), ("hll_slice", slice)):
    layout = db.Layout()
    layout.read(path)
    layouts[level] = layout
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.top_cells()[0]

    # Take the outline from the die area layer, since cells at the row ends
    # reach a few nm past it
    boundary = layout.find_layer(235, 0)
    box = top.dbbox() if boundary is None else top.dbbox_per_layer(boundary)
    lines.append(f"gds {level} tops {','.join(tops)} box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
                 f"cells {layout.cells()}")

# Count the shapes of a cell on each layer, its children included
def shapes_by_layer(layout, name):
    cell = layout.cell(name)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            total += 1
            iterator.next()
        if total:
            counts[f"{info.layer}/{info.datatype}"] = total
    return counts

# Compare the partition inside the slice with the partition's own GDS
own = shapes_by_layer(layouts["hll_partition"], "hll_partition")
inside = shapes_by_layer(layouts["hll_slice"], "hll_partition")
lines.append(f"gds partition_copy {'same' if own == inside else 'different'} layers {len(own)} shapes {sum(own.values())}")

# Count the partitions placed in the slice and the register file cells
slice_top = layouts["hll_slice"].top_cells()[0]
placed = sum(1 for instance in slice_top.each_inst() if instance.cell.name == "hll_partition")
lines.append(f"gds slice_partitions {placed}")
for level, layout in layouts.items():
    if layout.has_cell("fakeregfile_128x64"):
        cell = layout.cell("fakeregfile_128x64")
        lines.append(f"gds {level} register_file shapes {sum(cell.shapes(index).size() for index in layout.layer_indexes())}")

with open(result, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
