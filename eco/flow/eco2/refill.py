# Metal fill of the ECO'd chip in the windows that its wires cross

import json
import sys
import time

import pya

started = time.time()

# Metal fill: GDS layer of Metal1 to Metal5, and the datatype of every fill shape
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILLER = 22

# The chip's fill script fills 102.4 um tiles from the die's corner, each from its own shapes and a 6 um border
TILE = 102.4
BORDER = 6.0


def report(message):
    print(f"refill: {message} ({time.time() - started:.0f} s)", flush=True)


# KLayout drops the message of sys.exit() and ends with status 0, so a failure prints and exits with 1.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def option(name):
    value = globals().get(name)
    if value is None or callable(value):
        fail(f"-rd {name}=... is missing")
    return value


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, expected one")
    return layout, layout.top_cells()[0]


# Read the released fill, the new fill and the changed wires
base_layout, base_top = read(option("base"))
new_layout, new_top = read(option("filled"))
with open(option("changes")) as handle:
    wire_changes = json.load(handle)
if not wire_changes.get("shapes"):
    fail(f"{option('changes')} lists no changed wire")
dbu = new_layout.dbu
if abs(base_layout.dbu - dbu) > 1e-9 or base_top.bbox() != new_top.bbox():
    fail("the released and the new layout differ in database unit or die")
report(f"read {option('base')} and {option('filled')}, {len(wire_changes['shapes'])} changed wire shapes")

# Find the tiles that a changed wire reaches, with the border that the fill of a tile reads
die = new_top.bbox()
tile = int(round(TILE / dbu))
border = int(round(BORDER / dbu))
scale = dbu / wire_changes["dbu_um"]
tiles = set()
for _, x1, y1, x2, y2 in wire_changes["shapes"]:
    box = pya.Box(int(x1 / scale), int(y1 / scale), int(x2 / scale), int(y2 / scale)).enlarged(border, border)
    for column in range(max((box.left - die.left) // tile, 0), (box.right - die.left) // tile + 1):
        for row in range(max((box.bottom - die.bottom) // tile, 0), (box.top - die.bottom) // tile + 1):
            tiles.add((column, row))
report(f"{len(tiles)} fill tiles are crossed: " + " ".join(f"({column},{row})" for column, row in sorted(tiles)))


def in_window(polygon):
    centre = polygon.bbox().center()
    return ((centre.x - die.left) // tile, (centre.y - die.bottom) // tile) in tiles


# Take the released fill outside the windows and the new fill inside them, layer by layer
result = {"tiles": sorted(list(tile) for tile in tiles), "layers": {}}
for name, number in METALS.items():
    new_index = new_layout.layer(number, FILLER)
    base_index = base_layout.layer(number, FILLER)
    new_shapes = new_top.shapes(new_index)
    base_region = pya.Region(base_top.shapes(base_index))
    base_region.merged_semantics = False
    new_region = pya.Region(new_shapes)
    new_region.merged_semantics = False

    # Sort the shapes by the tile their centre lies in
    kept = pya.Region()
    kept.merged_semantics = False
    for polygon in new_region.each():
        if in_window(polygon):
            kept.insert(polygon)
    outside_base = pya.Region()
    outside_base.merged_semantics = False
    for polygon in base_region.each():
        if not in_window(polygon):
            outside_base.insert(polygon)

    # Compare the two fills outside the windows, where the tiles' own inputs are unchanged
    new_outside = new_region - kept
    differing = (new_outside ^ outside_base).count()
    new_shapes.clear()
    new_shapes.insert(outside_base)
    new_shapes.insert(kept)
    result["layers"][name] = {"released_outside": outside_base.count(), "new_inside": kept.count(),
                               "released_inside": base_region.count() - outside_base.count(),
                               "differ_outside": differing}
    report(f"{name}: {outside_base.count()} released fill shapes kept outside the windows, "
           f"{base_region.count() - outside_base.count()} replaced by {kept.count()} inside; "
           f"the new fill differs outside in {differing} shapes")

# Keep every other fill layer as released
for index in new_layout.layer_indexes():
    info = new_layout.get_info(index)
    if info.datatype == FILLER and info.layer not in METALS.values():
        new_top.shapes(index).clear()
        new_top.shapes(index).insert(base_top.shapes(base_layout.layer(info.layer, info.datatype)))
        report(f"layer {info.layer}/{info.datatype}: released fill kept whole")

new_layout.write(option("output"))
with open(option("summary"), "w") as handle:
    json.dump(result, handle, indent=2)
report(f"wrote {option('output')}")
