# Chip spare cell groups

import os

import odb
from openroad import Design, Tech

database_in = os.environ["ODB_IN"]
database_out = os.environ["ODB_OUT"]
report_dir = os.environ["REPORT_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(database_in)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

# One group: the cells a later metal-only change can use, each with the input pins that are tied
GROUP = (
    ("nand2", "sg13g2_nand2_1", ("A", "B")),
    ("nor2", "sg13g2_nor2_1", ("A", "B")),
    ("inv_0", "sg13g2_inv_1", ("A",)),
    ("inv_1", "sg13g2_inv_1", ("A",)),
    ("and2", "sg13g2_and2_1", ("A", "B")),
    ("or2", "sg13g2_or2_1", ("A", "B")),
    ("mux2", "sg13g2_mux2_1", ("A0", "A1", "S")),
    ("xor2", "sg13g2_xor2_1", ("A", "B")),
    ("flop", "sg13g2_sdfrbpq_1", ("D", "SCD", "SCE", "CLK", "RESET_B")),
    ("diode", "sg13g2_antennanp", ()),
)
FLOP_MASTER = "sg13g2_sdfrbpq_1"
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
CELLS_PER_GROUP = len(GROUP) + -(-sum(len(pins) for _, _, pins in GROUP) // TIE_FANOUT)
SHARE = 0.02
REACH_UM = 150.0


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# Count the top's cells
top_cells = sum(1 for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE"))
if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    raise SystemExit("spares: the database already holds spare cells")

# Find the band and the south channel from the partitions and the core
# The west and east edge channels are 24 um wide with a TopMetal1 stripe pair in their middle, which leaves 8.3 um
# of row either side: too short for the group's 16.8 um flop, so their share goes to the south channel.
core = block.getCoreArea()
parts = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "cbg_part"]
if len(parts) != 4:
    raise SystemExit(f"spares: found {len(parts)} partitions instead of 4")
west = min(box.xMin() for box in parts)
east = max(box.xMax() for box in parts)
south = min(box.yMin() for box in parts)
north = max(box.yMax() for box in parts)
regions = {
    "band": (core.xMin(), north, core.xMax(), core.yMax()),
    "south channel": (west, core.yMin(), east, south),
}

# Keep the spares from under the TopMetal1 stripes
# The stripes' via stacks reach every rail, and the router cannot reach a pin beneath them.
keep_outs = []
for net_name in ("VDD", "VSS"):
    for swire in block.findNet(net_name).getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1" and shape.getDY() > shape.getDX():
                keep_outs.append((shape.xMin() - dbu // 2, shape.yMin(), shape.xMax() + dbu // 2, shape.yMax()))
print(f"spares: {len(keep_outs)} TopMetal1 stripes kept free", flush=True)

# Collect the row segments of each region
# The floorplan cut the rows around the partitions, the SRAMs and their halos, so a row segment lies outside them.
segments = {name: [] for name in regions}
for row in block.getRows():
    box = row.getBBox()
    for name, (x1, y1, x2, y2) in regions.items():
        if box.yMin() >= y1 and box.yMax() <= y2 and box.xMax() > x1 and box.xMin() < x2:
            segments[name].append(row)
for name, rows in segments.items():
    if not rows:
        raise SystemExit(f"spares: the {name} holds no rows")


def free_stretches(row, region, taken):
    """Stretches of a row inside a region, less the stripes and the spares already placed, as (start, end)."""
    box = row.getBBox()
    stretches = [(max(box.xMin(), region[0]), min(box.xMax(), region[2]))]
    for x1, y1, x2, y2 in keep_outs + taken:
        if y2 <= box.yMin() or y1 >= box.yMax():
            continue
        stretches = [piece for start, end in stretches
                     for piece in ((start, min(end, x1)), (max(start, x2), end)) if piece[1] > piece[0]]
    return stretches


def place(inst, target_x, target_y, region_name, taken):
    """Put a cell on the site nearest to a point within its region, and keep it there."""
    master = inst.getMaster()
    width = master.getWidth()
    best = None
    for row in segments[region_name]:
        box = row.getBBox()
        distance_y = abs((box.yMin() + box.yMax()) // 2 - target_y)
        if distance_y > to_dbu(REACH_UM) or (best is not None and distance_y >= best[0]):
            continue
        site = row.getSite().getWidth()
        origin = box.xMin()
        for start, end in free_stretches(row, regions[region_name], taken):
            x = min(max(target_x - width // 2, start), end - width)
            x = origin + -(-(x - origin) // site) * site
            if x < start or x + width > end:
                continue
            cost = abs(x + width // 2 - target_x) + distance_y
            if best is None or cost < best[0]:
                best = (cost, x, row)
    if best is None:
        raise SystemExit(f"spares: no free site for {inst.getName()} in the {region_name}")
    cost, x, row = best
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getBBox().yMin())
    inst.setPlacementStatus("FIRM")
    taken.append((x, row.getBBox().yMin(), x + width, row.getBBox().yMax()))


def anchors(region_name, box, count):
    """Evenly spread group centres: two lines along the band, one along the south channel."""
    x1, y1, x2, y2 = box
    points = []
    if region_name == "band":
        per_line = -(-count // 2)
        for line, fraction in enumerate((0.2, 0.45)):
            for index in range(min(per_line, count - line * per_line)):
                points.append((x1 + (x2 - x1) * (index + 0.5) / per_line, y1 + (y2 - y1) * fraction))
    else:
        for index in range(count):
            points.append((x1 + (x2 - x1) * (index + 0.5) / count, (y1 + y2) / 2))
    return [(int(x), int(y)) for x, y in points]


def connect_supplies(inst):
    """Join the cell's power and ground pins to VDD and VSS."""
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            supply = "VDD" if kind == "POWER" else "VSS"
            net = block.findNet(supply)
            if net is None:
                raise SystemExit(f"spares: no {supply} net for {inst.getName()}/{iterm.getMTerm().getName()}")
            iterm.connect(net)


# Share the groups between the regions
groups = max(4, round(SHARE * top_cells / CELLS_PER_GROUP))
counts = {"band": groups - groups // 2, "south channel": groups // 2}
print(f"spares: {groups} groups of {CELLS_PER_GROUP} cells for {top_cells} top cells "
      f"({', '.join(f'{name} {count}' for name, count in counts.items())})", flush=True)

# Create and place each group around its centre
taken = []
placed = []
number = 0
for region_name, count in counts.items():
    for x, y in anchors(region_name, regions[region_name], count):
        prefix = f"spare_{number:02d}"
        number += 1
        cells = []
        for kind, master_name, pins in GROUP:
            inst = odb.dbInst_create(block, db.findMaster(master_name), f"{prefix}_{kind}")
            place(inst, x, y, region_name, taken)
            cells.append((inst, pins))

        # Tie every input low, at most TIE_FANOUT inputs a tie cell
        inputs = [inst.findITerm(pin) for inst, pins in cells for pin in pins]
        for index in range(0, len(inputs), TIE_FANOUT):
            tie = odb.dbInst_create(block, db.findMaster(TIE_MASTER), f"{prefix}_tie_{index // TIE_FANOUT}")
            place(tie, x, y, region_name, taken)
            net = odb.dbNet_create(block, f"{prefix}_tie_net_{index // TIE_FANOUT}")
            tie.findITerm("L_LO").connect(net)
            for iterm in inputs[index:index + TIE_FANOUT]:
                iterm.connect(net)
            cells.append((tie, ()))

        # Join the supplies and keep the gates as they are
        # global_connect passes over dont_touch cells, so the pins are joined here. The flop stays free of
        # dont_touch, which would stop the tree builder (ODB-0370); its tied clock keeps it out of every tree.
        for inst, pins in cells:
            connect_supplies(inst)
            if inst.getMaster().getName() != FLOP_MASTER:
                inst.setDoNotTouch(True)
            placed.append((region_name, inst))

# Report the spares by region and type
os.makedirs(report_dir, exist_ok=True)
with open(os.path.join(report_dir, "4_1_spare_cells.rpt"), "w") as handle:
    for region_name, inst in placed:
        x, y = inst.getLocation()
        handle.write(f"{inst.getName()} {inst.getMaster().getName()} {um(x):.2f} {um(y):.2f} {inst.getOrient()} "
                     f"{region_name.replace(' ', '_')}\n")
masters = sorted({inst.getMaster().getName() for _, inst in placed})
table = [["region"] + masters + ["total"]]
for region_name in counts:
    row = [sum(1 for name, inst in placed if name == region_name and inst.getMaster().getName() == master)
           for master in masters]
    table.append([region_name.replace(" ", "_")] + [str(value) for value in row] + [str(sum(row))])
table.append(["all"] + [str(sum(1 for _, inst in placed if inst.getMaster().getName() == master)) for master in masters]
             + [str(len(placed))])
widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
with open(os.path.join(report_dir, "4_1_spares.rpt"), "w") as handle:
    for line in table:
        text = "  ".join(value.rjust(width) for value, width in zip(line, widths))
        handle.write(text + "\n")
        print(f"spares: {text}")
print(f"spares: {len(placed)} spare cells, {100.0 * len(placed) / top_cells:.1f}% of the top's {top_cells} cells", flush=True)

design.writeDb(database_out)
print(f"spares: wrote {database_out}")
