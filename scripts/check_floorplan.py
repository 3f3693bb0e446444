# Partition floorplan and scan check

import re
import sys

sys.path.insert(0, "flow/common")
from flow import SCAN_TWINS, macros, open_design, setting, to_um

import odb

netlist, database = sys.argv[1:3]
design = open_design(database=database)
block = design.getBlock()
db = block.getDataBase()
results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")


def box_um(box):
    return tuple(round(to_um(block, value), 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


core = block.getCoreArea()
die = block.getDieArea()

# Utilization of the synthesized netlist
area = 0.0
missing = set()
with open(netlist) as text:
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text.read(), re.MULTILINE):
        master = db.findMaster(match.group(1))
        if master is None:
            missing.add(match.group(1))
            continue
        area += to_um(block, master.getWidth()) * to_um(block, master.getHeight())
core_area = to_um(block, core.dx()) * to_um(block, core.dy())
utilization = 100.0 * area / core_area
target = float(setting("CORE_UTILIZATION"))
report("utilization", not missing and abs(utilization - target) <= 1.0,
       f"{utilization:.1f}% of {core_area:.0f} um2 from the synthesized netlist, target {target:.0f}%"
       + (f", unknown cells {sorted(missing)}" if missing else ""))

# SRAM count, orientation and position
srams = macros(block)
expected_x = core.xMin()
placement_errors = []
for sram in srams:
    if sram.getOrient() != "MX":
        placement_errors.append(f"{sram.getName()} is {sram.getOrient()}, not MX with pins to the north")
    box = sram.getBBox()
    if box.yMin() != core.yMin() or box.xMin() != expected_x:
        placement_errors.append(f"{sram.getName()} at {box_um(box)[:2]} is not in the south row from the west corner")
    expected_x = box.xMax() + 2 * int(float(setting("SRAM_HALO")) * block.getDbUnitsPerMicron())
if len(srams) != 2:
    placement_errors.append(f"{len(srams)} SRAMs instead of 2")
elif srams[-1].getBBox().xMax() > core.xMin() + 0.9 * core.dx():
    placement_errors.append("the SRAM row reaches the inner corner")
report("macro orientation", not placement_errors, "; ".join(placement_errors) or "two SRAMs MX along the south edge")

# Halos around the SRAMs
halo = int(float(setting("SRAM_HALO")) * block.getDbUnitsPerMicron())
halo_pin = int(float(setting("SRAM_HALO_PIN")) * block.getDbUnitsPerMicron())
intruders = []
for sram in srams:
    box = sram.getBBox()
    keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo_pin)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        other = inst.getBBox()
        if other.xMin() < keepout.xMax() and other.xMax() > keepout.xMin() and \
                other.yMin() < keepout.yMax() and other.yMax() > keepout.yMin():
            intruders.append(inst.getName())
report("SRAM halos", not intruders,
       f"{len(intruders)} cells inside the keep-outs, for example {intruders[:3]}" if intruders
       else f"no cell within {setting('SRAM_HALO')} um, or {setting('SRAM_HALO_PIN')} um on the pin side")

# Pin sides and layers
west = {f"{port}[{branch}]" for port in ("rxd", "txd", "txen_n") for branch in (0, 1)} | {"scan_in", "scan_out"}
south = {"clk", "rly_in_data", "rly_in_en"} | {f"{port}[{index}]" for port in ("rly_ok", "rly_stream", "rly_in_src")
                                               for index in range(4)}
north = {f"{port}[{branch}]" for port in ("rxd", "txd", "txen_n") for branch in (2, 3)}
pin_errors = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = list(bterm.getBPins())
    if len(pins) != 1 or not pins[0].getBoxes():
        pin_errors.append(f"{name} has no pin shape")
        continue
    shape = pins[0].getBoxes()[0]
    layer = shape.getTechLayer().getName()
    if name in west:
        side, layer_expected = shape.xMin() == die.xMin(), setting("PIN_LAYER_HORIZONTAL")
    elif name in north:
        side, layer_expected = shape.yMax() == die.yMax(), setting("PIN_LAYER_VERTICAL")
    elif name in south:
        side = shape.yMin() == die.yMin() and shape.xMin() > die.xMax() - 0.2 * die.dx()
        layer_expected = setting("PIN_LAYER_VERTICAL")
    else:
        side = shape.yMax() == die.yMax() and shape.xMin() > die.xMax() - 0.2 * die.dx()
        layer_expected = setting("PIN_LAYER_VERTICAL")
    if not side:
        pin_errors.append(f"{name} on the wrong edge at {box_um(shape)[:2]}")
    if layer != layer_expected:
        pin_errors.append(f"{name} on {layer}")
report("pin sides", not pin_errors,
       "; ".join(pin_errors[:5]) or "branches 0 and 1 and the chain ends west, 2 and 3 north, relay and clock south and band ports north at the inner end")

