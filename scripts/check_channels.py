# Channel pin and track budgets

import argparse
import math
import os
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEGMENT_LENGTH = 100.0
PIN_BUDGET = 40
TRACK_SHARE = 0.9
LAYER_ADJUSTMENT = {"Metal2": 0.3, "Metal3": 0.3, "Metal4": 0.1, "Metal5": 0.1, "TopMetal1": 0.0}
LOWER_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def fail(message):
    print(f"check_channels: FAIL ({message})")
    sys.exit(1)


parser = argparse.ArgumentParser(description="check the pins and the routes in the chip's centre channels")
parser.add_argument("--database", default="build/cbg_chip/5_2_grt.odb")
parser.add_argument("--routes", choices=("guides", "wires"), default="guides",
                    help="count the global-route guides, or the routed wires of a final database")
arguments = parser.parse_args()

# Read the chip
path = os.path.join(ROOT, arguments.database)
if not os.path.isfile(path):
    fail(f"{arguments.database} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail(f"{arguments.database} holds no design")
scale = block.getDbUnitsPerMicron()
print(f"check_channels: read {arguments.database}", flush=True)


def um(value):
    return value / scale


def dbu(value):
    return int(round(value * scale))


parts = {name: block.findInst(name) for name in ("u_part0", "u_part1", "u_part2", "u_part3")}
if None in parts.values():
    fail("the chip does not hold the four partitions")
boxes = {name: inst.getBBox() for name, inst in parts.items()}
tech = database.getTech()


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def wire_segments(net):
    """The straight pieces of a net's routed wire as (layer, box, direction), vias left out."""
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            box = corners(shape)
            segments.append((piece.layer, box, "VERTICAL" if box[3] - box[1] > box[2] - box[0] else "HORIZONTAL"))
    return segments


# Collect the routes of every signal net, each as (net, layer, box, direction)
# A guide takes its layer's direction. A wire piece takes its own, so that a jog across a cut is not a wire along it.
routes = []
if arguments.routes == "guides":
    for net in block.getNets():
        if net.isSpecial():
            continue
        for guide in net.getGuides():
            layer = guide.getLayer()
            routes.append((net, layer, corners(guide.getBox()), layer.getDirection()))
else:
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        routes += [(net, layer, box, direction) for layer, box, direction in wire_segments(net)]
if not routes:
    fail(f"{arguments.database} holds no {'global routes' if arguments.routes == 'guides' else 'routed wires'}")
print(f"check_channels: counting {len(routes)} {'guides' if arguments.routes == 'guides' else 'wire pieces'}", flush=True)
results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check_channels: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


# Collect the partition pins and the supply shapes below TopMetal2
pins = []
for inst in parts.values():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        box = iterm.getBBox()
        pins.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
supply_shapes = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if shape.isVia() or layer.getName() in LOWER_LAYERS:
                supply_shapes.append(shape)

# Keep the crossing empty
west, east = boxes["u_part0"].xMax(), boxes["u_part1"].xMin()
south, north = boxes["u_part2"].yMax(), boxes["u_part0"].yMin()


def inside(x1, y1, x2, y2, x, y):
    return x1 < x < x2 and y1 < y < y2


crossing_pins = sum(inside(west, south, east, north, x, y) for x, y in pins)
crossing_cells = [inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getType().startswith("CORE")
                  and inside(west, south, east, north, *inst.getLocation())]
# The rails along the crossing's north and south edges and their vias may reach a micron into it.
crossing_supply = [shape for shape in supply_shapes if shape.xMax() > west and shape.xMin() < east
                   and shape.yMax() > south + dbu(1.0) and shape.yMin() < north - dbu(1.0)]
report("crossing", crossing_pins == 0 and not crossing_cells and not crossing_supply,
       f"{crossing_pins} partition pins, {len(crossing_cells)} cells, {len(crossing_supply)} supply shapes below TopMetal2"
       f" in ({um(west):.2f}, {um(south):.2f}) to ({um(east):.2f}, {um(north):.2f}) um")


# Count the tracks, the wires and the pins of each channel segment
def capacity(direction, low, high, along_low, along_high):
    total = 0.0
    detail = []
    for layer in tech.getLayers():
        name = layer.getName()
        if layer.getType() != "ROUTING" or name not in LAYER_ADJUSTMENT or layer.getDirection() != direction:
            continue
        blocked = 0
        for shape in supply_shapes:
            if shape.isVia():
                continue
            along = (shape.yMin(), shape.yMax()) if direction == "VERTICAL" else (shape.xMin(), shape.xMax())
            across = (shape.xMin(), shape.xMax()) if direction == "VERTICAL" else (shape.yMin(), shape.yMax())
            # A stripe in the channel blocks its own layer, and its via stacks block the layers below it.
            if along[1] - along[0] < (along_high - along_low) / 2 or across[1] <= low or across[0] >= high:
                continue
            if shape.getTechLayer().getName() == name or shape.getTechLayer().getName() == "TopMetal1":
                blocked += min(across[1], high) - max(across[0], low)
        tracks = math.floor(max(0, high - low - blocked) / layer.getPitch() * (1.0 - LAYER_ADJUSTMENT[name]))
        total += tracks
        detail.append((name, tracks))
    return total, detail


# Count the nets whose routes cross a segment's middle, on the layers whose tracks the budget counts
# The top routes signals from Metal2 up, so a Metal1 guide is only a pin's access within one gcell. On chip-26
# those of the cells in the gcell column at the middle counted 13 and 11 wires against no track.
def segment(name, direction, low, high, along_low, along_high):
    cut = (along_low + along_high) // 2
    layers = {}
    access = set()
    for net, layer, (x_min, y_min, x_max, y_max), route_direction in routes:
        if route_direction != direction:
            continue
        if direction == "VERTICAL":
            spans = y_min < cut < y_max and x_max > low and x_min < high
        else:
            spans = x_min < cut < x_max and y_max > low and y_min < high
        if spans and layer.getName() in LAYER_ADJUSTMENT:
            layers.setdefault(layer.getName(), set()).add(net.getName())
        elif spans:
            access.add(net.getName())
    wires = sum(len(nets) for nets in layers.values())
    tracks, detail = capacity(direction, low, high, along_low, along_high)
    if direction == "VERTICAL":
        count = sum(low - dbu(1.0) <= x <= high + dbu(1.0) and along_low <= y < along_high for x, y in pins)
    else:
        count = sum(low - dbu(1.0) <= y <= high + dbu(1.0) and along_low <= x < along_high for x, y in pins)
    budget = math.floor(TRACK_SHARE * tracks)
    layer_text = ", ".join(f"{layer} {len(layers.get(layer, ()))}/{count_}" for layer, count_ in detail)
    across = sorted(set(layers) - {layer for layer, _ in detail})
    if across:
        layer_text += "; against the layer's direction " + ", ".join(f"{layer} {len(layers[layer])}" for layer in across)
    if access:
        layer_text += f"; {len(access)} nets with pin access below Metal2, not counted"
    report(name, wires <= budget and count <= PIN_BUDGET,
           f"{count} pins (at most {PIN_BUDGET}), {wires} wires for {budget} tracks ({layer_text})")


step = dbu(SEGMENT_LENGTH)
channels = [
    ("vertical north", "VERTICAL", west, east, boxes["u_part0"].yMin(), boxes["u_part0"].yMax()),
    ("vertical south", "VERTICAL", west, east, boxes["u_part2"].yMin(), boxes["u_part2"].yMax()),
    ("horizontal west", "HORIZONTAL", south, north, boxes["u_part0"].xMin(), boxes["u_part0"].xMax()),
    ("horizontal east", "HORIZONTAL", south, north, boxes["u_part1"].xMin(), boxes["u_part1"].xMax()),
]
for name, direction, low, high, along_low, along_high in channels:
    count = max(1, round((along_high - along_low) / step))
    for index in range(count):
        start = along_low + (along_high - along_low) * index // count
        end = along_low + (along_high - along_low) * (index + 1) // count
        segment(f"{name} {um(start):.0f} to {um(end):.0f} um", direction, low, high, start, end)

# Summarize
failed = results.count(False)
print(f"check_channels: {'PASS' if failed == 0 else 'FAIL'} ({len(results) - failed} of {len(results)} passed)")
sys.exit(1 if failed else 0)
