# Partition utilization, chip channels and pinout

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinout

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
MAX_CHANNEL = 30.0


def fail(message):
    print(f"check_floorplan_chip: FAIL ({message})")
    sys.exit(1)


def open_block(path):
    if not os.path.isfile(path):
        fail(f"{os.path.relpath(path, ROOT)} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"{os.path.relpath(path, ROOT)} holds no design")
    print(f"check_floorplan_chip: read {os.path.relpath(path, ROOT)} ({block.getName()})", flush=True)
    return block


def box_um(block, box):
    scale = block.getDbUnitsPerMicron()
    return tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


parser = argparse.ArgumentParser(description="check the partition's starting utilization, the chip's channel widths and its pinout")
parser.add_argument("--part-database", default="build/cbg_part/2_1_floorplan.odb")
parser.add_argument("--chip-database", default="build/cbg_chip/6_final.odb")
parser.add_argument("--pinout", default="doc/pinout.rst")
arguments = parser.parse_args()
results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check_floorplan_chip: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


# Measure the partition's starting utilization
# Fill and tap cells are left out, because the utilization counts the logic and the SRAMs that the core must hold.
part = open_block(os.path.join(ROOT, arguments.part_database))
scale = part.getDbUnitsPerMicron()
cell_area = 0.0
sram_area = 0.0
for inst in part.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / scale ** 2
    if master.isBlock():
        sram_area += area
    elif master.getType() == "CORE":
        cell_area += area
core = part.getCoreArea()
core_area = core.dx() * core.dy() / scale ** 2
if core_area == 0:
    fail("the partition has no core area")
utilization = 100.0 * (cell_area + sram_area) / core_area
report("partition utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{utilization:.1f}% ({cell_area:,.0f} um2 of cells and {sram_area:,.0f} um2 of SRAM in {core_area:,.0f} um2), "
       f"target {TARGET_UTILIZATION:.0f}%")

# Find the partitions in the chip
chip = open_block(os.path.join(ROOT, arguments.chip_database))
boxes = {}
for name in ("u_part0", "u_part1", "u_part2", "u_part3"):
    inst = chip.findInst(name)
    if inst is None or not inst.isPlaced():
        fail(f"{name} is not placed in the chip")
    boxes[name] = box_um(chip, inst.getBBox())
northwest, northeast, southwest, southeast = (boxes[name] for name in ("u_part0", "u_part1", "u_part2", "u_part3"))
core = box_um(chip, chip.getCoreArea())
if not (northwest[2] <= northeast[0] and southwest[2] <= southeast[0] and
        southwest[3] <= northwest[1] and southeast[3] <= northeast[1]):
    fail("the partitions do not form the 2x2 array with u_part0 in the north-west")

# Find the band's south edge from the channel blockage that spans the core above the array
north_top = max(northwest[3], northeast[3])
band_edges = []
for blockage in chip.getBlockages():
    x1, y1, x2, y2 = box_um(chip, blockage.getBBox())
    if abs(y1 - north_top) < 0.01 and x1 <= core[0] + 0.01 and x2 >= core[2] - 0.01:
        band_edges.append(y2)
if len(band_edges) != 1:
    fail(f"found {len(band_edges)} blockages across the core above the array, so the band's edge is unknown")

# Measure every channel
channels = {
    "west": min(northwest[0], southwest[0]) - core[0],
    "east": core[2] - max(northeast[2], southeast[2]),
    "south": min(southwest[1], southeast[1]) - core[1],
    "centre vertical, u_part0 to u_part1": northeast[0] - northwest[2],
    "centre vertical, u_part2 to u_part3": southeast[0] - southwest[2],
    "centre horizontal, u_part0 to u_part2": northwest[1] - southwest[3],
    "centre horizontal, u_part1 to u_part3": northeast[1] - southeast[3],
    "band, above u_part0 and u_part1": band_edges[0] - north_top,
}
for name, width in channels.items():
    report(f"channel {name}", 0.0 < width <= MAX_CHANNEL, f"{width:.2f} um, at most {MAX_CHANNEL:.0f} um")

# Pad sides of the floorplan, with each partition's branches on its two nearest die edges
SIDE_OF_BRANCH = {0: "W", 1: "W", 2: "N", 3: "N", 4: "E", 5: "E", 6: "N", 7: "N",
                  8: "W", 9: "W", 10: "S", 11: "S", 12: "E", 13: "E", 14: "S", 15: "S"}
HOST_PADS = ("OSC_IN", "CLK_WAKE", "RST_N", "OSC_EN", "SCK", "CS_N", "MOSI", "MISO")
TEST_PADS = ("SCAN_CLK", "SCAN_EN", "TEST_MODE")
CORE_PAIRS = {"N": 1, "E": 1, "S": 1, "W": 1}
RING_PAIRS = {"N": 1, "E": 2, "S": 3, "W": 2}
COORDINATE_TOLERANCE = 0.01


def report_lines(name, problems, detail):
    report(name, not problems, f"{len(problems)} problems" if problems else detail)
    for problem in problems:
        print(f"check_floorplan_chip:   {problem}", flush=True)


# Read the pinout document and the pads of the database
try:
    document_rows = pinout.read_table(os.path.join(ROOT, arguments.pinout))
    database_rows = pinout.pad_rows(chip)
except pinout.Failure as failure:
    fail(str(failure))
print(f"check_floorplan_chip: read {len(document_rows)} pads from {arguments.pinout}", flush=True)

# Compare the document with the database
problems = []
documented = {}
for row in document_rows:
    if row["Pad"] in documented:
        problems.append(f"{row['Pad']} is listed twice")
    documented[row["Pad"]] = row
placed = {row["Pad"]: row for row in database_rows}
for name in sorted(set(placed) - set(documented)):
    problems.append(f"{name} ({placed[name]['Signal']}) is placed but not listed")
for name in sorted(set(documented) - set(placed)):
    problems.append(f"{name} ({documented[name]['Signal']}) is listed but not placed")
for name in sorted(set(placed) & set(documented)):
    for field in pinout.HEADER[1:]:
        listed, actual = documented[name][field], placed[name][field]
        if field in ("x (um)", "y (um)"):
            try:
                same = abs(float(listed) - float(actual)) <= COORDINATE_TOLERANCE
            except ValueError:
                same = False
        else:
            same = listed == actual
        if not same:
            problems.append(f"{name} {field} is {listed!r} in the pinout and {actual!r} in the database")
report_lines("pinout against the database", problems, f"{len(placed)} pads match {arguments.pinout}")

# Check the listed sides against the bond-pad centres
die = box_um(chip, chip.getDieArea())
problems = []
for row in document_rows:
    try:
        x, y = float(row["x (um)"]), float(row["y (um)"])
    except ValueError:
        problems.append(f"{row['Pad']} has no numeric centre")
        continue
    distances = {"N": die[3] - y, "E": die[2] - x, "S": y - die[1], "W": x - die[0]}
    nearest = min(distances, key=distances.get)
    if row["Side"] != nearest:
        problems.append(f"{row['Pad']} is listed on side {row['Side']}, but its bond pad at ({x:.2f}, {y:.2f}) is on side {nearest}")
report_lines("pinout sides against the centres", problems, "every listed side holds its bond pad")

# Check the floorplan's side rules
problems = []
sides = {}
for row in document_rows:
    sides.setdefault(row["Signal"], []).append(row["Side"])
    match = pinout.BRANCH_PORT.match(row["Signal"])
    if match and int(match.group(2)) in SIDE_OF_BRANCH:
        expected = SIDE_OF_BRANCH[int(match.group(2))]
    elif row["Signal"] in HOST_PADS:
        expected = "N"
    elif row["Signal"] in TEST_PADS:
        expected = "S"
    elif row["Dir"] == "supply":
        expected = None
    else:
        problems.append(f"{row['Signal']} ({row['Pad']}) has no side rule")
        continue
    if expected is not None and row["Side"] != expected:
        problems.append(f"{row['Signal']} ({row['Pad']}) is on side {row['Side']}, the floorplan puts it on {expected}")
ports = [f"{port}[{branch}]" for port in ("RxD", "TxD", "TxEN_N") for branch in SIDE_OF_BRANCH] + list(HOST_PADS + TEST_PADS)
for port in ports:
    if len(sides.get(port, [])) != 1:
        problems.append(f"{port} has {len(sides.get(port, []))} pads, not one")
for supply, pairs in (("VDD", CORE_PAIRS), ("VSS", CORE_PAIRS), ("IOVDD", RING_PAIRS), ("IOVSS", RING_PAIRS)):
    for side, count in pairs.items():
        found = sides.get(supply, []).count(side)
        if found != count:
            problems.append(f"side {side} has {found} {supply} pads, the floorplan gives {count}")
report_lines("pinout side rules", problems,
             "branches 0, 1, 8, 9 west, 2, 3, 6, 7 north, 4, 5, 12, 13 east, 10, 11, 14, 15 south, "
             "host pads north, test pads south, supply pads per side as planned")

# Check the test-mode column against the committed table
problems = []
for row in document_rows:
    try:
        expected = pinout.test_function(row["Signal"], row["Dir"] == "supply")
    except pinout.Failure as failure:
        problems.append(str(failure))
        continue
    if row["Test mode"] != expected:
        problems.append(f"{row['Signal']} is listed for {row['Test mode']!r} in test mode, the table gives {expected!r}")
report_lines("pinout test-mode uses", problems, "every signal pad's test-mode use matches the table")

if not all(results):
    print(f"check_floorplan_chip: FAIL ({results.count(False)} of {len(results)} checks)")
    sys.exit(1)
print(f"check_floorplan_chip: PASS ({len(results)} checks)")
