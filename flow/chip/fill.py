# Chip fill

import os
import re
import sys
import time

import pya

started = time.time()


def report(message):
    print(f"fill: {message} ({time.time() - started:.0f} s)", flush=True)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None or callable(value):
        sys.exit(f"ERROR: -rd {name}=... is missing")
    return value


# Metal patterns: square side, gap and grid offset, largest first
# Metal fill is 1 to 5 um wide and 0.42 um apart (MFil.a1, MFil.a2, MFil.b), top metal fill
# 5 to 10 um wide and 3 um apart (TM1Fil.a, TM1Fil.a1, TM1Fil.b). Every step divides the
# 102.4 um tile, so that no element is lost on a tile edge. Metal2 is sparse in the partitions
# and Metal4 and Metal5 are dense in the top's grid, so they get about 60% and 47% in open areas.
FINE = [(1.1, 0.5, 0.0), (1.1, 0.5, 0.4), (1.1, 0.5, 0.8), (1.1, 0.5, 1.2)]
DENSE = [(4.9, 1.5, 0.0), (2.6, 0.6, 0.0)] + FINE
MEDIUM = [(4.8, 1.6, 0.0), (2.4, 0.8, 0.0)] + FINE
LIGHT = [(4.4, 2.0, 0.0), (2.2, 1.0, 0.0), (1.1, 0.5, 0.0)]
TOP = [(9.6, 3.2, 0.0)]

# Metal layers: name, GDS layer, space to their own shapes and to TRANS (MFil.c, MFil.d, TM1Fil.c, TM1Fil.d), patterns
METALS = [
    ("Metal1", 8, 0.42, 1.0, DENSE),
    ("Metal2", 10, 0.42, 1.0, DENSE),
    ("Metal3", 30, 0.42, 1.0, MEDIUM),
    ("Metal4", 50, 0.42, 1.0, LIGHT),
    ("Metal5", 67, 0.42, 1.0, LIGHT),
    ("TopMetal1", 126, 3.0, 4.9, TOP),
    ("TopMetal2", 134, 3.0, 4.9, TOP),
]
TILE = 102.4

# Activ and GatPoly patterns: square footprint, Activ inset left and right, GatPoly inset top and bottom, gap
# GatPoly crosses the Activ box with 0.2 um end caps (GFil.j), as in the kit's own fill.
DEVICE_PATTERNS = [(5.2, 0.2, 0.5, 1.2), (2.2, 0.2, 0.4, 1.0)]

# Activ and GatPoly fill keeps 1.5 um (AFil.i) from every placed cell and from the top cell's own device shapes
DEVICE_SPACE = 1.5
DEVICE_LAYERS = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                 (31, 0), (32, 0), (46, 21)]