# Pad registers at the pad edge
far = []
for prefix in ("txd", "txen_n"):
    for branch in range(4):
        bterm = block.findBTerm(f"{prefix}[{branch}]")
        drivers = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()]
        inst = drivers[0] if drivers else None
        while inst is not None and not inst.getMaster().isSequential():
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            drivers = [iterm.getInst() for iterm in inputs[0].getITerms() if iterm.isOutputSignal()] if inputs else []
            inst = drivers[0] if drivers else None
        pin = bterm.getBBox()
        if inst is None:
            far.append(f"{prefix}[{branch}] has no register")
            continue
        box = inst.getBBox()
        distance = abs(box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) // 2 + \
            abs(box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) // 2
        if to_um(block, distance) > 40.0:
            far.append(f"{inst.getName()} {to_um(block, distance):.0f} um from its pin")
report("pad registers", not far, "; ".join(far[:4]) or "every TxD and TxEN_N register within 40 um of its pin")

# Scan registers and the clock gate
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWINS]
scan = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWINS.values()]

# Leave out the spare flops, which sit off the chain with their scan enable on a tie cell
def is_spare(inst):
    if not inst.getName().startswith("spare_"):
        return False
    net = inst.findITerm("SCE").getNet()
    return net is not None and any(iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_tie")
                                   for iterm in net.getITerms())


spares = [inst for inst in scan if is_spare(inst)]
scan = [inst for inst in scan if not is_spare(inst)]
gates = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
report("scan registers", not plain and bool(scan) and bool(gates),
       f"{len(scan)} scan registers, {len(plain)} plain registers, {len(gates)} clock gates, {len(spares)} spare flops")

# Scan chain from scan_in to scan_out
def scan_loads(net):
    """Registers whose scan input the net reaches, through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                pending += [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
    return found


def reaches_port(net, port):
    pending = [net]
    while pending:
        current = pending.pop()
        if any(bterm.getName() == port for bterm in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                pending += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal() and other.getNet()]
    return False


chain = []
seen = set()
net = block.findBTerm("scan_in").getNet()
chain_error = ""
while True:
    loads = scan_loads(net)
    if not loads:
        if not reaches_port(net, "scan_out"):
            chain_error = f"chain breaks after {len(chain)} registers"
        break
    if len(loads) != 1 or loads[0].getName() in seen:
        chain_error = f"chain forks or loops after {len(chain)} registers"
        break
    chain.append(loads[0])
    seen.add(loads[0].getName())
    net = loads[0].findITerm("Q").getNet()
if not chain_error and len(chain) != len(scan):
    chain_error = f"chain holds {len(chain)} of {len(scan)} scan registers"
for index, flop in enumerate(chain):
    if "stage1" in flop.getName():
        following = chain[index + 1] if index + 1 < len(chain) else None
        d_net = following.findITerm("D").getNet() if following else None
        if following is None or d_net != flop.findITerm("Q").getNet():
            chain_error = f"chain leaves synchronizer {flop.getName()} for another register"
report("scan chain", not chain_error, chain_error or f"one chain of {len(chain)} registers, synchronizer pairs kept together")

# Routing layers
layer_errors = []
if (setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")) != ("Metal2", "Metal5"):
    layer_errors.append(f"signal layers {setting('MIN_ROUTING_LAYER')} to {setting('MAX_ROUTING_LAYER')}")
if setting("GRID_LAYER") != "TopMetal1":
    layer_errors.append(f"grid pins on {setting('GRID_LAYER')}")
tech = db.getTech()
top_signal = tech.findLayer("Metal5").getRoutingLevel()
for net in block.getNets():
    if net.isSpecial():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > tech.findLayer("TopMetal1").getRoutingLevel():
                    layer_errors.append(f"{net.getName()} uses {layer.getName()}")
                    break
    elif net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT) and \
                    decoder.getLayer().getRoutingLevel() > top_signal:
                layer_errors.append(f"{net.getName()} routed on {decoder.getLayer().getName()}")
                break
            opcode = decoder.next()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            level = shape.getTechLayer().getRoutingLevel()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if shape.getTechLayer().getName() != setting("GRID_LAYER"):
                    layer_errors.append(f"supply pin {bterm.getName()} on {shape.getTechLayer().getName()}")
            elif level > top_signal:
                layer_errors.append(f"{bterm.getName()} above Metal5")
report("routing layers", not layer_errors,
       "; ".join(sorted(set(layer_errors))[:5]) or "signals on Metal1 to Metal5, TopMetal1 only for the grid")

# Summary
passed = sum(results)
print(f"check_floorplan: {passed} passed, {len(results) - passed} failed")
sys.exit(0 if all(results) else 1)
