# Partition database with one SRAM turned

# Turns the first SRAM from MX to R0, so its pins face the south edge, which check_floorplan must reject.

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Turn the first SRAM about its origin, which the flow leaves fixed
sram = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")
print(f"turn_sram: {sram.getName()} turned to R0")

odb.write_db(database, target)
print(f"turn_sram: wrote {target}")
