# Chip GDS with one Activ shape added

# Writes a copy of a GDS with one 10 x 10 um square on Activ (1/0), in the first place on a 50 um grid where the top
# cell and its children draw no Activ, so that the comparison of a metal-only change must fail on that base layer.

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.layer(1, 0)
side = int(round(10.0 / layout.dbu))
step = int(round(50.0 / layout.dbu))
die = top.bbox()
print(f"gds_base_layer_change: read {source}, top cell {top.name}")

# Add the square in the first free place
for y in range(die.bottom + step, die.top - step, step):
    for x in range(die.left + step, die.right - step, step):
        square = db.Box(x, y, x + side, y + side)
        if top.begin_shapes_rec_touching(index, square).at_end():
            top.shapes(index).insert(square)
            print(f"gds_base_layer_change: added Activ 1/0 square {square.to_dtype(layout.dbu)}")
            layout.write(target)
            print(f"gds_base_layer_change: wrote {target}")
            sys.exit(0)
sys.exit("gds_base_layer_change: no free place on Activ")