FILLER = 22
SEAL_MARGIN = 5.0
BLOCK_AREA = 1e4
WINDOW = 800.0
TARGETS = {"Activ": (0.35, 0.55, 0.25, 0.65), "GatPoly": (0.15, 1.0, 0.0, 1.0)}
TARGETS.update({name: (0.35, 0.60, 0.25, 0.75) for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")})
TARGETS.update({name: (0.25, 0.70, 0.0, 1.0) for name in ("TopMetal1", "TopMetal2")})

# Check the inputs
input_file = option("input")
output_file = option("output")
threads = int(option("threads", "4"))
pad_match = re.compile(option("pad_cells", r"sg13g2_(IOPad\w*|Corner|Filler\d+)|bondpad_\w+"))
if not os.path.isfile(input_file):
    sys.exit(f"ERROR: {input_file} is missing")

layout = pya.Layout()
layout.read(input_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"ERROR: {input_file} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu
report(f"read {input_file}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def uses(cell, number, datatypes):
    return any(not cell.bbox_per_layer(layer(number, datatype)).empty() for datatype in datatypes)


# Find the inside of the seal ring
seal_layer = layer(39, 0)
seal = pya.Region(top.begin_shapes_rec(seal_layer)).merged()
if seal.is_empty():
    sys.exit(f"ERROR: {input_file} has no seal ring (EdgeSeal 39/0)")
inner = seal.holes().sized(-um(SEAL_MARGIN))
die = top.bbox()
report(f"die {die.to_dtype(dbu)}, fill inside {inner.bbox().to_dtype(dbu)}")

# Sort the placed cells
placed = pya.Region()
pads = []
for instance in top.each_inst():
    if instance.cell.bbox_per_layer(seal_layer).empty():
        placed.insert(instance.bbox())
        if pad_match.fullmatch(instance.cell.name):
            pads.append(instance)
placed.merge()

# Find the blocks to flatten once
# A cell over 0.01 mm2 that is placed more than once in the chip is flattened once, in its own coordinates.
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    count = placements.get(index, 0)
    for instance in layout.cell(index).each_inst():
        placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * instance.size()
blocks = {index for index, count in placements.items()
          if count > 1 and layout.cell(index).bbox().area() * dbu * dbu >= BLOCK_AREA}
report(f"{len(pads)} pad ring cells; flattened once: " + ", ".join(sorted(layout.cell(index).name for index in blocks)))


# Keep the pads clear on the layers they use, and the bond pads on every layer
def pad_keepout(number):
    keepout = pya.Region()
    for instance in pads:
        if uses(instance.cell, number, (0, 2)) or uses(instance.cell, 9, (0,)) or uses(instance.cell, 41, (0,)):
            keepout.insert(instance.bbox())
    return keepout.merged()


class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = []

    def put(self, ix, iy, tile, area, dbu, clip):
        self.tiles.append((tile.center(), area))


def recursive(cell, number, datatype):
    iterator = pya.RecursiveShapeIterator(layout, cell, layer(number, datatype))
    iterator.unselect_cells([index for index in blocks if index != cell.cell_index()])
    return iterator


def block_instances(cell, transform=pya.ICplxTrans()):
    found = []
    for instance in cell.each_inst():
        for placement in instance.cell_inst.each_cplx_trans():
            if instance.cell_index in blocks:
                found.append((instance.cell_index, transform * placement))
            else:
                found += block_instances(instance.cell, transform * placement)
    return found


# Set up the patterns: element side, pitch and the margin the next pattern keeps, in dbu
patterns = {}
for name, _, _, _, sizes in METALS:
    patterns[name] = [(um(side), um(side + gap), um(sizes[position + 1][1] if position + 1 < len(sizes) else gap), um(shift))
                      for position, (side, gap, shift) in enumerate(sizes)]
patterns["device"] = [(um(side), um(side + gap),
                       um(DEVICE_PATTERNS[position + 1][3] if position + 1 < len(DEVICE_PATTERNS) else gap), 0)
                      for position, (side, _, _, gap) in enumerate(DEVICE_PATTERNS)]

# Lay out grid lines from a cell's corner, on a scratch layer
# An element fits where its corner lies in the room shrunk by the element (x and y in turn, which
# is exact at 45 degree edges too). Crossing that with the row and column lines of the pattern
# marks each place with a 2 x 2 dbu box around the corner, far faster than testing every
# candidate element. The room shrinks by 1 dbu less, so that an exact fit is kept.
scratch = layout.insert_layer(pya.LayerInfo())
scratch_cells = []


def grid_lines(pitch, shift, frame, vertical):
    line = layout.create_cell(f"{top.name}_fill_line")
    grid = layout.create_cell(f"{top.name}_fill_grid")
    if vertical:
        line.shapes(scratch).insert(pya.Box(-1, frame.bottom, 1, frame.top))
        grid.insert(pya.CellInstArray(line.cell_index(), pya.Trans(frame.left + shift, 0), pya.Vector(pitch, 0), pya.Vector(0, 1),
                                      frame.width() // pitch + 1, 1))
    else:
        line.shapes(scratch).insert(pya.Box(frame.left, -1, frame.right, 1))
        grid.insert(pya.CellInstArray(line.cell_index(), pya.Trans(0, frame.bottom + shift), pya.Vector(1, 0), pya.Vector(0, pitch),
                                      1, frame.height() // pitch + 1))
    scratch_cells.extend([grid, line])
    return pya.RecursiveShapeIterator(layout, grid, scratch)


def pick(processor, name, frame, output, area_output):
    script = ""
    for step, (size, pitch, margin, shift) in enumerate(patterns[name]):
        half = size // 2
        processor.input(f"{name}_rows{step}", grid_lines(pitch, shift, frame, False))
        processor.input(f"{name}_columns{step}", grid_lines(pitch, shift, frame, True))
        script += (
            f"var corners{step} = room{step}.sized(-{half - 1}, 0, 2).sized(0, -{half - 1}, 2).moved(-{half}, -{half});"
            f"var marks{step} = ((corners{step} & {name}_rows{step}) & {name}_columns{step}).with_area(4, 5, false);"
            f"var room{step + 1} = room{step} - marks{step}.extents({half - 1 + margin}).moved({half}, {half});"
            f"_output({output}{step}, marks{step});"
        )
    areas = " + ".join(f"marks{step}.count * {size * size}" for step, (size, _, _, _) in enumerate(patterns[name]))
    return script + f"_output({area_output}, {areas});"


def elements(marks, size):
    marks.merged_semantics = False
    boxes = marks.extents(size // 2 - 1).moved(size // 2, size // 2)
    boxes.merged_semantics = False
    return boxes


# Flatten a cell in tiles and pick its fill, with the fill of its blocks from their own scans
# Block fill stays one spacing inside the block's outline, so that it never meets a neighbour's
# shapes or fill, and is dropped where it comes too close to shapes of the level above.
scanned = {}


def scan(cell, frame, allowed, device_room=None):
    children = block_instances(cell)
    for index, _ in children:
        if index not in scanned:
            child = layout.cell(index)
            inside = {name: pya.Region(child.bbox().enlarged(-um(space), -um(space))) for name, _, space, _, _ in METALS}
            scanned[index] = scan(child, child.bbox(), inside)
            report(f"filled {child.name}")
    child_boxes = pya.Region()
    for index, transform in children:
        child_boxes.insert(layout.cell(index).bbox().transformed(transform))
    child_boxes.merge()

    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.frame = frame.to_dtype(dbu)
    processor.tile_origin(frame.left * dbu, frame.bottom * dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_border(6.0, 6.0)
    processor.input("trans", recursive(cell, 26, 0))
    processor.input("no_metal_fill", recursive(cell, 160, 0))
    processor.input("child_boxes", child_boxes)

    # The processor only refers to its input regions, so they are kept here.
    inputs = []
    marks = {}
    cuts = {}
    areas = {}
    for name, number, space, trans_space, _ in METALS:
        for datatype, kind in ((0, "drawing"), (2, "pin"), (FILLER, "filler"), (23, "nofill"), (24, "slit"), (29, "res")):
            processor.input(f"{name}_{kind}", recursive(cell, number, datatype))
        outside = allowed[name] & (pya.Region(frame) - child_boxes).sized(-um(space))
        blocked = pya.Region(frame) - allowed[name]
        inputs += [outside, blocked]
        processor.input(f"{name}_outside", outside)
        processor.input(f"{name}_blocked", blocked)
        marks[name] = [pya.Region() for _ in patterns[name]]
        for step, region in enumerate(marks[name]):
            processor.output(f"{name}_marks{step}", region)
        cuts[name] = pya.Region()
        areas[name] = TileAreas()
        areas[f"{name} fill"] = TileAreas()
        processor.output(f"{name}_cut", cuts[name])
        processor.output(f"{name}_area", areas[name])
        processor.output(f"{name}_fill_area", areas[f"{name} fill"])
        processor.var(f"{name}_space", um(space))
        processor.var(f"{name}_trans_space", um(trans_space))
        processor.queue(
            f"var metal = ({name}_drawing + {name}_filler).merged;"
            f"_output({name}_area, (_tile & (metal - {name}_slit)).area);"
            f"var keepout = (metal + {name}_pin + {name}_slit + {name}_res).sized({name}_space)"
            f" + trans.sized({name}_trans_space) + {name}_nofill + no_metal_fill;"
            f"_output({name}_cut, _tile & child_boxes & (keepout + {name}_blocked));"
            f"var room0 = _tile & {name}_outside - keepout;"
            + pick(processor, name, frame, f"{name}_marks", f"{name}_fill_area")
        )
    for name, number, datatypes in (("Activ", 1, (0, 20, FILLER)), ("GatPoly", 5, (0, FILLER))):
        for datatype in datatypes:
            processor.input(f"{name}_{datatype}", recursive(cell, number, datatype))
        areas[name] = TileAreas()
        processor.output(f"{name}_area", areas[name])
        processor.queue(f"_output({name}_area, (_tile & ({' + '.join(f'{name}_{d}' for d in datatypes)})).area)")
    if device_room is not None:
        processor.input("device_room", device_room)
        marks["device"] = [pya.Region() for _ in patterns["device"]]
        for step, region in enumerate(marks["device"]):
            processor.output(f"device_marks{step}", region)
        areas["device fill"] = TileAreas()
        processor.output("device_fill_area", areas["device fill"])
        processor.queue("var room0 = _tile & device_room;" + pick(processor, "device", frame, "device_marks", "device_fill_area"))
    processor.execute(f"fill of {cell.name}")

    # Add the blocks' fill where it keeps clear of this level
    # Fill elements never touch, so they are handled as they are, without merging.
    fill = {}
    for name in marks:
        fill[name] = [elements(region, size) for region, (size, _, _, _) in zip(marks[name], patterns[name])]
    # Outlines that overlap leave no room between their blocks, so no block fill stays there.
    outlines = [layout.cell(index).bbox().transformed(transform) for index, transform in children]
    for name, _, space, _, _ in METALS:
        for first, box in enumerate(outlines):
            for other in outlines[first + 1:]:
                overlap = box.enlarged(um(space), um(space)) & other.enlarged(um(space), um(space))
                if not overlap.empty():
                    cuts[name].insert(overlap)
        for step in range(len(patterns[name])):
            placed_fill = pya.Region()
            placed_fill.merged_semantics = False
            for index, transform in children:
                placed_fill += scanned[index][0][name][step].transformed(transform)
            fill[name][step] += placed_fill.not_interacting(cuts[name])
            fill[name][step].merged_semantics = False
    for index, transform in children:
        for name, tiles in scanned[index][1].items():
            areas[name].tiles += [(transform * center, area) for center, area in tiles]
    return fill, {name: receiver.tiles for name, receiver in areas.items()}


# Find room for Activ and GatPoly outside every placed cell
device_keepout = placed.dup()
for number, datatype in DEVICE_LAYERS:
    device_keepout.insert(top.shapes(layer(number, datatype)))
device_room = inner - device_keepout.sized(um(DEVICE_SPACE))
report(f"Activ and GatPoly room {device_room.area() * dbu * dbu / 1e6:.3f} mm2")

# Fill the chip
allowed = {name: inner - pad_keepout(number).sized(um(space)) for name, number, space, _, _ in METALS}
fills, existing = scan(top, die, allowed, device_room)
layout.delete_cells([cell.cell_index() for cell in scratch_cells])
layout.delete_layer(scratch)
report("filled the chip")

# Add the metal fill to the top cell
filled = {}
for name, number, _, _, _ in METALS:
    filled[name] = 0
    for region, (size, _, _, _) in zip(fills[name], patterns[name]):
        top.shapes(layer(number, FILLER)).insert(region)
        filled[name] += region.count() * size * size

# Cut Activ and GatPoly from each footprint, Activ inset left and right, GatPoly top and bottom
device_shapes = {"Activ": pya.Region(), "GatPoly": pya.Region()}
for region, (_, activ_inset, gatpoly_inset, _) in zip(fills["device"], DEVICE_PATTERNS):
    device_shapes["Activ"] += region.sized(-um(activ_inset), 0, 2)
    device_shapes["GatPoly"] += region.sized(0, -um(gatpoly_inset), 2)
for name, number in (("Activ", 1), ("GatPoly", 5)):
    top.shapes(layer(number, FILLER)).insert(device_shapes[name])
    existing[f"{name} fill"] = [(polygon.bbox().center(), polygon.area()) for polygon in device_shapes[name].each()]
    filled[name] = sum(area for _, area in existing[f"{name} fill"])

# Report the densities
# The global figures count the die; the windows are estimated on 8 x 8 tiles stepped by 4,
# with layer areas of flattened blocks placed by their tile centres.
columns = int((die.width() + um(TILE) - 1) // um(TILE))
rows = int((die.height() + um(TILE) - 1) // um(TILE))
chip_area = die.area()
span = round(WINDOW / TILE)
starts_x = sorted(set(list(range(0, max(columns - span, 0) + 1, span // 2)) + [max(columns - span, 0)]))
starts_y = sorted(set(list(range(0, max(rows - span, 0) + 1, span // 2)) + [max(rows - span, 0)]))


def tile_of(point):
    column = min(max(int((point.x - die.left) // um(TILE)), 0), columns - 1)
    row = min(max(int((point.y - die.bottom) // um(TILE)), 0), rows - 1)
    return column, row


print(f"fill: {'layer':10} {'fill mm2':>9} {'before':>7} {'after':>7} {'global':>8} {'window min':>11} {'window max':>11}")
misses = []
for name in TARGETS:
    grid = {}
    for center, area in existing[name] + existing[f"{name} fill"]:
        key = tile_of(center)
        grid[key] = grid.get(key, 0) + area
    before = sum(area for _, area in existing[name]) / chip_area
    after = before + filled[name] / chip_area
    windows = []
    for x in starts_x:
        for y in starts_y:
            box = pya.Box(die.left + x * um(TILE), die.bottom + y * um(TILE),
                          die.left + (x + span) * um(TILE), die.bottom + (y + span) * um(TILE)) & die
            total = sum(grid.get((i, j), 0) for i in range(x, x + span) for j in range(y, y + span))
            windows.append(total / box.area())
    low, high, window_low, window_high = TARGETS[name]
    print(f"fill: {name:10} {filled[name] * dbu * dbu / 1e6:9.3f} {before:7.1%} {after:7.1%} {f'{low:.0%}-{high:.0%}':>8}"
          f" {min(windows):11.1%} {max(windows):11.1%}")
    if not low <= after <= high or min(windows) < window_low or max(windows) > window_high:
        misses.append(name)
if misses:
    print(f"fill: WARNING: outside the kit's density range: {', '.join(misses)}")

layout.write(output_file)
report(f"wrote {output_file}")
