# Partition spare cell groups

import math
import os
import sys

sys.path.insert(0, "flow/common")
from flow import fail, open_design, setting, to_dbu, to_um

import odb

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
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
CELLS_PER_GROUP = len(GROUP) + -(-sum(len(pins) for _, _, pins in GROUP) // TIE_FANOUT)
SHARE = 0.01

# Groups are laid out in rows of this width around their centre, and kept this far from the SRAM halos
GROUP_WIDTH_UM = 24.0
GROUP_CLEARANCE_UM = 15.0

database_in, database_out = sys.argv[1:3]
design = open_design(database=database_in)
block = design.getBlock()
db = block.getDataBase()
core = block.getCoreArea()
report_dir = setting("REPORT_DIR")

# Count the partition's cells
# The count is rounded up to whole groups, since the tree and repair buffers that follow add about a fifth to it.
cells = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock())
groups = max(4, math.ceil(SHARE * cells / CELLS_PER_GROUP))
print(f"spares: {groups} groups of {CELLS_PER_GROUP} cells for {cells} partition cells")

# Find the SRAMs with their halos
# The rows are cut by the same halos in the floorplan, so a group centre must stay clear of them.
halo = to_dbu(block, float(setting("SRAM_HALO")) + GROUP_CLEARANCE_UM)
halo_pin = to_dbu(block, float(setting("SRAM_HALO_PIN")) + GROUP_CLEARANCE_UM)
keep_outs = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keep_outs.append((box.xMin() - halo, box.yMin() - halo_pin, box.xMax() + halo, box.yMax() + halo_pin))
if not keep_outs:
    fail("no SRAM found")


def is_free(x, y):
    return all(not (x1 <= x <= x2 and y1 <= y <= y2) for x1, y1, x2, y2 in keep_outs)


# Spread the group centres on an even lattice over the free core
# The pitch shrinks until the lattice points outside the halos number at least the groups, and the points are then
# taken at an even stride.
margin = to_dbu(block, GROUP_CLEARANCE_UM)
width = core.dx() - 2 * margin
height = core.dy() - 2 * margin
pitch = math.sqrt(width * height / groups)
while True:
    columns = max(1, round(width / pitch))
    rows = max(1, round(height / pitch))
    lattice = [(core.xMin() + margin + int((column + 0.5) * width / columns),
                core.yMin() + margin + int((row + 0.5) * height / rows))
               for row in range(rows) for column in range(columns)]
    points = [point for point in lattice if is_free(*point)]
    if len(points) >= groups:
        break
    if pitch < to_dbu(block, GROUP_WIDTH_UM):
        fail(f"no room for {groups} groups outside the SRAM halos")
    pitch *= 0.95
centres = [points[int((index + 0.5) * len(points) / groups)] for index in range(groups)]
print(f"spares: lattice of {columns} x {rows} points, {len(points)} outside the SRAM halos, pitch about "
      f"{to_um(block, pitch):.0f} um")


