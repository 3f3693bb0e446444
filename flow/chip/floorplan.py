# Chip floorplan

import math
import os

import odb
from openroad import Design, Tech

import padring

netlist = os.environ["CHIP_NETLIST"]
database_out = os.environ["ODB_OUT"]

tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '4')}")


def tcl(command):
    return design.evalTclString(command)


# Read views and netlist
tcl("source flow/common/kit.tcl")
tcl("source flow/chip/kit.tcl")
for name in ("tech_lef", "cell_lef", "sram_lef", "io_lef", "bondpad_lef", "part_lef"):
    tech.readLef(tcl(f"set {name}"))
design.readVerilog(netlist)
design.link("cbg_chip")

block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


# Find the macros by master
part_master = db.findMaster("cbg_part")
sram_master = db.findMaster(tcl("set sram_master"))
parts = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster() == part_master}
srams = sorted((inst for inst in block.getInsts() if inst.getMaster() == sram_master), key=lambda inst: inst.getName())
print(f"floorplan: {len(parts)} partitions, {len(srams)} SRAMs in {netlist}")
if sorted(parts) != ["u_part0", "u_part1", "u_part2", "u_part3"] or len(srams) != 4:
    raise SystemExit("floorplan: expected u_part0 to u_part3 and four SRAMs in the top")

part_width = um(part_master.getWidth())
part_height = um(part_master.getHeight())
sram_width = um(sram_master.getWidth())
sram_height = um(sram_master.getHeight())

# Count the top's own cells
core_masters = [inst.getMaster() for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")]
cell_area = sum(um(master.getWidth()) * um(master.getHeight()) for master in core_masters)
print(f"floorplan: top standard cells {len(core_masters)}, area {cell_area:,.0f} um2")

# Fix the channels and the band
site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "CoreSite")
row_height = um(site.getHeight())
site_width = um(site.getWidth())
edge_channel = 24.0
max_channel = 30.0
halo_pin_side = 40.0
halo_other = 10.0
band_utilization = 0.60
planned_cell_area = 14000 * 15.0

# Round each channel down onto the site grid across it and the row grid along it, so that none exceeds 30 um
vertical_channel = snap_down(part_width + max_channel, site_width) - part_width
horizontal_channel = snap_down(part_height + max_channel, row_height) - part_height
south_channel = snap_down(edge_channel, row_height)
core_width = snap(2 * part_width + vertical_channel + 2 * edge_channel, site_width)
sram_area = 4 * sram_width * sram_height
band_cells = max(cell_area, planned_cell_area)
band_height = (band_cells + sram_area) / band_utilization / core_width
band_height = max(band_height, sram_height + halo_pin_side + halo_other)
band_height = snap(band_height, row_height)
array_height = south_channel + 2 * part_height + 2 * horizontal_channel
core_height = snap(array_height + band_height, row_height)
band_height = core_height - array_height
print(f"floorplan: band {core_width:.2f} x {band_height:.2f} um holds {band_cells:,.0f} um2 of cells and {sram_area:,.0f} um2 of SRAM"
      f" at {100 * (band_cells + sram_area) / (core_width * band_height):.1f}%")

# Size the die from the core and the pad ring
# Each edge must also hold its side's pads between the corners, so the die takes the larger of the two needs.
pad_depth = padring.PAD_DEPTH
ring_offset = padring.BONDPAD + padring.SEAL_RING
core_to_pads = 30.0
margin = snap(ring_offset + pad_depth + core_to_pads, 30.24)
pad_width = max(padring.side_length(side) for side in ("north", "south"))
pad_height = max(padring.side_length(side) for side in ("west", "east"))
margin_x = max(margin, snap((pad_width - core_width) / 2, 30.24))
margin_y = max(margin, snap((pad_height - core_height) / 2, 30.24))
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
for side in ("north", "south", "west", "east"):
    edge = die_width if side in ("north", "south") else die_height
    print(f"floorplan: {side} side {padring.pad_count(side)} pads need an edge of {padring.side_length(side):.2f} um,"
          f" {(edge - padring.side_length(side)) / padring.PAD_WIDTH:.1f} pad widths to spare")
limit = "pad-limited" if margin_x > margin or margin_y > margin else "core-limited"
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um"
      f" ({die_width * die_height / 1e6:.2f} mm2, {limit}), pad ring inner edge {core_to_pads:.0f} um from the core")

# Report the partition width at which the pads would set the die width
array_edges = vertical_channel + 2 * snap(edge_channel, site_width)
print(f"floorplan: partition {part_width:.2f} x {part_height:.2f} um; below {(pad_width - 2 * margin - array_edges) / 2:.2f} um"
      f" of partition width the {max(('north', 'south'), key=padring.side_length)} pads set the die width")

tcl(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}}"
    f" -core_area {{{margin_x} {margin_y} {margin_x + core_width} {margin_y + core_height}}} -site CoreSite")
tcl("source flow/common/tracks.tcl")

