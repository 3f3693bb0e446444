# Local reset and scan-enable trees for the merge group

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
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

PINS = ("RESET_B", "SCE")
LEAF_FANOUT = 8
LEAF_MASTER = "sg13g2_buf_4"
ROOT_MASTER = "sg13g2_buf_8"
buffer_pattern = re.compile(r"^sg13g2_buf_\d+$")


def um(value):
    return value / dbu


def fail(message):
    raise SystemExit(f"local_trees: {message}")


def is_buffer(inst):
    return bool(buffer_pattern.match(inst.getMaster().getName()))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def tree_top(net):
    """The net above a buffer tree: climb through buffers to the first net whose driver is not one."""
    seen = set()
    while True:
        if net.getName() in seen:
            fail(f"the buffers above {net.getName()} form a loop")
        seen.add(net.getName())
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return net
        net = source.getInst().findITerm("A").getNet()
        if net is None:
            fail(f"buffer {source.getInst().getName()} has no input net")


def remove_unloaded(net):
    """Remove a buffer left with no loads, and the buffers above it that it leaves without loads."""
    removed = 0
    while net is not None and not any(iterm.isInputSignal() for iterm in net.getITerms()) and not net.getBTerms():
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return removed
        inst = source.getInst()
        above = inst.findITerm("A").getNet()
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        removed += 1
        net = above
    return removed


def add_buffer(master, name, x, y, input_net, group):
    inst = odb.dbInst_create(block, master, name)
    width = master.getWidth()
    inst.setLocation(int(x) - width // 2, int(y))
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(input_net)
    net = odb.dbNet_create(block, f"{name}_net")
    net.setSigType("SIGNAL")
    inst.findITerm("X").connect(net)
    group.addInst(inst)
    return inst, net


# Find the merge group and its region
# The regions step moves the group's registers after global placement, whose buffer trees for the reset were
# clustered on the earlier places; the scan enable's tree would be clustered by repair_design with the band's
# registers. Each pin kind gets a tree of its own here: the group's pins in x order, in runs of at most eight, each run
# on a buffer at its middle, and the run buffers on one buffer at the region's middle, which hangs on the net above
# the old tree. Buffers of the old tree that are left without loads are removed.
group = block.findGroup("merge")
if group is None:
    fail("the database has no merge group")
region = group.getRegion()
boxes = region.getBoundaries()
if len(boxes) != 1:
    fail("the merge region is not one box")
box = boxes[0]
leaf_master = db.findMaster(LEAF_MASTER)
root_master = db.findMaster(ROOT_MASTER)
if leaf_master is None or root_master is None:
    fail(f"{LEAF_MASTER} or {ROOT_MASTER} is missing")
height = leaf_master.getHeight()
middle_y = (box.yMin() + box.yMax() - height) // 2
middle_x = (box.xMin() + box.xMax()) // 2

for pin in PINS:
    iterms = []
    for inst in list(group.getInsts()):
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            iterms.append(iterm)
    if len(iterms) <= LEAF_FANOUT:
        fail(f"the merge group has only {len(iterms)} {pin} pins")
    tops = {tree_top(iterm.getNet()).getName() for iterm in iterms}
    if len(tops) != 1:
        fail(f"the group's {pin} pins hang on {len(tops)} trees: {sorted(tops)}")
    top = block.findNet(tops.pop())
    old_nets = {iterm.getNet().getName() for iterm in iterms}

    # Take the pins off the old tree, and drop the buffers that lose all their loads
    positions = {}
    for iterm in iterms:
        x, y = iterm.getInst().getLocation()
        positions[iterm] = x + iterm.getInst().getMaster().getWidth() // 2
        iterm.disconnect()
    removed = sum(remove_unloaded(block.findNet(name)) for name in sorted(old_nets) if block.findNet(name) is not None)

    # Build the new tree
    tag = pin.lower()
    root, root_net = add_buffer(root_master, f"merge_{tag}_root", middle_x, middle_y, top, group)
    ordered = sorted(iterms, key=lambda iterm: positions[iterm])
    runs = -(-len(ordered) // LEAF_FANOUT)
    size = -(-len(ordered) // runs)
    for index, first in enumerate(range(0, len(ordered), size)):
        run = ordered[first:first + size]
        x = sum(positions[iterm] for iterm in run) // len(run)
        leaf, leaf_net = add_buffer(leaf_master, f"merge_{tag}_leaf_{index}", x, middle_y, root_net, group)
        for iterm in run:
            iterm.connect(leaf_net)
    print(f"local_trees: {len(iterms)} {pin} pins taken off {len(old_nets)} nets of the tree on {top.getName()},"
          f" {removed} buffers removed; now {runs} leaf buffers on merge_{tag}_root at x = {um(middle_x):.2f} um")

design.writeDb(database_out)
print(f"local_trees: wrote {database_out}")
