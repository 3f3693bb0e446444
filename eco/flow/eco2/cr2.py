# CR-2 metal-only ECO on the release 1.1 chip

import json
import os
import re
import sys

sys.path.insert(0, "flow/common")
from flow import fail, setting

import odb
from openroad import Design, Tech

PREFIX = "eco_cr2"
ROUTE_LAYERS = ("Metal1", "Metal5")
GROUP_REACH_UM = 250.0

tech = Tech()
design = Design(tech)


def tcl(command):
    """Run a Tcl command and stop the stage on its error."""
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"ERROR: $message\"; exit 1 }}")
    return result

report_dir = setting("REPORT_DIR")
os.makedirs(report_dir, exist_ok=True)


def log(message):
    print(message, flush=True)


# Read the release 1.1 database with the flow's kit and views
tcl(f"set_thread_count {setting('THREADS')}")
tcl("source flow/common/kit.tcl")
tcl("source flow/chip/kit.tcl")
tcl("source flow/common/checks.tcl")
tcl(f"read_db {setting('ODB_IN')}")
tcl("set chip_corners {slow}")
tcl("source flow/chip/views.tcl")
tcl("set ::clock_tree_built 1")
tcl(f"read_constraints {setting('SDC_FILE')}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
log(f"eco2: read {setting('ODB_IN')}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def instance(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def net_named(name):
    net = block.findNet(name) or block.findNet(escaped(name))
    if net is None:
        fail(f"no net {name}")
    return net


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return net


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def um(value):
    return value / dbu


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def wire_shapes(wire):
    """The shapes of a routed wire: segments by layer and box, vias by name and origin."""
    shapes = []
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes.append(("via", via.getName(), x, y, via))
            else:
                shapes.append(("segment", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                               shape.yMax(), shape.getTechLayer()))
    return shapes


RECT = re.compile(r"^(\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) (?:MASK \d+ )?RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def def_routes(path):
    """Each regular net's routing statements in a DEF file, as written."""
    routes = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        found = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?:\n\s*\+ (?!ROUTED|FIXED|COVER|NOSHIELD)|;\s*$)", entry, re.S)
        statements = []
        if found:
            statements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", found.group(1))]
        routes[name] = sorted(statement for statement in statements if statement)
    return routes


def patches(statements):
    """The RECT patches of routing statements, in their order: layer, point and offsets."""
    found = []
    for statement in statements:
        match = RECT.match(statement)
        if match:
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            found.append((layer, int(x), int(y), int(dx1), int(dy1), int(dx2), int(dy2)))
    return found


def wire_length(wire):
    return sum(max(shape[4] - shape[2], shape[5] - shape[3]) for shape in wire_shapes(wire) if shape[0] == "segment")


# ---------------------------------------------------------------- wires before the change

# The DEF writer gives every wire whole, patches (RECT) included, which the path iterator leaves out
tcl(f"write_def {report_dir}/eco2_before.def")
before = def_routes(f"{report_dir}/eco2_before.def")
log(f"eco2: {len(before)} signal nets read, {sum(1 for statements in before.values() if statements)} with wires")

# ---------------------------------------------------------------- taps

# The STATUS write decode takes the 1.1 patch's address decode (bits 7:4 and bits 3, 2 and 0 zero), the read-data
# side's decode of bits 1:0 (low for 2), the write strobe and write data bit 14 from their registers. None is a
# reg_address net, which carry the 1.1 worst path, and none reaches the fanout limit of 8 with its new load (the
# buffered bit 1, place5340/X, has 8 loads already).
address_hi = net_named("eco_cr1_net_address_hi_zero")
address_023 = net_named("eco_cr1_net_address_023_zero")
low_bits = instance("_12619_")
low_bits_n = pin_net(low_bits, "Y")


def buffered(net):
    """The net that a buffer chain carries, back to its first driver that is no buffer."""
    while True:
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_buf"):
            return net.getName()
        net = source.getInst().findITerm("A").getNet()


if low_bits.getMaster().getName() != "sg13g2_nand2b_1" or buffered(pin_net(low_bits, "A_N")) != "reg_address[0]" \
        or buffered(pin_net(low_bits, "B")) != "reg_address[1]":
    fail("_12619_ is no longer NAND(NOT reg_address[0], reg_address[1])")
write_strobe = pin_net(instance("reg_write$_DFF_PN0_"), "Q")
write_bit14 = pin_net(instance("reg_write_data[14]$_DFFE_PN0P_"), "Q")
release_clear = pin_net(instance("eco_cr1_clear"), "X")
hold = instance("eco_cr1_hold")
if hold.findITerm("A").getNet().getName() != release_clear.getName():
    fail("eco_cr1_hold/A is not on the release clear")

# CHIP_ID bit 0 returns to its 1.0 net, the read mux output that eco_cr1_data_0 gates
read_bit0 = instance("reg_read_data[0]$_DFFE_PN0P_")
data_0 = instance("eco_cr1_data_0")
bit0_net = pin_net(data_0, "B_N")
if read_bit0.findITerm("D").getNet().getName() != pin_net(data_0, "Y").getName():
    fail("reg_read_data[0]/D is not driven by eco_cr1_data_0")

# ---------------------------------------------------------------- spare group beside QEVENT

# Of the groups within reach of QEVENT, take the one with the shortest new wires to the taps
qevent = instance("u_regs.qevent$_DFFE_PN0P_")
groups = {}
for inst in block.getInsts():
    found = re.fullmatch(r"spare_(\d+)_(\w+)", inst.getName())
    if found and not found.group(2).startswith("tie"):
        groups.setdefault(found.group(1), {})[found.group(2)] = inst


def tap_distance(net, point):
    return min(distance(centre(iterm.getInst()), point) for iterm in net.getITerms())


def group_cost(cells):
    point = centre(cells["nand2"])
    return sum(tap_distance(net, point) for net in (address_hi, address_023, low_bits_n, write_strobe, write_bit14,
                                                     release_clear)) + distance(centre(hold), point)


near = {number: cells for number, cells in groups.items() if distance(centre(cells["nand2"]), centre(qevent)) < GROUP_REACH_UM * dbu}
if not near:
    fail(f"no spare group within {GROUP_REACH_UM} um of QEVENT")
for number, cells in sorted(near.items()):
    log(f"eco2: spare_{number} at ({um(centre(cells['nand2'])[0]):.1f}, {um(centre(cells['nand2'])[1]):.1f}) um, "
        f"{um(distance(centre(cells['nand2']), centre(qevent))):.0f} um from QEVENT, taps {um(group_cost(cells)):.0f} um away")
group_number = min(near, key=lambda number: group_cost(near[number]))
group = near[group_number]
log(f"eco2: decode in spare_{group_number}")

# ---------------------------------------------------------------- reconnect the spares

touched = {}
branch_pins = {}
used = []


def mark(net, reason):
    if touched.get(net.getName()) != "new":
        touched[net.getName()] = reason


def new_net(kind):
    name = f"{PREFIX}_net_{kind}"
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"cannot create net {name}")
    mark(net, "new")
    return net


def use(kind, pins):
    """Take a spare of the group off its tie net and connect its pins; unused inputs stay tied."""
    inst = group[kind]
    if inst.getName() in [cell.getName() for cell in used]:
        fail(f"{inst.getName()} is used twice")
    inst.setDoNotTouch(False)
    for pin, net in pins.items():
        iterm = inst.findITerm(pin)
        old = iterm.getNet()
        if old is not None:
            if not old.getName().startswith(f"spare_{group_number}_tie_net") and iterm.isInputSignal():
                fail(f"{inst.getName()}/{pin} is on {old.getName()}, not on a tie net")
            mark(old, "pin removed")
            iterm.disconnect()
        iterm.connect(net)
        if net.getName() not in touched:
            mark(net, "branch added")
        if touched[net.getName()] == "branch added":
            branch_pins.setdefault(net.getName(), []).append(iterm)
    used.append(inst)
    return inst


# STATUS write with bit 14: word address 0x02, reg_write and reg_write_data[14]
address_low = new_net("address_low")
use("and2", {"A": address_hi, "B": address_023, "X": address_low})
write_n = new_net("write_n")
use("inv_1", {"A": write_strobe, "Y": write_n})
write_low_bits = new_net("write_low_bits")
use("nor2", {"A": low_bits_n, "B": write_n, "Y": write_low_bits})
write_one_n = new_net("write_one_n")
use("nand2", {"A": write_low_bits, "B": write_bit14, "Y": write_one_n})

# The mux passes the address decode while the active-low write term is asserted; its A1 input stays tied low
status_clear = new_net("status_clear")
use("mux2", {"S": write_one_n, "A0": address_low, "X": status_clear})

# Either clear into QEVENT's hold term; a new quarantine still wins in eco_cr1_next
clear_any = new_net("clear_any")
use("or2", {"A": release_clear, "B": status_clear, "X": clear_any})
hold.findITerm("A").disconnect()
hold.findITerm("A").connect(clear_any)
mark(release_clear, "pin moved")

# CHIP_ID bit 0 back to 1
old_bit0 = read_bit0.findITerm("D").getNet()
read_bit0.findITerm("D").disconnect()
read_bit0.findITerm("D").connect(bit0_net)
mark(old_bit0, "pin removed")
mark(bit0_net, "branch added")
branch_pins.setdefault(bit0_net.getName(), []).append(read_bit0.findITerm("D"))
log(f"eco2: {len(used)} spares used: {' '.join(inst.getName() for inst in used)}")
for name, reason in sorted(touched.items()):
    log(f"eco2:   {name}: {reason}")

# Keep the touched nets' shapes for the fill windows
def shape_boxes(net):
    boxes = set()
    if net is None or net.getWire() is None:
        return boxes
    for shape in wire_shapes(net.getWire()):
        if shape[0] == "via":
            boxes.add((shape[1], shape[2] - dbu // 2, shape[3] - dbu // 2, shape[2] + dbu // 2, shape[3] + dbu // 2))
        else:
            boxes.add(tuple(shape[1:6]))
    return boxes


old_boxes = {name: shape_boxes(net_named(name)) for name in touched}

# ---------------------------------------------------------------- hold every other net

# The detailed router's repair passes rip up every net near a violation, and neither a FIXED wire nor dont_touch stops
# it, so every net but the new and rerouted ones is made special for the route, with its shapes as special wires.
# Its own wire is detached meanwhile and attached again afterwards, unchanged.
def hold_net(net, cut=None):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in wire_shapes(wire):
        if shape[0] == "via":
            odb.dbSBox_create(swire, shape[4], shape[2], shape[3], "NONE")
            continue
        boxes = [shape[2:6]]
        if cut is not None and shape[6].getName() == cut[0]:
            boxes = subtract(shape[2:6], cut[1])
        for box in boxes:
            odb.dbSBox_create(swire, shape[6], *box, "NONE")
    for layer_name, x, y, dx1, dy1, dx2, dy2 in patches(before.get(net.getName(), [])):
        layer = block.getTech().findLayer(layer_name)
        boxes = [(x + dx1, y + dy1, x + dx2, y + dy2)]
        if cut is not None and layer_name == cut[0]:
            boxes = [part for box in boxes for part in subtract(box, cut[1])]
        for box in boxes:
            odb.dbSBox_create(swire, layer, *box, "NONE")
    wire.detach()
    net.setSpecial()
    return wire


def subtract(box, hole):
    """The parts of a box outside a hole that spans it across."""
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx2 <= x1 or hx1 >= x2 or hy2 <= y1 or hy1 >= y2:
        return [box]
    parts = []
    if x2 - x1 >= y2 - y1:
        parts = [(x1, y1, hx1, y2), (hx2, y1, x2, y2)]
    else:
        parts = [(x1, y1, x2, hy1), (x1, hy2, x2, y2)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


held = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    held[net.getName()] = hold_net(net)
log(f"eco2: {len(held)} nets held as special wires for the route")

# ---------------------------------------------------------------- branches of the tapped nets

# A tapped net keeps its wire. Its new pins move to a branch net for the route, with a pin of its own on the nearest
# routing segment of the old wire, Metal2 to Metal4, which is cut open around that pin while the net is held.
TAP_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
TAP_MARGIN = int(1.0 * dbu)
TAP_GAP = int(0.5 * dbu)
branches = []
parents = {}


def site_clear(shapes, shape, point, hole):
    """No other shape of the net on the layer, and no via, near a branch site."""
    for other in shapes:
        if other is shape:
            continue
        if other[0] == "via":
            if abs(other[2] - point[0]) < TAP_MARGIN and abs(other[3] - point[1]) < TAP_MARGIN:
                return False
        elif other[1] == shape[1] and other[2:6] != shape[2:6]:
            ox1, oy1, ox2, oy2 = other[2:6]
            if ox1 < hole[2] + TAP_GAP and ox2 > hole[0] - TAP_GAP and oy1 < hole[3] + TAP_GAP and oy2 > hole[1] - TAP_GAP:
                return False
    return True


def tap_site(net, target):
    shapes = wire_shapes(net.getWire())
    best = None
    for shape in shapes:
        if shape[0] != "segment" or shape[1] not in TAP_LAYERS:
            continue
        x1, y1, x2, y2 = shape[2:6]
        horizontal = x2 - x1 > y2 - y1
        width = min(x2 - x1, y2 - y1)
        length = max(x2 - x1, y2 - y1)
        if length < 2 * TAP_MARGIN + 2 * TAP_GAP:
            continue
        low, high = (x1, x2) if horizontal else (y1, y2)
        along = min(max(target[0] if horizontal else target[1], low + TAP_MARGIN), high - TAP_MARGIN)
        step = dbu // 2 if along - low < high - along else -(dbu // 2)
        for _ in range(40):
            if not low + TAP_MARGIN <= along <= high - TAP_MARGIN:
                break
            if horizontal:
                point = (along, (y1 + y2) // 2)
                hole = (along - TAP_GAP, y1, along + TAP_GAP, y2)
                pin = (along - width // 2, y1, along + width // 2, y2)
            else:
                point = ((x1 + x2) // 2, along)
                hole = (x1, along - TAP_GAP, x2, along + TAP_GAP)
                pin = (x1, along - width // 2, x2, along + width // 2)
            if site_clear(shapes, shape, point, hole):
                if best is None or distance(point, target) < best[0]:
                    best = (distance(point, target), shape[1], hole, pin, point)
                break
            along += step
    return None if best is None else best[1:]


for number, (name, pins) in enumerate(sorted(branch_pins.items())):
    if touched[name] != "branch added":
        continue
    net = net_named(name)
    target = centre(pins[0].getInst())
    site = tap_site(net, target)
    if site is None:
        touched[name] = "rerouted, too short for a branch"
        log(f"eco2: {name} has no routing segment on {', '.join(TAP_LAYERS)} long enough for a branch and is rerouted")
        continue
    layer_name, hole, pin_box, point = site
    branch = odb.dbNet_create(block, f"{PREFIX}_branch_{number}")
    for iterm in pins:
        iterm.disconnect()
        iterm.connect(branch)
    bterm = odb.dbBTerm_create(branch, f"{PREFIX}_branch_pin_{number}")
    bterm.setSigType("SIGNAL")
    bterm.setIoType("INPUT")
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, block.getTech().findLayer(layer_name), *pin_box)
    bpin.setPlacementStatus("FIRM")
    held[name] = hold_net(net, (layer_name, hole))
    branches.append((net, branch, bterm, pins))
    parents[branch.getName()] = name
    log(f"eco2: {name} branches off on {layer_name} at ({um(point[0]):.2f}, {um(point[1]):.2f}) um toward "
        f"{pins[0].getInst().getName()}/{pins[0].getMTerm().getName()}")

# Drop the 1.1 route's guides, which reach TopMetal1, and the rerouted nets' wires
for net in block.getNets():
    net.clearGuides()
for name in touched:
    net = net_named(name)
    if name not in held and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# Drop the stored pin access, which the router cannot match with the held nets (DRT-0300)
pattern_count = max(inst.getPinAccessIdx() for inst in block.getInsts()) + 1
for library in block.getDb().getLibs():
    for master in library.getMasters():
        for index in range(pattern_count):
            master.clearPinAccess(index)
for inst in block.getInsts():
    inst.setPinAccessIdx(-1)
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()

# ---------------------------------------------------------------- route the new nets and branches

tcl(f"set_routing_layers -signal {ROUTE_LAYERS[0]}-{ROUTE_LAYERS[1]} -clock {ROUTE_LAYERS[0]}-{ROUTE_LAYERS[1]}")
tcl("global_route -allow_congestion -verbose")
tcl(f"detailed_route -output_drc {report_dir}/eco2_route_drc.rpt -droute_end_iter {setting('ROUTE_END_ITERATION')} -verbose 1")

# ---------------------------------------------------------------- release the held nets and join the branches

# Read the routed branches' patches while the held nets are still special
tcl(f"write_def {report_dir}/eco2_routed.def")
routed = def_routes(f"{report_dir}/eco2_routed.def")

for name, wire in held.items():
    net = net_named(name)
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
log(f"eco2: {len(held)} held nets released")


def append_branch(source, target, rects):
    """Append a branch's wire to a net's wire, without its reference to the branch pin."""
    rects = list(rects)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.append(target)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(decoder.getLayer(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], decoder.getLayer(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(decoder.getVia())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(decoder.getTechVia())
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                fail(f"the DEF gives fewer patches than the branch wire of {target.getNet().getName()} holds")
            encoder.addRect(*rects.pop(0)[3:])
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(decoder.getITerm())
        elif opcode == odb.dbWireDecoder.BTERM:
            continue
        else:
            fail(f"branch wire of {target.getNet().getName()} has an opcode ({opcode}) that is not copied")
    encoder.end()


for net, branch, bterm, pins in branches:
    if branch.getWire() is None:
        fail(f"{branch.getName()} for {net.getName()} was not routed")
    append_branch(branch.getWire(), net.getWire(), patches(routed[branch.getName()]))
    for iterm in pins:
        iterm.disconnect()
        iterm.connect(net)
    odb.dbWire_destroy(branch.getWire())
    odb.dbBTerm_destroy(bterm)
    odb.dbNet_destroy(branch)
log(f"eco2: {len(branches)} branches joined to their nets")

# ---------------------------------------------------------------- compare the wires

tcl(f"write_def {os.path.splitext(setting('ODB_OUT'))[0]}.def")
after = def_routes(f"{os.path.splitext(setting('ODB_OUT'))[0]}.def")
changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
unexpected = [name for name in changed if name not in touched]
log(f"eco2: {len(changed)} nets with changed wires, {len(unexpected)} of them not touched by the change")
branch_only = {}
for name in changed:
    old = before.get(name, [])
    new = after.get(name, [])
    kept = not [statement for statement in old if statement not in new]
    branch_only[name] = kept and bool(old)
    net = block.findNet(name)
    log(f"eco2:   {name}: {touched.get(name, 'NOT TOUCHED')}, {len(new) - len(old):+d} statements, "
        f"{'old wire kept' if branch_only[name] else 'rerouted'}, {um(wire_length(net.getWire())) if net.getWire() else 0:.1f} um")

# Write the shapes that changed, for the fill windows
changed_boxes = set()
for name in changed:
    changed_boxes |= old_boxes.get(name, set()) ^ shape_boxes(block.findNet(name))
with open(f"{report_dir}/eco2_wire_changes.json", "w") as handle:
    json.dump({"dbu_um": 1.0 / dbu, "shapes": sorted(list(box) for box in changed_boxes)}, handle)
log(f"eco2: {len(changed_boxes)} wire shapes added or removed")

# ---------------------------------------------------------------- antennas

def antenna_nets(report):
    """Nets that a check_antennas report gives over the ratio."""
    nets = []
    net = None
    with open(report) as handle:
        for line in handle:
            found = re.match(r"^Net: (\S+)", line)
            if found:
                net = found.group(1)
            elif net is not None and "VIOLATED" in line and net not in nets:
                nets.append(net)
    return nets


tcl(f"check_antennas -report_file {report_dir}/eco2_antennas.rpt")
over = antenna_nets(f"{report_dir}/eco2_antennas.rpt")
log(f"eco2: {len(over)} nets over the antenna ratio{': ' + ' '.join(over) if over else ''}")

# ---------------------------------------------------------------- router's violations

# A violation between a branch and its own net lies at the cut around the branch pin, where the joined wires are one
# net. The others are judged again on the joined database by the sign-off command's routing check, since the router
# saw the held nets as special wires.
real_violations = []
pin_violations = []
with open(f"{report_dir}/eco2_route_drc.rpt") as handle:
    for entry in handle.read().split("violation type: ")[1:]:
        sources = re.findall(r"net:(\S+)", entry)
        pair = set(sources)
        if len(pair) == 2 and any(parents.get(name) in pair for name in pair):
            pin_violations.append(entry.split("\n")[0])
        else:
            real_violations.append(" ".join(entry.split()))
log(f"eco2: router's last report: {len(pin_violations)} at branch pins, {len(real_violations)} others against held nets")
for entry in real_violations:
    log(f"eco2:   {entry}")

# ---------------------------------------------------------------- reports

sys.path.insert(0, "flow/eco")
import spares

regions = spares.regions(block)


def region_of(inst):
    x, y = centre(inst)
    for region_name, (x1, y1, x2, y2) in regions.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            return region_name.replace(" ", "_")
    fail(f"{inst.getName()} lies in no spare region")


# New wire of each new net and branch
with open(f"{report_dir}/eco2_nets.rpt", "w") as handle:
    handle.write("# CR-2 ECO: nets with new wire, their new length (um) and layers (written by flow/eco2/cr2.py)\n")
    handle.write("net change new_um driver loads layers\n")
    for name in changed:
        net = block.findNet(name)
        added = shape_boxes(net) - old_boxes.get(name, set())
        length = sum(max(box[3] - box[1], box[4] - box[2]) for box in added if not box[0].startswith("Via"))
        layers = sorted({re.sub(r"_\w+$", "", box[0]) for box in added})
        source = next((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                       if iterm.isOutputSignal()), "-")
        handle.write(f"{name} {touched[name].replace(' ', '_').replace(',', '')} {um(length):.1f} {source} "
                     f"{sum(1 for iterm in net.getITerms() if iterm.isInputSignal())} {','.join(layers) or '-'}\n")

# Spares used and left, by type and region
spare_cells = [inst for inst in block.getInsts() if re.fullmatch(r"spare_\d+_\w+", inst.getName())]
used_names = {inst.getName() for inst in used}
with open(f"{report_dir}/eco2_used_spares.rpt", "w") as handle:
    handle.write("# CR-2 ECO: spare cells used, with their sites (um) and nets (written by flow/eco2/cr2.py)\n")
    for inst in used:
        x, y = inst.getLocation()
        nets = " ".join(f"{iterm.getMTerm().getName()}={iterm.getNet().getName()}" for iterm in inst.getITerms()
                        if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL")
        handle.write(f"{inst.getName()} {inst.getMaster().getName()} {um(x):.2f} {um(y):.2f} {inst.getOrient()} {nets}\n")
with open(f"{report_dir}/eco2_spares_left.rpt", "w") as handle:
    handle.write("# Spare cells left for a later change, with their sites (um) (written by flow/eco2/cr2.py)\n")
    for inst in spare_cells:
        if inst.getName() not in used_names:
            x, y = inst.getLocation()
            handle.write(f"{inst.getName()} {inst.getMaster().getName()} {um(x):.2f} {um(y):.2f} {inst.getOrient()} "
                         f"{region_of(inst)}\n")
counts = {}
for inst in spare_cells:
    state = "used" if inst.getName() in used_names else "left"
    key = (region_of(inst), inst.getMaster().getName())
    counts.setdefault(key, {"used": 0, "left": 0})[state] += 1
with open(f"{report_dir}/eco2_spares.rpt", "w") as handle:
    handle.write("# Spare cells used and left, by region and type (written by flow/eco2/cr2.py)\n")
    handle.write("region master used left\n")
    for (region_name, master), count in sorted(counts.items()):
        handle.write(f"{region_name} {master} {count['used']} {count['left']}\n")
    handle.write(f"all all {len(used)} {len(spare_cells) - len(used)}\n")

# Every spare left keeps dont_touch, and every used one has lost it
wrong = [inst.getName() for inst in spare_cells if inst.isDoNotTouch() == (inst.getName() in used_names)]
if wrong:
    fail(f"dont_touch is wrong on {' '.join(wrong[:10])}")

summary = {
    "spare_group": f"spare_{group_number}",
    "spares_used": len(used),
    "spares_left": len(spare_cells) - len(used),
    "nets_rerouted": len(changed),
    "nets_with_branches": sorted(name for name in changed if touched[name] == "branch added"),
    "nets_new": sorted(name for name in changed if touched[name] == "new"),
    "nets_rerouted_whole": sorted(name for name in changed if touched[name] not in ("new", "branch added")),
    "old_wire_kept": sorted(name for name in changed if branch_only[name]),
    "router_violations": len(real_violations),
    "router_violations_at_branch_pins": len(pin_violations),
    "antenna_nets": over,
}
with open(f"{report_dir}/eco2_summary.json", "w") as handle:
    json.dump(summary, handle, indent=2)
log("eco2: " + ", ".join(f"{key} {value}" for key, value in summary.items() if not isinstance(value, list)))

tcl(f"write_db {setting('ODB_OUT')}")
log(f"eco2: wrote {setting('ODB_OUT')}")
if unexpected:
    fail(f"{len(unexpected)} nets that the change does not touch have new wires: {' '.join(unexpected[:20])}")
branches_lost = [name for name in summary["nets_with_branches"] if not branch_only[name]]
if branches_lost:
    fail(f"the old wires of {' '.join(branches_lost)} changed, beyond their new branches")
if over:
    fail(f"{len(over)} nets are over the antenna ratio: {' '.join(over)}")

