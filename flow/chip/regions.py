# Chip placement regions

import os
import re

import odb
from openroad import Design, Tech

database_in = os.environ["ODB_IN"]
database_out = os.environ["ODB_OUT"]

tech = Tech()
design = Design(tech)
design.readDb(database_in)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# Classify the cells
sequential = re.compile(r"^sg13g2_(s?df|dl|s?lgcp)")
fixed_types = ("BLOCK", "PAD")


def is_sequential(inst):
    return bool(sequential.match(inst.getMaster().getName()))


def is_movable_logic(inst):
    master = inst.getMaster()
    return master.getType().startswith("CORE") and not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")


# Grow a group from its registers by the logic that only it feeds and the logic that only it drives
# A gate joins when every load of its outputs, or every driver of its inputs, is already in the group, so logic that
# the group shares with other registers stays with the placer. A gate joins one group at most.
assigned = set()


def signal_nets(inst, output):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() != output or (not output and not iterm.isInputSignal()):
            continue
        net = iterm.getNet()
        if net is not None and net.getSigType() == "SIGNAL":
            yield net


def grow(seeds):
    members = set(seeds)
    changed = True
    while changed:
        changed = False
        candidates = set()
        for inst in members:
            for net in signal_nets(inst, False):
                candidates.update(driver.getInst() for driver in net.getITerms() if driver.isOutputSignal())
            for net in signal_nets(inst, True):
                candidates.update(load.getInst() for load in net.getITerms() if load.isInputSignal())
        for inst in candidates:
            if inst in members or inst in assigned or is_sequential(inst) or not is_movable_logic(inst):
                continue
            loads = []
            for net in signal_nets(inst, True):
                if len(net.getBTerms()) > 0:
                    loads.append(None)
                loads.extend(load.getInst() for load in net.getITerms() if load.isInputSignal())
            drivers = []
            for net in signal_nets(inst, False):
                if len(net.getBTerms()) > 0:
                    drivers.append(None)
                drivers.extend(driver.getInst() for driver in net.getITerms() if driver.isOutputSignal())
            if (loads and all(load in members for load in loads)) or (drivers and all(driver in members for driver in drivers)):
                members.add(inst)
                changed = True
    assigned.update(members)
    return members


def cell_area(members):
    return sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in members)


# Select the groups by their registers
# The wake detectors of the branches whose pads lie in the west half of the die (0 to 3 and 8 to 11) form one group
# at the west end of the band and the others one at the east end, so that every RxD net reaches its detector along an
# edge channel. The wake sequencer, its synchronizers and the wake reset stay at the north centre beside the pads.
# The merge group holds the merge registers, which face the relay pins at the partitions' inner corners, in the
# horizontal channel beside the crossing. The up-bus front end and the message dispatch form the concentrator group
# in the band above the vertical channel, beside the units that take its messages.
branch = r"u_wake\.g_branch\\?\[({})\\?\]"
group_patterns = {
    "wake_west": branch.format("0|1|2|3|8|9|10|11"),
    "wake_east": branch.format("4|5|6|7|12|13|14|15"),
    "wake": r"^(u_wake\.|u_clkrst\.u_wake_reset_sync\.)",
    "merge": r"^(rly_in_(data|en|src)|u_relay\.(ok_previous|merge_))",
    "concentrator": r"^u_relay\.",
}
groups = {}
for name, pattern in group_patterns.items():
    matcher = re.compile(pattern)
    seeds = [inst for inst in block.getInsts()
             if is_sequential(inst) and inst not in assigned and matcher.match(inst.getName())]
    if not seeds:
        raise SystemExit(f"regions: no register matches the {name} group")
    assigned.update(seeds)
    groups[name] = grow(seeds)
    print(f"regions: {name} group {len(seeds)} registers, {len(groups[name])} cells, {cell_area(groups[name]):,.0f} um2")

# Find the partitions, the band SRAMs and the channel crossing
parts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "cbg_part"), key=lambda inst: inst.getName())
srams = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK" and inst.getMaster().getName() != "cbg_part"]
if [inst.getName() for inst in parts] != ["u_part0", "u_part1", "u_part2", "u_part3"] or len(srams) != 4:
    raise SystemExit("regions: expected four placed partitions and four band SRAMs")
northwest, northeast, southwest = (parts[index].getBBox() for index in (0, 1, 2))
core = block.getCoreArea()
channel_west = northwest.xMax()
channel_east = northeast.xMin()
centre_x = (channel_west + channel_east) // 2
sram_boxes = sorted((inst.getBBox() for inst in srams), key=lambda box: box.xMin())
gap_west = sram_boxes[1].xMax()
gap_east = sram_boxes[2].xMin()


