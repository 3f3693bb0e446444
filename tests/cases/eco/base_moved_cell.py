# Chip database with one cell moved by a site

# Moves the first placed standard cell by name one site to the east and leaves its wires as they were, so that
# make check-base must fail and name that instance.

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
print(f"base_moved_cell: read {source}")

# Pick the first placed core cell that is not a filler
cells = sorted((inst for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE" and not inst.getMaster().getName().startswith("sg13g2_fill")
                and inst.getPlacementStatus() == "PLACED"),
               key=lambda inst: inst.getName())
if not cells:
    sys.exit("base_moved_cell: no placed core cell")
cell = cells[0]

# Move it by the width of its site
site = cell.getMaster().getSite()
x, y = cell.getLocation()
cell.setLocation(x + site.getWidth(), y)
print(f"base_moved_cell: moved {cell.getName()} ({cell.getMaster().getName()}) from ({x}, {y}) to "
      f"({x + site.getWidth()}, {y}), one {site.getName()} site")

odb.write_db(database, target)
print(f"base_moved_cell: wrote {target}")
