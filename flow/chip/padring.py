# Chip pad ring

import odb

PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
BONDPAD = 70.0
SEAL_RING = 70.0

SIDE_OF_BRANCH = {
    "west": (0, 1, 8, 9),
    "north": (2, 3, 6, 7),
    "east": (4, 5, 12, 13),
    "south": (10, 11, 14, 15),
}
PARTITION_PINS = ("rxd", "txd", "txen_n")
HOST_PADS = ["RST_N", "CLK_WAKE", "OSC_EN", "VDD", "OSC_IN", "VSS", "SCK", "CS_N", "MOSI", "MISO"]
TEST_PADS = ["SCAN_CLK", "SCAN_EN", "TEST_MODE"]
SUPPLY_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
FILLERS = "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200"
ROWS = {"north": "IO_NORTH", "south": "IO_SOUTH", "west": "IO_WEST", "east": "IO_EAST"}


def branch_group(branch):
    return [f"RxD[{branch}]", f"TxD[{branch}]", f"TxEN_N[{branch}]"]


def side_order(side, groups):
    """Pads of one side, left to right or bottom to top; groups are its four branch groups in order."""
    # One VDD/VSS pair sits at the centre of each side, so that no stretch of the core ring is fed from one end only.
    if side == "north":
        return groups[0] + groups[1] + ["IOVDD"] + HOST_PADS + ["IOVSS"] + groups[2] + groups[3]
    if side == "south":
        return (groups[0] + ["IOVDD", "IOVSS"] + groups[1] + ["IOVDD", TEST_PADS[0], "VSS", "VDD"] + TEST_PADS[1:]
                + ["IOVSS"] + groups[2] + ["IOVDD", "IOVSS"] + groups[3])
    return (groups[0] + ["IOVDD", "IOVSS"] + groups[1] + ["VSS", "VDD"]
            + groups[2] + ["IOVDD", "IOVSS"] + groups[3])


def pad_count(side):
    """Pads of one side, from its order."""
    return len(side_order(side, [branch_group(branch) for branch in SIDE_OF_BRANCH[side]]))


def side_length(side):
    """The shortest die edge that holds a side's pads side by side between its corners."""
    return pad_count(side) * PAD_WIDTH + 2 * (BONDPAD + SEAL_RING + PAD_DEPTH)


def build(design, block, die_width, die_height):
    def tcl(command):
        return design.evalTclString(command)

    dbu = block.getDbUnitsPerMicron()

    # Report the supply pad count
    outputs = 32
    outputs_per_pair = 4
    print(f"padring: {outputs} bus-driver outputs at {outputs_per_pair} per IOVdd/IOVss pair need {outputs // outputs_per_pair} ring pairs")

    # Find each port's pad through its net
    pad_of_port = {}
    for bterm in block.getBTerms():
        for iterm in bterm.getNet().getITerms():
            if iterm.getInst().getMaster().getType().startswith("PAD"):
                pad_of_port[bterm.getName()] = iterm.getInst()
    print(f"padring: {len(pad_of_port)} signal pads found from {len(block.getBTerms())} ports")

    # Order each side's branch groups along its partition pins
    part_by_branch = {branch: block.findInst(f"u_part{branch // 4}") for branch in range(16)}
    orders = {}
    for side, branches in SIDE_OF_BRANCH.items():
        axis = 0 if side in ("north", "south") else 1

        def pin_position(branch):
            iterm = part_by_branch[branch].findITerm(f"rxd[{branch % 4}]")
            box = iterm.getBBox()
            return (box.xMin() + box.xMax(), box.yMin() + box.yMax())[axis]

        groups = [branch_group(branch) for branch in sorted(branches, key=pin_position)]
        orders[side] = side_order(side, groups)

    # Make the pad rows
    tcl("make_fake_io_site -name IOLibSite -width 1 -height %g" % PAD_DEPTH)
    tcl("make_fake_io_site -name IOLibCSite -width %g -height %g" % (PAD_DEPTH, PAD_DEPTH))
    tcl("make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset %g" % (BONDPAD + SEAL_RING))

    # Spread each side's pads evenly between the corners
    supply_count = {}
    for side, order in orders.items():
        length = (die_width if side in ("north", "south") else die_height) - 2 * (BONDPAD + SEAL_RING + PAD_DEPTH)
        pitch = length / len(order)
        start = BONDPAD + SEAL_RING + PAD_DEPTH
        side_count = {}
        for index, name in enumerate(order):
            location = start + index * pitch + (pitch - PAD_WIDTH) / 2
            location = round(location)
            if name in SUPPLY_MASTERS:
                supply_count[name] = supply_count.get(name, 0) + 1
                side_count[name] = side_count.get(name, 0) + 1
                instance = f"u_pad_{name.lower()}_{side}_{side_count[name]}"
                tcl(f"place_pad -master {SUPPLY_MASTERS[name]} -row {ROWS[side]} -location {location} {{{instance}}}")
            else:
                tcl(f"place_pad -row {ROWS[side]} -location {location} {{{pad_of_port[name].getName()}}}")
        print(f"padring: {side} {len(order)} pads at {pitch:.1f} um pitch, gap {pitch - PAD_WIDTH:.1f} um")
    pairs = {"core": supply_count.get("VDD", 0), "ring": supply_count.get("IOVDD", 0)}
    print(f"padring: {pairs['core']} VDD/VSS pairs and {pairs['ring']} IOVDD/IOVSS pairs")

    # Close the ring
    tcl("place_corners sg13g2_Corner")
    for row in ROWS.values():
        tcl(f"place_io_fill -row {row} {FILLERS}")
    tcl("connect_by_abutment")
    pads = " ".join(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad"))
    tcl(f"place_bondpad -bond bondpad_70x70 -offset {{5.0 {-BONDPAD}}} {{{pads}}}")
    tcl("remove_io_rows")

    # Connect the pad supplies
    for net, pin, kind in (("VDD", "vdd", "power"), ("VSS", "vss", "ground"), ("IOVDD", "iovdd", "power"), ("IOVSS", "iovss", "ground")):
        tcl(f"add_global_connection -net {net} -pin_pattern {{^{pin}$}} -{kind}")
    tcl("global_connect")

    # Join the pad ring's abutment nets to the supplies
    # connect_by_abutment puts the pads' supply pins on nets of its own (a corner's name with _RING), which the
    # core ring touches in the layout, so LVS and the router would see them shorted to VDD and VSS. The port at
    # the supply pads' bond pads moves along and takes the supply's name.
    for net in list(block.getNets()):
        name = net.getName()
        if not name.endswith("_RING"):
            continue
        supply = block.findNet(name.split(".")[-1][: -len("_RING")].upper())
        if supply is None:
            raise SystemExit(f"padring: no supply net for {name}")
        moved = 0
        for iterm in list(net.getITerms()):
            iterm.disconnect()
            iterm.connect(supply)
            moved += 1
        for bterm in list(net.getBTerms()):
            bterm.disconnect()
            bterm.connect(supply)
            bterm.rename(supply.getName())
        odb.dbNet.destroy(net)
        print(f"padring: {moved} pins of {name} joined to {supply.getName()}, with its bond-pad port")