# Move each group into its region, keeping the cells' order from global placement
# The global placer misjudges a region's free area in this die, so the groups are formed after it and only the
# detailed placer sees them. Ranks in x and y spread the cells evenly over the region.
def create_region(name, x1, y1, x2, y2):
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, x1, y1, x2, y2)
    group = odb.dbGroup_create(region, name)
    members = sorted(groups[name], key=lambda inst: inst.getName())
    for inst in members:
        group.addInst(inst)
    centres = {inst: ((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) // 2) for inst in members}
    x_rank = {inst: index for index, inst in enumerate(sorted(members, key=lambda inst: centres[inst][0]))}
    y_rank = {inst: index for index, inst in enumerate(sorted(members, key=lambda inst: centres[inst][1]))}
    count = len(members)
    moved = 0.0
    for inst in members:
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        x = x1 + int((x_rank[inst] + 0.5) / count * (x2 - x1 - width))
        y = y1 + int((y_rank[inst] + 0.5) / count * (y2 - y1 - height))
        moved += abs(x - centres[inst][0]) + abs(y - centres[inst][1])
        inst.setLocation(x, y)
    area = um(x2 - x1) * um(y2 - y1)
    print(f"regions: {name} region ({um(x1):.2f}, {um(y1):.2f}) to ({um(x2):.2f}, {um(y2):.2f}) um,"
          f" group fills {100 * cell_area(groups[name]) / area:.1f}%, mean move {um(moved) / count:.0f} um")
    return region


# Put the wake groups in the band, the branch detectors at its two ends and the sequencer between the SRAM pairs
region_fill = 0.45
band_bottom = max(northwest.yMax(), northeast.yMax()) + to_dbu(2.0)
end_width = to_dbu(150.0)
for name, x1 in (("wake_west", core.xMin() + to_dbu(2.0)), ("wake_east", core.xMax() - to_dbu(2.0) - end_width)):
    height = to_dbu(cell_area(groups[name]) / region_fill / um(end_width))
    create_region(name, x1, band_bottom, x1 + end_width, band_bottom + height)

wake_side = to_dbu((cell_area(groups["wake"]) / region_fill) ** 0.5)
gap_centre = (gap_west + gap_east) // 2
wake_top = core.yMax() - to_dbu(2.0)
create_region("wake", gap_centre - wake_side // 2, wake_top - wake_side, gap_centre + wake_side // 2, wake_top)

# Fill the merge and concentrator regions to 30% only, since the relay pins' wires and the channel's traffic enter them
# The wake groups fill 45%, which keeps them below the SRAMs' keep-outs at the band ends.
region_fill = 0.30

# Put the merge group in the horizontal channel, centred on the crossing
# The crossing itself has no rows, so the group's cells land either side of it, along the channel that carries the
# relay pins' wires and little else.
channel_south = southwest.yMax()
channel_north = northwest.yMin()
merge_half = to_dbu(cell_area(groups["merge"]) / region_fill / um(channel_north - channel_south) / 2) + (channel_east - channel_west) // 2
create_region("merge", centre_x - merge_half, channel_south, centre_x + merge_half, channel_north)


# Put the cells that serve one partition's relay pins at those pins
# Each rly_ok pin feeds one gate of the merge group, which qualifies it with the partition's active flag. Each such
# gate stands at its pin, on the pin's side of the channel, and the register whose output qualifies all of a
# partition's gates at the middle of that partition's pins, so that no rly_ok net runs along the channel. The detailed
# placer legalizes them where they land.
def pin_centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def anchor(inst, x, y):
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = x - width // 2
    if x < channel_west:
        x = min(x, channel_west - width)
    else:
        x = max(x, channel_east)
    y = channel_north - height if y > (channel_south + channel_north) // 2 else channel_south
    inst.setLocation(x, y)


anchored = 0
for part in parts:
    gates = []
    for iterm in part.getITerms():
        net = iterm.getNet()
        if not iterm.getMTerm().getName().startswith("rly_ok") or net is None:
            continue
        pin_x, pin_y = pin_centre(iterm)
        for load in net.getITerms():
            inst = load.getInst()
            if load.isInputSignal() and inst in groups["merge"] and not is_sequential(inst):
                anchor(inst, pin_x, pin_y)
                gates.append((inst, pin_x, pin_y))
    if not gates:
        raise SystemExit(f"regions: no merge gate takes the rly_ok pins of {part.getName()}")
    anchored += len(gates)
    # The register that drives every one of the partition's gates, through one net
    gate_set = {inst for inst, _, _ in gates}
    shared = None
    for iterm in gates[0][0].getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None:
            continue
        drivers = [driver.getInst() for driver in net.getITerms() if driver.isOutputSignal()]
        loads = {load.getInst() for load in net.getITerms() if load.isInputSignal()}
        if len(drivers) == 1 and is_sequential(drivers[0]) and drivers[0] in groups["merge"] and gate_set <= loads:
            shared = drivers[0]
    if shared is None:
        raise SystemExit(f"regions: no merge register qualifies every rly_ok gate of {part.getName()}")
    centre_x_pins = sum(x for _, x, _ in gates) // len(gates)
    anchor(shared, centre_x_pins, gates[0][2])
    anchored += 1
    print(f"regions: {len(gates)} rly_ok gates of {part.getName()} at their pins, {shared.getName()} at x = {um(centre_x_pins):.2f} um")
print(f"regions: {anchored} merge cells put at the relay pins")

# Put the concentrator group in the band above the vertical channel, below the wake group
# It stands 40 um clear of the band's south edge, where the channel's wires and the north copies' band pins enter.
concentrator_width = min(gap_east - gap_west - to_dbu(40.0), to_dbu(200.0))
concentrator_height = to_dbu(cell_area(groups["concentrator"]) / region_fill / um(concentrator_width))
concentrator_bottom = band_bottom + to_dbu(40.0)
if concentrator_bottom + concentrator_height > wake_top - wake_side:
    raise SystemExit("regions: the concentrator region reaches the wake region")
create_region("concentrator", centre_x - concentrator_width // 2, concentrator_bottom,
              centre_x + concentrator_width // 2, concentrator_bottom + concentrator_height)

design.writeDb(database_out)
print(f"regions: wrote {database_out}")
