# Routed chip with a detour through the centre channel

# Adds 30 nets, each routed on Metal4 along the whole vertical channel between u_part0 and u_part1, as if a
# repair had detoured them there. Every north segment then carries more wires than its track budget, which
# check_channels --routes wires must reject.

import sys

import odb

NETS = 30

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
layer = database.getTech().findLayer("Metal4")

# Find the channel between the north partitions
west = block.findInst("u_part0").getBBox()
east = block.findInst("u_part1").getBBox()
pitch = layer.getPitch()
first = west.xMax() + (east.xMin() - west.xMax() - (NETS - 1) * pitch) // 2
first -= first % pitch

# Route each net straight along the channel
for index in range(NETS):
    net = odb.dbNet_create(block, f"detour_{index}")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(first + index * pitch, west.yMin())
    encoder.addPoint(first + index * pitch, west.yMax())
    encoder.end()
scale = block.getDbUnitsPerMicron()
print(f"channel_detour: routed {NETS} nets on Metal4 from x = {first / scale:.2f} um, "
      f"y = {west.yMin() / scale:.2f} to {west.yMax() / scale:.2f} um")

odb.write_db(database, target)
print(f"channel_detour: wrote {target}")
