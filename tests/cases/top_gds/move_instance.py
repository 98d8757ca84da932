# ----------------------------------------------------------------------
# move_instance.py    Copy of a top GDS with one cell moved
# ----------------------------------------------------------------------

# Run as: klayout -zz -r tests/cases/top_gds/move_instance.py -rd gds=GDS
#   -rd output=GDS -rd block=CELL
# The first top-level instance that is not the block moves one site east.

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name != block:
        before = instance.trans
        instance.transform(pya.Trans(round(0.054 / layout.dbu), 0))
        print(f"move_instance: {name} from {before} to {instance.trans}")
        break
else:
    print("move_instance: no instance to move")
    sys.exit(1)
layout.write(output)
