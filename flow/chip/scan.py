# Chip scan replacement and stitching

import os
import sys

sys.path.insert(0, "flow/common")
from flow import fail, open_design

import odb

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
CLOCK_PATH = {
    "sg13g2_mux2_1": "A0",
    "sg13g2_mux2_2": "A0",
    "sg13g2_slgcp_1": "CLK",
    "sg13g2_lgcp_1": "CLK",
}
LOCKUP_MASTER = "sg13g2_dllrq_1"
LOCKUP_DELAY_MASTER = "sg13g2_dlygate4sd3_1"
OUTPUT_MUX_MASTER = "sg13g2_mux2_2"
SCAN_IN_GATE_MASTER = "sg13g2_and2_1"
BAND_HEIGHT_UM = 30.0

# Chains: name, scan-in pad, clock pads in chain order, scan-out pad
CHAINS = (
    ("core", "MOSI", ("OSC_IN",), "MISO"),
    ("always_on", "CS_N", ("SCK", "CLK_WAKE"), "OSC_EN"),
)


def pad_of(block, port):
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"no port {port}")
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getType().startswith("PAD"):
            return iterm.getInst()
    fail(f"no pad on port {port}")


def core_net(block, port):
    """The net between a pad and the core."""
    pad = pad_of(block, port)
    for name in ("p2c", "c2p"):
        iterm = pad.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    fail(f"pad {pad.getName()} has no core-side net")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(block, flop):
    """Trace a register's clock back through buffers, inverters, muxes and gates to its pad."""
    pads = {pad_of(block, port).getName(): port for port in ("OSC_IN", "SCK", "CLK_WAKE")}
    net = flop.findITerm("CLK").getNet()
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        source = driver(net)
        if source is None:
            return None, inverted
        inst = source.getInst()
        master = inst.getMaster().getName()
        if inst.getName() in pads:
            return pads[inst.getName()], inverted
        if master in CLOCK_PATH:
            net = inst.findITerm(CLOCK_PATH[master]).getNet()
        elif master.startswith(("sg13g2_buf", "sg13g2_clkbuf", "sg13g2_inv", "sg13g2_clkinv")):
            inverted ^= "inv" in master
            net = inst.findITerm("A").getNet()
        else:
            return None, inverted
    return None, inverted


def q_net(block, flop):
    iterm = flop.findITerm("Q")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{flop.getName()}_scan_q")
        iterm.connect(net)
    return net


def replace(block):
    """Swap every register for its scan twin, keeping its name and connections."""
    scan_enable = core_net(block, "SCAN_EN")
    count = 0
    for inst in list(block.getInsts()):
        twin = SCAN_TWINS.get(inst.getMaster().getName())
        if twin is None:
            continue

        # Record the connections and drop the plain register
        name = inst.getName()
        connections = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                connections[iterm.getMTerm().getName()] = iterm.getNet()
        odb.dbInst_destroy(inst)

        # Create the scan register in its place
        master = block.getDataBase().findMaster(twin)
        scan_flop = odb.dbInst_create(block, master, name)
        for pin, net in connections.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SCE").connect(scan_enable)
        count += 1
    print(f"scan: {count} registers replaced by scan twins")


def chain_members(block):
    """Group the scan registers by clock pad, rising-edge registers before falling-edge ones."""
    members = {port: [] for chain in CHAINS for port in chain[2]}
    unclocked = []
    for inst in block.getInsts():
        if inst.getMaster().getName() not in SCAN_TWINS.values():
            continue
        port, inverted = clock_source(block, inst)
        if port is None:
            unclocked.append(inst.getName())
            continue
        members[port].append((inverted, inst))
    if unclocked:
        fail(f"{len(unclocked)} registers have no traceable clock pad, for example {unclocked[0]}")
    return members


def keep_synchronizers_together(order):
    """Put each synchronizer's second stage right behind its first, so that no chain ends on a first stage."""
    by_name = {flop.getName(): flop for flop in order}
    seconds = {}
    for flop in order:
        if "stage1" in flop.getName():
            second = by_name.get(flop.getName().replace("stage1", "stage2"))
            if second is not None:
                seconds[flop.getName()] = second
    moved = {flop.getName() for flop in seconds.values()}
    result = []
    for flop in order:
        if flop.getName() in moved:
            continue
        result.append(flop)
        if flop.getName() in seconds:
            result.append(seconds[flop.getName()])
    return result


def tie_high(block):
    name = "scan_lockup_tie"
    inst = block.findInst(name)
    if inst is None:
        inst = odb.dbInst_create(block, block.getDataBase().findMaster("sg13g2_tiehi"), name)
        net = odb.dbNet_create(block, f"{name}_high")
        inst.findITerm("L_HI").connect(net)
    return inst.findITerm("L_HI").getNet()