# Place the partitions in a 2x2 array, mirrored and never rotated
core_x = margin_x
core_y = margin_y
left_x = core_x + snap(edge_channel, site_width)
right_x = core_x + snap_down(left_x - core_x + part_width + vertical_channel, site_width)
south_y = core_y + south_channel
north_y = core_y + snap_down(south_y - core_y + part_height + horizontal_channel, row_height)
placements = {
    "u_part0": (left_x, north_y, "R0"),
    "u_part1": (right_x, north_y, "MY"),
    "u_part2": (left_x, south_y, "MX"),
    "u_part3": (right_x, south_y, "R180"),
}
for name, (x, y, orient) in placements.items():
    inst = parts[name]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {name} {orient:4s} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) to ({um(box.xMax()):.2f}, {um(box.yMax()):.2f})")

# Place the band SRAMs in two pairs either side of the centre, pins down towards the band logic
band_y = core_y + array_height
centre_x = core_x + core_width / 2
centre_gap = 360.0
sram_y = core_y + core_height - halo_other - sram_height
pair_width = 2 * sram_width + 2 * halo_other
sram_x = [
    centre_x - centre_gap / 2 - pair_width,
    centre_x - centre_gap / 2 - sram_width,
    centre_x + centre_gap / 2,
    centre_x + centre_gap / 2 + sram_width + 2 * halo_other,
]
band_row = 2 * pair_width + centre_gap + 2 * halo_other
print(f"floorplan: the band's SRAM row needs {band_row:.2f} um of core width, which partitions narrower than"
      f" {(band_row - array_edges) / 2:.2f} um do not give")
if sram_x[0] - halo_other < core_x - 1e-6 or sram_x[-1] + sram_width + halo_other > core_x + core_width + 1e-6:
    raise SystemExit(f"floorplan: the band's SRAM row needs {band_row:.2f} um, the partitions leave a core of {core_width:.2f} um")
for inst, x in zip(srams, sram_x):
    inst.setOrient("R0")
    inst.setLocation(to_dbu(snap(x, 0.48)), to_dbu(snap(sram_y, 0.42)))
    inst.setPlacementStatus("FIRM")
    inst.setHalo(to_dbu(halo_other), to_dbu(halo_pin_side), to_dbu(halo_other), to_dbu(halo_other), False)
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} R0 at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f})")
print(f"floorplan: band from y {band_y:.2f} um, centre gap {centre_gap:.0f} um at x {centre_x:.2f} um")

# Cut the rows under the macros and their keep-outs
# The rows along a partition's north and south edges go too, since the power grid cuts their rail there.
keep_outs = []
rail_clearance = to_dbu(0.5)
for inst in parts.values():
    box = inst.getBBox()
    keep_outs.append((box.xMin(), box.yMin() - rail_clearance, box.xMax(), box.yMax() + rail_clearance))
for inst in srams:
    box = inst.getBBox()
    keep_outs.append((box.xMin() - to_dbu(halo_other), box.yMin() - to_dbu(halo_pin_side),
                      box.xMax() + to_dbu(halo_other), box.yMax() + to_dbu(halo_other)))

# Keep the band's outer corners below the SRAM keep-outs free of rows
# A TopMetal1 stripe pair drops via stacks to every rail there, and the placer packed the corner full beside the
# strip's blockage. The router left its 26 violations and the one short of chip-25 at the west corner, and a soft
# blockage of 50% left the corner as full in a trial.
corner_width = 20.0
corner_height = 40.0
sram_edges = [inst.getBBox() for inst in srams]
corner_west = min(box.xMin() for box in sram_edges) - to_dbu(halo_other)
corner_east = max(box.xMax() for box in sram_edges) + to_dbu(halo_other)
corner_top = min(box.yMin() for box in sram_edges) - to_dbu(halo_pin_side)
keep_outs.append((to_dbu(core_x), corner_top - to_dbu(corner_height), corner_west + to_dbu(corner_width), corner_top))
keep_outs.append((corner_east - to_dbu(corner_width), corner_top - to_dbu(corner_height), to_dbu(core_x + core_width), corner_top))

# Keep the crossing of the centre channels free of rows
# With no cells, rails or via stacks there, the crossing is left to the wires that pass between the four channels.
crossing_box = (to_dbu(left_x + part_width), to_dbu(south_y + part_height), to_dbu(right_x), to_dbu(north_y))
keep_outs.append(crossing_box)
site_dbu = site.getWidth()
rows_before = len(block.getRows())
segments = 0
for row in list(block.getRows()):
    box = row.getBBox()
    free = [(box.xMin(), box.xMax())]
    for x1, y1, x2, y2 in keep_outs:
        if y1 >= box.yMax() or y2 <= box.yMin():
            continue
        free = [piece for start, end in free for piece in ((start, min(end, x1)), (max(start, x2), end)) if piece[1] - piece[0] > 0]
    origin_x, origin_y = row.getOrigin()
    orient = row.getOrient()
    name = row.getName()
    row_site = row.getSite()
    odb.dbRow_destroy(row)
    for index, (start, end) in enumerate(free):
        start = origin_x + math.ceil((start - origin_x) / site_dbu) * site_dbu
        count = (end - start) // site_dbu
        if count < 10:
            continue
        odb.dbRow_create(block, f"{name}_{index}", row_site, start, origin_y, orient, "HORIZONTAL", count, site_dbu)
        segments += 1