def region_of(x, y):
    column = min(2, 3 * (x - core.xMin()) // core.dx())
    row = min(1, 2 * (y - core.yMin()) // core.dy())
    return ("south", "north")[row] + ("-west", "", "-east")[column]


# Find the rows
core_rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
site_width = core_rows[0].getSite().getWidth()
row_height = core_rows[0].getSite().getHeight()


def row_at(x, y):
    """The row that holds a point, or the nearest one at that height."""
    candidates = [row for row in core_rows if row.getBBox().xMin() <= x < row.getBBox().xMax()]
    return min(candidates or core_rows, key=lambda row: abs(row.getOrigin()[1] - y))


def connect_supplies(inst):
    """Join the cell's power and ground pins to VDD and VSS."""
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = block.findNet("VDD" if kind == "POWER" else "VSS")
            if net is None:
                fail(f"no {'VDD' if kind == 'POWER' else 'VSS'} net for {inst.getName()}/{iterm.getMTerm().getName()}")
            iterm.connect(net)


# Create the groups
# Each group is laid out in rows of GROUP_WIDTH_UM around its centre, and the detailed placement of the next stage
# legalizes it among the placed cells.
group_width = to_dbu(block, GROUP_WIDTH_UM)
spares = []
for number, (x, y) in enumerate(centres):
    prefix = f"spare_{number:02d}"
    region = region_of(x, y)

    # Create the cells
    members = []
    for kind, master_name, pins in GROUP:
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        members.append((kind, odb.dbInst_create(block, master, f"{prefix}_{kind}"), pins))

    # Tie every input low, at most TIE_FANOUT inputs per tie cell
    # The register's clock pin is tied too, which marks it as a spare for the clock checks.
    inputs = [inst.findITerm(pin) for _, inst, pins in members for pin in pins]
    for tie_index in range(0, len(inputs), TIE_FANOUT):
        tie = odb.dbInst_create(block, db.findMaster(TIE_MASTER), f"{prefix}_tie_{tie_index // TIE_FANOUT}")
        net = odb.dbNet_create(block, f"{prefix}_tie_net_{tie_index // TIE_FANOUT}")
        tie.findITerm("L_LO").connect(net)
        for iterm in inputs[tie_index:tie_index + TIE_FANOUT]:
            iterm.connect(net)
        members.append(("tie", tie, ()))

    # Lay the cells out around the centre
    left = x - group_width // 2
    cursor_x, row_y = left, y
    for kind, inst, _ in members:
        cell_width = inst.getMaster().getWidth()
        if cursor_x + cell_width > left + group_width:
            cursor_x, row_y = left, row_y + row_height
        row = row_at(cursor_x, row_y)
        origin = row.getBBox().xMin()
        inst.setOrient(row.getOrient())
        inst.setLocation(origin + (cursor_x - origin) // site_width * site_width, row.getOrigin()[1])
        inst.setPlacementStatus("PLACED")
        cursor_x += cell_width

    # Join the supplies and keep the gates as they are
    # global_connect passes over dont_touch cells, so the pins are joined here. The register stays free, because the
    # tree builder stops on a dont_touch register (ODB-0370).
    for kind, inst, _ in members:
        connect_supplies(inst)
        if kind != "flop":
            inst.setDoNotTouch(True)
        spares.append((region, number, kind, inst))

# Report every spare cell with its region and place
os.makedirs(report_dir, exist_ok=True)
with open(f"{report_dir}/4_1_spare_cells.rpt", "w") as handle:
    handle.write("# Spare cells with their regions and places before legalization (um)\n")
    for region, number, kind, inst in spares:
        x, y = inst.getLocation()
        handle.write(f"{inst.getName()} {inst.getMaster().getName()} {region} {to_um(block, x):.2f} {to_um(block, y):.2f} "
                     f"{'dont_touch' if inst.isDoNotTouch() else 'free'}\n")

# Report the spares by region and type
counts = {}
for region, number, kind, inst in spares:
    counts.setdefault(region, {}).setdefault(inst.getMaster().getName(), 0)
    counts[region][inst.getMaster().getName()] += 1
masters = sorted({master for region in counts.values() for master in region})
lines = ["region groups " + " ".join(masters) + " total"]
for region in sorted(counts):
    region_groups = len({number for name, number, _, _ in spares if name == region})
    lines.append(f"{region} {region_groups} " + " ".join(str(counts[region].get(master, 0)) for master in masters)
                 + f" {sum(counts[region].values())}")
lines.append(f"all {groups} " + " ".join(str(sum(region.get(master, 0) for region in counts.values())) for master in masters)
             + f" {len(spares)}")
with open(f"{report_dir}/4_1_spares.rpt", "w") as handle:
    handle.write(f"# Spare cells by region and type: {groups} groups, {len(spares)} cells for {cells} partition cells "
                 f"({len(spares) / cells:.1%})\n")
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"spares: {line}")

design.writeDb(database_out)
print(f"spares: wrote {database_out}")
