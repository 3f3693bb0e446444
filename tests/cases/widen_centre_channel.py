# Chip database with the centre channel widened

# Moves u_part1 and u_part3 10 um east, so the vertical channel between the partition columns
# becomes 39.76 um, over the 30 um that check_floorplan_chip allows.

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
shift = 10 * block.getDbUnitsPerMicron()

# Move the east column, which the flow leaves fixed
for name in ("u_part1", "u_part3"):
    inst = block.findInst(name)
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + shift, y)
    print(f"widen_centre_channel: moved {name} 10 um east")

odb.write_db(database, target)
print(f"widen_centre_channel: wrote {target}")
