# CR-1 ECO on the release 1.0 chip

import json
import os
import re
import sys

sys.path.insert(0, "flow/common")
sys.path.insert(0, "flow/eco")
from flow import fail, setting

import odb
from openroad import Design, Tech

import spares
from sites import Sites

PREFIX = "eco_cr1"
MAX_FANOUT = 8
BUFFER_MASTERS = ("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
FILL_MASTERS = "sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"
ANTENNA_ROUNDS = 3

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
report_dir = setting("REPORT_DIR")
os.makedirs(report_dir, exist_ok=True)
log_lines = []


def log(message):
    print(message, flush=True)
    log_lines.append(message)


# Read the released database with the flow's kit, views and routing settings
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
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
log(f"eco: read {setting('ODB_IN')}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def instance(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return net


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def um(value):
    return value / dbu


def root(net):
    """The first driver of a net that is no buffer, found back through the buffers of a tree."""
    while True:
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName() not in BUFFER_MASTERS and not inst.getMaster().getName().startswith("sg13g2_buf"):
            return inst.getName()
        net = inst.findITerm("A").getNet()


# ---------------------------------------------------------------- registers and nets of the patch

read_data = {bit: instance(f"reg_read_data[{bit}]$_DFFE_PN0P_") for bit in (0, 1, 14)}
address = [pin_net(instance(f"reg_address[{bit}]$_DFFE_PN0P_"), "Q") for bit in range(8)]
read_strobe = pin_net(instance("reg_read$_DFF_PN0_"), "Q")
quarantine = [pin_net(instance(f"quarantine[{bit}]$_DFF_PN0_"), "Q") for bit in range(16)]
previous = [pin_net(instance(f"u_guardian.quarantine_previous[{bit}]$_DFF_PN0_"), "Q") for bit in range(16)]
# The release register's next state is exactly the write decode of QUARANTINE_RELEASE (reg_write and address 0x04).
release_decode = pin_net(instance("release_valid$_DFF_PN0_"), "D")
write_bit16 = pin_net(instance("sched_write_data[16]$_DFFE_PN0P_"), "Q")
status_flop = read_data[14]

# Centres: the read-data registers, and the quarantine registers that feed the event
read_centre = tuple(sum(centre(inst)[axis] for inst in read_data.values()) // 3 for axis in (0, 1))
quarantine_insts = [driver(net).getInst() for net in quarantine + previous]
event_centre = tuple(sum(centre(inst)[axis] for inst in quarantine_insts) // len(quarantine_insts) for axis in (0, 1))
log(f"eco: read-data registers around ({um(read_centre[0]):.1f}, {um(read_centre[1]):.1f}) um, "
    f"quarantine registers around ({um(event_centre[0]):.1f}, {um(event_centre[1]):.1f}) um")

# ---------------------------------------------------------------- free sites

# Keep new cells from under the TopMetal1 stripes, whose via stacks reach every rail: the router cannot reach a pin there.
stripes = []
for net_name in ("VDD", "VSS"):
    for swire in block.findNet(net_name).getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1" and shape.getDY() > shape.getDX():
                stripes.append((shape.xMin() - dbu // 2, shape.yMin(), shape.xMax() + dbu // 2, shape.yMax()))
sites = Sites(block, stripes + spares.sram_keep_outs(block))
log(f"eco: {len(stripes)} TopMetal1 stripes kept free")

# Start the incremental global route before any edit
tcl("global_route -start_incremental")

# ---------------------------------------------------------------- cell creation

created = []
touched = set()


def add_cell(kind, master_name, target, pins):
    """Create a patch cell, place it at the free site nearest to the target and connect its pins."""
    name = f"{PREFIX}_{kind}"
    inst = odb.dbInst_create(block, db.findMaster(master_name), name)
    if inst is None:
        fail(f"cannot create {name}")
    if not sites.place(inst, target[0], target[1]):
        fail(f"no free site within reach of ({um(target[0]):.1f}, {um(target[1]):.1f}) um for {name}")
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net)
        touched.add(net.getName())
    created.append(inst)
    return inst


def new_net(kind):
    # Nets and cells share no name, since a Verilog netlist cannot hold both
    net = odb.dbNet_create(block, f"{PREFIX}_net_{kind}")
    if net is None:
        fail(f"cannot create net {PREFIX}_net_{kind}")
    touched.add(net.getName())
    return net


splits = 0


def tap(net, extra, target):
    """A net that carries the same signal and can take extra loads within the fanout limit."""
    global splits
    if len(loads(net)) + extra <= MAX_FANOUT:
        return net

    # Take a buffered copy of the signal among the net's loads
    for iterm in loads(net):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_buf"):
            copy = inst.findITerm("X").getNet()
            if copy is not None and len(loads(copy)) + extra <= MAX_FANOUT:
                log(f"eco: {net.getName()} has {len(loads(net))} loads; taking its copy {copy.getName()} after {inst.getName()}")
                return copy

    # Move the load nearest to the target behind a new buffer, which also drives the new loads
    moved = min(loads(net), key=lambda iterm: abs(centre(iterm.getInst())[0] - target[0])
                + abs(centre(iterm.getInst())[1] - target[1]))
    copy = new_net(f"split_{splits}")
    add_cell(f"split_{splits}", "sg13g2_buf_2", centre(moved.getInst()), {"A": net, "X": copy})
    splits += 1
    moved.disconnect()
    moved.connect(copy)
    log(f"eco: {net.getName()} has {len(loads(net)) - 1} loads; {moved.getInst().getName()}/{moved.getMTerm().getName()} "
        f"moved behind {PREFIX}_split_{splits - 1}")
    return copy


def redirect_data(flop, kind, master_name, pins, old_pin):
    """Put a gate in front of a register's D pin: the old D net feeds the gate, which now drives D."""
    old = pin_net(flop, "D")
    touched.add(old.getName())
    data = new_net(kind)
    flop.findITerm("D").disconnect()
    flop.findITerm("D").connect(data)
    pins = dict(pins)
    pins[old_pin] = old
    gate = add_cell(kind, master_name, centre(flop), dict(pins, **{output_pin(master_name): data}))
    return gate


def output_pin(master_name):
    for mterm in db.findMaster(master_name).getMTerms():
        if mterm.getIoType() == "OUTPUT" and mterm.getSigType() == "SIGNAL":
            return mterm.getName()
    fail(f"{master_name} has no output")


# ---------------------------------------------------------------- address decode of the two read registers


def meeting_point(nets):
    """The pin of the nets whose cell lies nearest, summed over the nets, to a pin of each of them.

    A gate that reads several base nets sits there, so that each base net gains a short branch, not a wire to the
    read-data registers: a trial with the decode beside those registers made the address nets about 400 um longer
    and cost 0.23 ns of setup on a path that reads reg_address[7] (runs/eco-3-4.rst)."""
    places = {net.getName(): [centre(iterm.getInst()) for iterm in net.getITerms()] for net in nets}
    points = [point for net_places in places.values() for point in net_places]

    def cost(point):
        return sum(min(abs(point[0] - x) + abs(point[1] - y) for x, y in net_places) for net_places in places.values())

    return min(points, key=cost)


# The decode gates sit among the address registers and drive their two outputs to the read-data registers.
high_place = meeting_point(address[4:8])
address_hi = new_net("address_hi_zero")
add_cell("address_hi", "sg13g2_nor4_2", high_place,
         {"A": tap(address[4], 1, high_place), "B": tap(address[5], 1, high_place),
          "C": tap(address[6], 1, high_place), "D": tap(address[7], 1, high_place), "Y": address_hi})
low_place = meeting_point([address[0], address[2], address[3]])
address_023 = new_net("address_023_zero")
add_cell("address_023", "sg13g2_nor3_2", low_place,
         {"A": tap(address[0], 1, low_place), "B": tap(address[2], 1, low_place),
          "C": tap(address[3], 1, low_place), "Y": address_023})
log(f"eco: address decode at ({um(high_place[0]):.1f}, {um(high_place[1]):.1f}) and "
    f"({um(low_place[0]):.1f}, {um(low_place[1]):.1f}) um, beside the address registers")
address_bit1 = tap(address[1], 2, read_centre)
strobe = tap(read_strobe, 2, read_centre)

# CHIP_ID read: address 0x00 (bit 1 low)
read_id_low = new_net("read_id_low")
add_cell("read_id_low", "sg13g2_nor2b_1", read_centre, {"A": address_bit1, "B_N": address_023, "Y": read_id_low})
read_id = new_net("read_id")
add_cell("read_id", "sg13g2_and3_1", read_centre, {"A": read_id_low, "B": address_hi, "C": strobe, "X": read_id})

# STATUS read: address 0x02 (bit 1 high)
read_status = new_net("read_status")
add_cell("read_status", "sg13g2_and4_1", read_centre,
         {"A": address_023, "B": address_bit1, "C": address_hi, "D": strobe, "X": read_status})

# ---------------------------------------------------------------- QEVENT register and its next state

event = new_net("qevent")
event_next = new_net("qevent_next")
flop = odb.dbInst_create(block, db.findMaster("sg13g2_sdfrbpq_1"), "u_regs.qevent$_DFFE_PN0P_")
if not sites.place(flop, *event_centre):
    fail("no free site for the QEVENT register")
created.append(flop)
flop.findITerm("D").connect(event_next)
flop.findITerm("Q").connect(event)
log(f"eco: QEVENT register at ({um(flop.getLocation()[0]):.2f}, {um(flop.getLocation()[1]):.2f}) um")

# Rises of the 16 QUARANTINE bits, each quarantine bit against its value a cycle ago
rises = []
for bit in range(16):
    rise = new_net(f"rise_{bit}")
    place = centre(driver(quarantine[bit]).getInst())
    target = ((place[0] + event_centre[0]) // 2, (place[1] + event_centre[1]) // 2)
    add_cell(f"rise_{bit}", "sg13g2_nor2b_1", target,
             {"A": tap(previous[bit], 1, target), "B_N": tap(quarantine[bit], 1, target), "Y": rise})
    rises.append(rise)

# OR of the 16 rises
groups = []
for index in range(4):
    group = new_net(f"rise_or_{index}")
    add_cell(f"rise_or_{index}", "sg13g2_or4_1", event_centre,
             {"A": rises[4 * index], "B": rises[4 * index + 1], "C": rises[4 * index + 2], "D": rises[4 * index + 3],
              "X": group})
    groups.append(group)
rise_any = new_net("rise_any")
add_cell("rise_any", "sg13g2_or4_1", event_centre,
         {"A": groups[0], "B": groups[1], "C": groups[2], "D": groups[3], "X": rise_any})

# Clear by a QUARANTINE_RELEASE write with bit 16; a rise in the same cycle wins
clear = new_net("clear")
add_cell("clear", "sg13g2_and2_1", event_centre,
         {"A": tap(release_decode, 1, event_centre), "B": tap(write_bit16, 1, event_centre), "X": clear})
hold = new_net("hold")
add_cell("hold", "sg13g2_nor2b_1", event_centre, {"A": clear, "B_N": event, "Y": hold})
add_cell("next", "sg13g2_or2_1", event_centre, {"A": rise_any, "B": hold, "X": event_next})

# ---------------------------------------------------------------- read-data bits 0, 1 and 14

# Bit 0 of CHIP_ID changes from 1 to 0 and bit 1 from 0 to 1; STATUS bit 14, 0 in release 1.0, gets QEVENT.
redirect_data(read_data[0], "data_0", "sg13g2_nor2b_1", {"A": read_id}, "B_N")
redirect_data(read_data[1], "data_1", "sg13g2_or2_1", {"B": read_id}, "A")
status_event = new_net("status_event")
add_cell("status_event", "sg13g2_and2_1", centre(status_flop), {"A": read_status, "B": event, "X": status_event})
redirect_data(status_flop, "data_14", "sg13g2_or2_1", {"B": status_event}, "A")

# ---------------------------------------------------------------- clock, reset and scan of the QEVENT register

# Clock: the nearest leaf of the read-data registers' tree with room under the fanout limit
reference_clock = pin_net(status_flop, "CLK")
tree = re.sub(r"^clknet_leaf_\d+_", "", reference_clock.getName())
leaves = [net for net in block.getNets() if re.fullmatch(rf"clknet_leaf_\d+_{re.escape(tree)}", net.getName())
          and len(loads(net)) < MAX_FANOUT]
if not leaves:
    fail(f"no leaf of the {tree} tree has room for another sink")
where = centre(flop)
leaf = min(leaves, key=lambda net: abs(centre(driver(net).getInst())[0] - where[0]) + abs(centre(driver(net).getInst())[1] - where[1]))
flop.findITerm("CLK").connect(leaf)
touched.add(leaf.getName())
log(f"eco: QEVENT clocked from {leaf.getName()} ({len(loads(leaf)) - 1} sinks before, driver {driver(leaf).getInst().getName()} "
    f"at {um(centre(driver(leaf).getInst())[0]):.1f}, {um(centre(driver(leaf).getInst())[1]):.1f} um)")

# Reset: the nearest net of the core reset tree, the one that resets the read-data registers, with room
reset_root = root(pin_net(status_flop, "RESET_B"))
candidates = {}
for inst in block.getInsts():
    iterm = inst.findITerm("RESET_B")
    if iterm is not None and iterm.getNet() is not None and len(loads(iterm.getNet())) < MAX_FANOUT:
        candidates[iterm.getNet().getName()] = iterm.getNet()
resets = [net for net in candidates.values() if root(net) == reset_root]
if not resets:
    fail(f"no net of the reset tree from {reset_root} has room for another load")
reset = min(resets, key=lambda net: abs(centre(driver(net).getInst())[0] - where[0]) + abs(centre(driver(net).getInst())[1] - where[1]))
flop.findITerm("RESET_B").connect(reset)
touched.add(reset.getName())
log(f"eco: QEVENT reset from {reset.getName()} (tree of {reset_root}, {len(loads(reset)) - 1} loads before)")

# Scan: join the core chain in front of a register on the same leaf, or failing that the nearest core register
neighbours = [iterm.getInst() for iterm in loads(leaf)
              if iterm.getInst() != flop and iterm.getInst().findITerm("SCD") is not None]
if not neighbours:
    fail(f"{leaf.getName()} clocks no scan register")
after = min(neighbours, key=lambda inst: abs(centre(inst)[0] - where[0]) + abs(centre(inst)[1] - where[1]))
chain_in = pin_net(after, "SCD")
after.findITerm("SCD").disconnect()
after.findITerm("SCD").connect(event)
flop.findITerm("SCD").connect(chain_in)
touched.add(chain_in.getName())
enable_root = root(pin_net(after, "SCE"))
enables = {}
for inst in block.getInsts():
    iterm = inst.findITerm("SCE")
    if iterm is not None and iterm.getNet() is not None and len(loads(iterm.getNet())) < MAX_FANOUT:
        enables[iterm.getNet().getName()] = iterm.getNet()
enables = [net for net in enables.values() if root(net) == enable_root]
if not enables:
    fail(f"no scan enable net from {enable_root} has room for another load")
enable = min(enables, key=lambda net: abs(centre(driver(net).getInst())[0] - where[0]) + abs(centre(driver(net).getInst())[1] - where[1]))
flop.findITerm("SCE").connect(enable)
touched.add(enable.getName())
log(f"eco: QEVENT joins the core chain after {driver(chain_in).getInst().getName()} and before {after.getName()}, "
    f"scan enable {enable.getName()}")

# ---------------------------------------------------------------- spare groups

top_cells = sum(1 for inst in block.getInsts()
                if inst.getMaster().getType().startswith("CORE") and not inst.getMaster().getName().startswith("sg13g2_fill_")
                and not inst.getName().startswith(PREFIX) and inst != flop)
spare_cells = spares.add_groups(block, sites, top_cells, log)
for region_name, kind, inst in spare_cells:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
            touched.add(iterm.getNet().getName())

# ---------------------------------------------------------------- route the touched nets

# Remove the wires of every net that gained or lost a pin, so that both routers take it again
tcl("global_connect")
destroyed = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        destroyed += 1
log(f"eco: {len(created)} patch cells, {len(spare_cells)} spare cells, {len(sites.removed)} fillers removed, "
    f"{len(touched)} nets to route ({destroyed} had wires)")
tcl("global_route -end_incremental -allow_congestion -congestion_iterations 5")
route_options = f"-droute_end_iter {setting('ROUTE_END_ITERATION')} -verbose 1"
tcl(f"detailed_route -output_drc {report_dir}/eco_route_drc.rpt {route_options}")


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


# Put a diode in free sites beside every gate of a net over the ratio, then route that net again
diodes = 0
for round_number in range(1, ANTENNA_ROUNDS + 1):
    report = f"{report_dir}/eco_antennas_{round_number}.rpt"
    tcl(f"check_antennas -report_file {report}")
    nets = antenna_nets(report)
    if not nets:
        break
    log(f"eco: antenna round {round_number} for {len(nets)} nets: {' '.join(nets)}")
    tcl("global_route -start_incremental")
    for name in nets:
        net = block.findNet(name)
        if net is None:
            fail(f"{report} names {name}, which is no net")
        for iterm in loads(net):
            if iterm.getInst().getMaster().getType() != "CORE":
                continue
            diode = odb.dbInst_create(block, db.findMaster("sg13g2_antennanp"), f"{PREFIX}_diode_{diodes}")
            if not sites.place(diode, *centre(iterm.getInst()), reach_um=30.0):
                fail(f"no free site for a diode beside {iterm.getInst().getName()}")
            diode.findITerm("A").connect(net)
            created.append(diode)
            diodes += 1
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    tcl("global_connect")
    tcl("global_route -end_incremental -allow_congestion -congestion_iterations 5")
    tcl(f"detailed_route -output_drc {report_dir}/eco_route_drc_{round_number}.rpt {route_options}")
tcl(f"check_antennas -report_file {report_dir}/eco_antennas.rpt")
remaining = antenna_nets(f"{report_dir}/eco_antennas.rpt")
log(f"eco: {diodes} diodes added, {len(remaining)} nets over the antenna ratio")

# ---------------------------------------------------------------- fill and write

# Refill the rows where fillers gave way, under names of the ECO's own
tcl(f"filler_placement -prefix {PREFIX}_fill_ {{{FILL_MASTERS}}}")
tcl("global_connect")
tcl("check_placement -verbose")
refill = sum(1 for inst in block.getInsts() if inst.getName().startswith(f"{PREFIX}_fill_"))

# Every added cell's supply pins must be on VDD and VSS (global_connect passes over dont_touch cells)
added = created + [inst for _, _, inst in spare_cells] + \
    [inst for inst in block.getInsts() if inst.getName().startswith(f"{PREFIX}_fill_")]
open_supplies = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in added for iterm in inst.getITerms()
                 if iterm.getSigType() in ("POWER", "GROUND")
                 and (iterm.getNet() is None or iterm.getNet().getName() != ("VDD" if iterm.getSigType() == "POWER" else "VSS"))]
if open_supplies:
    fail(f"{len(open_supplies)} supply pins of added cells are not on VDD or VSS, for example {open_supplies[0]}")
log(f"eco: the supply pins of all {len(added)} added cells are on VDD and VSS")

# Report every new cell with its site, the fillers removed and the spares by type and region
with open(f"{report_dir}/eco_cells.rpt", "w") as handle:
    handle.write("# CR-1 ECO: cells added, with their sites (um) and nets (written by flow/eco/cr1.py)\n")
    for inst in created:
        x, y = inst.getLocation()
        nets = " ".join(f"{iterm.getMTerm().getName()}={iterm.getNet().getName()}" for iterm in inst.getITerms()
                        if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL")
        handle.write(f"{inst.getName()} {inst.getMaster().getName()} {um(x):.2f} {um(y):.2f} {inst.getOrient()} {nets}\n")
with open(f"{report_dir}/eco_fillers_removed.rpt", "w") as handle:
    handle.write("# CR-1 ECO: fillers removed to make room (name, master, x and y in um)\n")
    for name, master, x, y in sites.removed:
        handle.write(f"{name} {master} {um(x):.2f} {um(y):.2f}\n")
with open(f"{report_dir}/eco_spare_cells.rpt", "w") as handle:
    handle.write("# Spare cells with their regions and sites (um) (written by flow/eco/cr1.py)\n")
    for region_name, kind, inst in spare_cells:
        x, y = inst.getLocation()
        handle.write(f"{inst.getName()} {inst.getMaster().getName()} {um(x):.2f} {um(y):.2f} {inst.getOrient()} "
                     f"{region_name.replace(' ', '_')}\n")
counts = {}
for region_name, kind, inst in spare_cells:
    counts.setdefault(region_name, {}).setdefault(inst.getMaster().getName(), 0)
    counts[region_name][inst.getMaster().getName()] += 1
with open(f"{report_dir}/eco_spares.rpt", "w") as handle:
    handle.write("# Spare cells by region and type (written by flow/eco/cr1.py)\n")
    masters = sorted({master for region in counts.values() for master in region})
    handle.write("region " + " ".join(masters) + " total\n")
    for region_name, region in counts.items():
        handle.write(f"{region_name.replace(' ', '_')} " + " ".join(str(region.get(master, 0)) for master in masters)
                     + f" {sum(region.values())}\n")
    handle.write("all " + " ".join(str(sum(region.get(master, 0) for region in counts.values())) for master in masters)
                 + f" {len(spare_cells)}\n")
summary = {
    "patch_cells": len(created) - diodes,
    "diodes": diodes,
    "spare_cells": len(spare_cells),
    "spare_groups": len({inst.getName().split("_")[1] for _, _, inst in spare_cells}),
    "top_cells_before": top_cells,
    "fillers_removed": len(sites.removed),
    "fillers_added": refill,
    "nets_routed": len(touched),
    "antenna_nets_left": len(remaining),
    "qevent_clock": leaf.getName(),
    "qevent_reset": reset.getName(),
    "qevent_scan_before": after.getName(),
}
with open(f"{report_dir}/eco_summary.json", "w") as handle:
    json.dump(summary, handle, indent=2)
log("eco: " + ", ".join(f"{key} {value}" for key, value in summary.items()))

tcl(f"write_db {setting('ODB_OUT')}")
tcl(f"write_def {os.path.splitext(setting('ODB_OUT'))[0]}.def")
log(f"eco: wrote {setting('ODB_OUT')}")
if remaining:
    fail(f"{len(remaining)} nets are still over the antenna ratio")
