# ----------------------------------------------------------------------
# compare_top_gds.py    Two top GDS equal outside one block
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/compare_top_gds.py -rd base=GDS -rd eco=GDS
#   -rd block=CELL
# The top cell's own shapes, its instances and their places, and every
# cell that it reaches other than through the block must be the same in
# both. The block must hold a different layout.

import sys
from collections import Counter

import pya


def fail(message):
    print(f"compare_top_gds: {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def instances(layout, cell):
    found = []
    for instance in cell.each_inst():
        found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                      instance.na, instance.nb, str(instance.da), str(instance.db)))
    return sorted(found)


def shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(cell.shapes(index))
        if not region.is_empty():
            found[(info.layer, info.datatype)] = region
    return found


def reached(layout, top):
    found = set()
    queue = [top.cell_index()]
    while queue:
        cell = layout.cell(queue.pop())
        for child in cell.each_child_cell():
            name = layout.cell(child).name
            if name != block and name not in found:
                found.add(name)
                queue.append(child)
    return found


base_layout, base_top = read(base)
eco_layout, eco_top = read(eco)

if base_top.name != eco_top.name:
    fail(f"top cells {base_top.name} and {eco_top.name}")
if base_top.bbox() != eco_top.bbox():
    fail(f"outline {base_top.bbox()} against {eco_top.bbox()}")

# ----------------------------------------------------------------------
# Instances of the top
# ----------------------------------------------------------------------

base_instances = instances(base_layout, base_top)
eco_instances = instances(eco_layout, eco_top)
if base_instances != eco_instances:
    only_base = list((Counter(base_instances) - Counter(eco_instances)).elements())
    only_eco = list((Counter(eco_instances) - Counter(base_instances)).elements())
    fail(f"{len(only_base)} instances only in the base, {len(only_eco)} only in the ECO, "
         f"first {(only_base + only_eco)[0]}")
blocks = sum(1 for item in eco_instances if item[0] == block)
if blocks == 0:
    fail(f"no instance of {block} in {eco}")

# ----------------------------------------------------------------------
# Shapes of the top and of the cells outside the block
# ----------------------------------------------------------------------

base_shapes = shapes(base_layout, base_top)
eco_shapes = shapes(eco_layout, eco_top)
if sorted(base_shapes) != sorted(eco_shapes):
    fail(f"layers of the top cell differ: {sorted(set(base_shapes) ^ set(eco_shapes))}")
count = 0
for layer, region in base_shapes.items():
    difference = region ^ eco_shapes[layer]
    if not difference.is_empty():
        fail(f"layer {layer[0]}/{layer[1]} of the top cell differs, first at {difference.bbox()}")
    count += region.count()

base_cells = reached(base_layout, base_top)
if base_cells != reached(eco_layout, eco_top):
    fail("the top reaches other cells outside the block")
for name in sorted(base_cells):
    cell = base_layout.cell(name)
    other = eco_layout.cell(name)
    if shapes(base_layout, cell).keys() != shapes(eco_layout, other).keys():
        fail(f"cell {name} has shapes on other layers")
    theirs = shapes(eco_layout, other)
    for layer, region in shapes(base_layout, cell).items():
        if not (region ^ theirs[layer]).is_empty():
            fail(f"cell {name} differs on layer {layer[0]}/{layer[1]}")

# ----------------------------------------------------------------------
# The block
# ----------------------------------------------------------------------

# An unchanged block means the merge took the base's GDS.
base_block = instances(base_layout, base_layout.cell(block))
eco_block = instances(eco_layout, eco_layout.cell(block))
if base_block == eco_block:
    fail(f"{block} holds the same {len(eco_block)} instances in both")

print(f"compare_top_gds: {base_top.name} equal outside {block}: {len(eco_instances)} instances "
      f"({blocks} of {block}), {count} top shapes on {len(base_shapes)} layers, {len(base_cells)} other cells; "
      f"{block} holds {len(base_block)} instances in the base and {len(eco_block)} in the ECO")
