# Partition database with a register off its clock tree

# Hangs one gated register straight on the clk port's net, ahead of the partition gate, so that its clock reaches
# something other than the partition's one tree, which the stitcher (flow/part/scan.py stitch) must reject.
# With --closed-gate the register keeps its clock and its register gate's SCE is tied low instead, so that the gate
# stays closed in shift, which the stitcher must reject too. With --tied-clock the register's clock pin goes to a tie
# cell, as a spare register's does, and the placement stage (flow/part/place.tcl) must still stop on it, because the
# register is no spare.

import argparse

import odb

GATE_MASTER = "sg13g2_slgcp_1"

parser = argparse.ArgumentParser(description="take one register of a partition database off its clock tree")
parser.add_argument("source")
parser.add_argument("target")
change = parser.add_mutually_exclusive_group()
change.add_argument("--closed-gate", action="store_true", help="tie one register gate's SCE low instead")
change.add_argument("--tied-clock", action="store_true", help="tie the register's clock pin low instead")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.source)
block = database.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Find the first register behind a register gate
register = None
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    clock = inst.findITerm("CLK")
    if not inst.getMaster().isSequential() or clock is None or clock.getNet() is None:
        continue
    source = driver(clock.getNet())
    if source is None or source.getInst().getMaster().getName() != GATE_MASTER:
        continue
    upper = driver(source.getInst().findITerm("CLK").getNet())
    if upper is not None and upper.getInst().getMaster().getName() == GATE_MASTER:
        register, gate = inst, source.getInst()
        break
if register is None:
    raise SystemExit("foreign_clock: no register behind a register gate")

if arguments.closed_gate or arguments.tied_clock:
    # Tie the gate's test enable or the register's clock low
    tie = odb.dbInst_create(block, database.findMaster("sg13g2_tielo"), "foreign_clock_tielo")
    low = odb.dbNet_create(block, "foreign_clock_low")
    tie.findITerm("L_LO").connect(low)
    tie.setLocation(*register.getLocation())
    tie.setPlacementStatus("PLACED")
    for iterm in tie.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            iterm.connect(block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS"))
    pin = gate.findITerm("SCE") if arguments.closed_gate else register.findITerm("CLK")
    pin.disconnect()
    pin.connect(low)
    print(f"foreign_clock: tied {pin.getInst().getName()}/{pin.getMTerm().getName()} low"
          + (f", the gate of {register.getName()}" if arguments.closed_gate else ""))
else:
    # Move the register onto the clk port's net
    port_net = block.findBTerm("clk").getNet()
    clock = register.findITerm("CLK")
    clock.disconnect()
    clock.connect(port_net)
    print(f"foreign_clock: moved {register.getName()}/CLK from {gate.getName()} to {port_net.getName()}")

odb.write_db(database, arguments.target)
print(f"foreign_clock: wrote {arguments.target}")