def lockup(block, name, data, clock):
    """A latch open while the launching clock is low holds the data across the step between two trees."""
    inst = block.findInst(name)
    if inst is None:
        inst = odb.dbInst_create(block, block.getDataBase().findMaster(LOCKUP_MASTER), name)
        inst.findITerm("RESET_B").connect(tie_high(block))
    for pin, net in (("D", data), ("GATE_N", clock)):
        iterm = inst.findITerm(pin)
        iterm.disconnect()
        iterm.connect(net)

    # Delay the latch's output into the next tree
    # Where the launching tree's last register is clocked on the falling edge, the latch opens on the rising edge and
    # races the next tree's registers: chip-31 missed hold in shift by 29 ps at the fast corner there.
    delay_name = f"{name}_delay"
    delay = block.findInst(delay_name)
    if delay is None:
        delay = odb.dbInst_create(block, block.getDataBase().findMaster(LOCKUP_DELAY_MASTER), delay_name)
        delay.findITerm("A").connect(q_net(block, inst))
        output = odb.dbNet_create(block, f"{delay_name}_x")
        delay.findITerm("X").connect(output)
    # global_connect passes over a dont_touch cell, which left its supply pins open on rel-2.0c: join them here once
    # the supply nets exist (the stitch runs after the grid). A dont_touch cell's pins cannot be connected.
    delay.setDoNotTouch(False)
    for iterm in delay.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            supply = block.findNet("VDD" if kind == "POWER" else "VSS")
            if supply is not None:
                iterm.connect(supply)
    # The timing-driven global placement removes buffers that are free to go, and took this one on chip-32.
    delay.setDoNotTouch(True)
    if inst.isPlaced() and not delay.isPlaced():
        # Beside its latch; the detailed placement legalizes it.
        delay.setLocation(*inst.getLocation())
        delay.setPlacementStatus("PLACED")
    return delay.findITerm("X").getNet()


def drive_scan_out(block, chain, port, tail):
    """Put a mux in front of the scan-out pad, so that TEST_MODE selects the chain's last register."""
    name = f"scan_out_mux_{chain}"
    pad_input = pad_of(block, port).findITerm("c2p")
    mux = block.findInst(name)
    if mux is None:
        mux = odb.dbInst_create(block, block.getDataBase().findMaster(OUTPUT_MUX_MASTER), name)
        functional = pad_input.getNet()
        pad_input.disconnect()
        mux.findITerm("A0").connect(functional)
        mux.findITerm("S").connect(core_net(block, "TEST_MODE"))
        output = odb.dbNet_create(block, f"{name}_x")
        mux.findITerm("X").connect(output)
        pad_input.connect(output)
    iterm = mux.findITerm("A1")
    iterm.disconnect()
    iterm.connect(tail)


def gated_scan_in(block, chain, scan_in):
    """Gate the scan-in pad with SCAN_EN, so that the functional modes see no path from the pin into the chain."""
    name = f"scan_in_gate_{chain}"
    gate = block.findInst(name)
    if gate is None:
        gate = odb.dbInst_create(block, block.getDataBase().findMaster(SCAN_IN_GATE_MASTER), name)
        gate.findITerm("A").connect(core_net(block, scan_in))
        gate.findITerm("B").connect(core_net(block, "SCAN_EN"))
        output = odb.dbNet_create(block, f"{name}_x")
        gate.findITerm("X").connect(output)
    return gate.findITerm("X").getNet()


def stitch(block, sort_key):
    members = chain_members(block)
    for chain, scan_in, clocks, scan_out in CHAINS:
        previous = gated_scan_in(block, chain, scan_in)
        count = 0
        for index, port in enumerate(clocks):
            flops = sorted(members[port], key=lambda item: (item[0], sort_key(item[1])))
            order = keep_synchronizers_together([flop for _, flop in flops])
            if index > 0 and order:
                previous = lockup(block, f"scan_lockup_{chain}_{port.lower()}", previous, last_clock)
            for flop in order:
                iterm = flop.findITerm("SCD")
                iterm.disconnect()
                iterm.connect(previous)
                previous = q_net(block, flop)
            count += len(order)
            if order:
                last_clock = order[-1].findITerm("CLK").getNet()
        drive_scan_out(block, chain, scan_out, previous)
        print(f"scan: chain {chain} of {count} registers from {scan_in} to {scan_out}")


def location_key(block):
    band = int(BAND_HEIGHT_UM * block.getDbUnitsPerMicron())

    def key(flop):
        x, y = flop.getLocation()
        row = y // band
        return (row, -x if row % 2 else x)

    return key


mode, database_in, database_out = sys.argv[1:4]
design = open_design(database=database_in)
block = design.getBlock()
if mode == "replace":
    replace(block)
    stitch(block, lambda flop: flop.getName())
elif mode == "stitch":
    unplaced = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWINS.values() and not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} registers are not placed")
    stitch(block, location_key(block))
    open_supplies = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
                     if inst.getName().startswith("scan_lockup") for iterm in inst.getITerms()
                     if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None and inst.isDoNotTouch()]
    if open_supplies:
        fail(f"{len(open_supplies)} supply pins of dont_touch scan cells are open, for example {open_supplies[0]}")
else:
    fail(f"unknown mode {mode}")

# Count what is left unscanned
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWINS]
if plain:
    fail(f"{len(plain)} registers have no scan twin, for example {plain[0]}")
design.writeDb(database_out)
print(f"scan: wrote {database_out}")
