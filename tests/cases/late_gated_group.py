# Chip database with one gated group clocked late

# Puts a chain of eight sg13g2_buf_4 between the output of the top's register gate with the most registers behind it
# and its loads, at the gate's place, so that its registers are clocked about a nanosecond after the rest of the top.
# check_clocks must count those registers as gated sinks and fail on CLK_CORE skew. Give it a placed database
# (CTS or global route): the chain has no routed wires. Write it with
#   openroad -python -exit tests/cases/late_gated_group.py build/cbg_chip/5_1_cts.odb OUT.odb
# and give OUT.odb to make check-clocks as CHECK_CHIP_DATABASE.

import re
import sys

import odb

BUFFERS = 8

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("sg13g2_buf_4")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def registers_behind(net):
    """The register clock pins that a net reaches through clock buffers."""
    count = 0
    for iterm in loads(net):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_buf"):
            count += registers_behind(inst.findITerm("X").getNet())
        else:
            count += 1
    return count


# Find the register gate with the most registers behind it
gates = [inst for inst in block.getInsts()
         if re.match(r"sg13g2_s?lgcp", inst.getMaster().getName()) and inst.getName() != "u_clkrst.u_chip_gate.u_cell"]
if not gates:
    raise SystemExit("late_gated_group: the database holds no register gate")
gate = max(gates, key=lambda inst: registers_behind(inst.findITerm("GCLK").getNet()))
output = gate.findITerm("GCLK").getNet()
moved = loads(output)

# Chain the buffers from the gate's output and hang its loads on the last one
x, y = gate.getLocation()
net = output
for index in range(BUFFERS):
    buffer = odb.dbInst_create(block, master, f"late_gated_group_{index}")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"late_gated_group_net_{index}")
    net.setSigType("CLOCK")
    buffer.findITerm("X").connect(net)
    for iterm in buffer.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            iterm.connect(block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS"))
for iterm in moved:
    iterm.disconnect()
    iterm.connect(net)
print(f"late_gated_group: the {registers_behind(net)} registers of {gate.getName()} moved behind {BUFFERS} buffers")

odb.write_db(database, target)
print(f"late_gated_group: wrote {target}")