print(f"floorplan: {rows_before} rows cut into {segments} segments around {len(keep_outs)} keep-outs")

# Thin out the channels between and around the partitions
# A partial blockage keeps the global placer from packing logic into the channels, whose tracks carry the band-to-partition traffic.
# It is made soft, since the detailed placer takes any other blockage as a full one and could not legalize the channel buffers.
# The merge sits in the horizontal channel beside the crossing, so that channel is left open for 250 um either side.
channel_density = 30
centre_density = int(os.environ.get("CENTRE_DENSITY", "30"))
merge_reach = 250.0
strip_density = 40
vertical_west = left_x + part_width
horizontal_south = south_y + part_height
crossing_x = (vertical_west + right_x) / 2
channels = {
    "west": (core_x, core_y, left_x, band_y, channel_density),
    "east": (right_x + part_width, core_y, core_x + core_width, band_y, channel_density),
    "south": (core_x, core_y, core_x + core_width, south_y, channel_density),
    "centre vertical, south": (vertical_west, south_y, right_x, horizontal_south, centre_density),
    "centre vertical, north": (vertical_west, north_y, right_x, north_y + part_height, centre_density),
    "centre horizontal, west": (core_x, horizontal_south, crossing_x - merge_reach, north_y, channel_density),
    "centre horizontal, east": (crossing_x + merge_reach, horizontal_south, core_x + core_width, north_y, channel_density),
    "band": (core_x, north_y + part_height, core_x + core_width, band_y, channel_density),
}

# Thin out the strips between the outermost SRAMs and the core edge
# The placer packed them with logic from the band ends, and their Metal4 overflowed in the global route.
sram_left = min(um(inst.getBBox().xMin()) for inst in srams) - halo_other
sram_right = max(um(inst.getBBox().xMax()) for inst in srams) + halo_other
sram_bottom = min(um(inst.getBBox().yMin()) for inst in srams) - halo_pin_side
channels["band, west strip"] = (core_x, sram_bottom, sram_left, core_y + core_height, strip_density)
channels["band, east strip"] = (sram_right, sram_bottom, core_x + core_width, core_y + core_height, strip_density)

for name, (x1, y1, x2, y2, density) in channels.items():
    blockage = odb.dbBlockage_create(block, to_dbu(x1), to_dbu(y1), to_dbu(x2), to_dbu(y2))
    blockage.setMaxDensity(density)
    blockage.setSoft()
    print(f"floorplan: {name} channel area {x2 - x1:.2f} x {y2 - y1:.2f} um, placement density at most {density}%")

# Measure every channel from the placed partitions
def box_um(name):
    box = parts[name].getBBox()
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


northwest, northeast, southwest, southeast = (box_um(name) for name in ("u_part0", "u_part1", "u_part2", "u_part3"))
core_box = (core_x, core_y, core_x + core_width, core_y + core_height)
channel_widths = {
    "west": min(northwest[0], southwest[0]) - core_box[0],
    "east": core_box[2] - max(northeast[2], southeast[2]),
    "south": min(southwest[1], southeast[1]) - core_box[1],
    "centre vertical, u_part0 to u_part1": northeast[0] - northwest[2],
    "centre vertical, u_part2 to u_part3": southeast[0] - southwest[2],
    "centre horizontal, u_part0 to u_part2": northwest[1] - southwest[3],
    "centre horizontal, u_part1 to u_part3": northeast[1] - southeast[3],
    "band, above u_part0 and u_part1": band_y - max(northwest[3], northeast[3]),
}
report_dir = os.environ.get("REPORT_DIR")
report = open(os.path.join(report_dir, "2_1_channels.rpt"), "w") if report_dir else None
for name, width in channel_widths.items():
    line = f"channel {width:7.2f} um  {name}"
    print(f"floorplan: {line}")
    if report:
        report.write(line + "\n")
if report:
    report.close()
widest = max(channel_widths.values())
if widest > max_channel + 1e-6:
    raise SystemExit(f"floorplan: a channel is {widest:.2f} um wide, over {max_channel:.0f} um")

# Build the pad ring
padring.build(design, block, die_width, die_height)

# Report the utilization
row_area = sum(um(row.getBBox().dx()) * um(row.getBBox().dy()) for row in block.getRows())
core_area = core_width * core_height
macro_area = 4 * part_width * part_height + sram_area
print(f"floorplan: rows {row_area:,.0f} um2, top cells fill {100 * cell_area / row_area:.1f}% of them")
print(f"floorplan: core utilization {100 * (cell_area + macro_area) / core_area:.1f}% (cells and macros over {core_area:,.0f} um2)")

design.writeDb(database_out)
print(f"floorplan: wrote {database_out}")
