# Chip GDS with a TopMetal1 and a Metal3 shape added

# Writes a copy of a GDS with one 10 x 10 um square on TopMetal1 (126/0) and one on Metal3 (30/0), each in the first
# free place of its layer, so that check_gds_layers must fail unless both layers are allowed.

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
side = int(round(10.0 / layout.dbu))
step = int(round(50.0 / layout.dbu))
die = top.bbox()
print(f"gds_topmetal_change: read {source}, top cell {top.name}")


def free_square(index):
    """Return the first square on a 50 um grid that touches no shape of the layer."""
    for y in range(die.bottom + step, die.top - step, step):
        for x in range(die.left + step, die.right - step, step):
            square = db.Box(x, y, x + side, y + side)
            if top.begin_shapes_rec_touching(index, square).at_end():
                return square
    sys.exit(f"gds_topmetal_change: no free place on layer {layout.get_info(index)}")


# Add one square on each layer
for name, number in (("TopMetal1", 126), ("Metal3", 30)):
    index = layout.layer(number, 0)
    square = free_square(index)
    top.shapes(index).insert(square)
    print(f"gds_topmetal_change: added {name} {number}/0 square {square.to_dtype(layout.dbu)}")

layout.write(target)
print(f"gds_topmetal_change: wrote {target}")
