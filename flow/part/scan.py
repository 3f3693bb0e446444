# Scan replacement and stitching

import sys

sys.path.insert(0, "flow/common")
from flow import SCAN_TWINS, fail, open_design

import odb

GATE_MASTER = "sg13g2_slgcp_1"
BUFFER_PREFIXES = ("sg13g2_buf", "sg13g2_clkbuf", "sg13g2_dlygate")
SHIFT_ENABLES = ("scan_en", "test_mode")


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def q_net(block, flop):
    iterm = flop.findITerm("Q")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_q_{len(block.getNets())}")
        iterm.connect(net)
    return net


def replace(block):
    """Swap every register for its scan twin, keeping its name and connections."""
    scan_enable = port_net(block, "scan_en")
    count = 0
    for inst in list(block.getInsts()):
        twin = SCAN_TWINS.get(inst.getMaster().getName())
        if twin is None:
            continue

        # Record the connections and drop the plain register
        name = inst.getName()
        connections = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getSigType() in ("POWER", "GROUND"):
                connections[iterm.getMTerm().getName()] = iterm.getNet()
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        odb.dbInst_destroy(inst)

        # Create the scan register in its place
        master = block.getDataBase().findMaster(twin)
        if master is None:
            fail(f"no master {twin}")
        scan_flop = odb.dbInst_create(block, master, name)
        for pin, net in connections.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SCE").connect(scan_enable)
        scan_flop.setOrient(orient)
        scan_flop.setLocation(*location)
        scan_flop.setPlacementStatus(status)
        count += 1
    print(f"scan: {count} registers replaced by scan twins")


def scan_flops(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWINS.values()]


def keep_synchronizers_together(order):
    """Put each synchronizer's second stage right behind its first, so that no chain ends on a first stage."""
    seconds = {}
    for flop in order:
        if "stage1" not in flop.getName():
            continue

        # Find the one register that the first stage feeds
        loads = [iterm for iterm in q_net(flop.getBlock(), flop).getITerms() if iterm.isInputSignal()
                 and iterm.getMTerm().getName() == "D" and iterm.getInst().getName() != flop.getName()]
        if len(loads) != 1:
            fail(f"no single second stage behind {flop.getName()}")
        seconds[flop.getName()] = loads[0].getInst()
    moved = {flop.getName() for flop in seconds.values()}
    result = []
    for flop in order:
        if flop.getName() in moved:
            continue
        result.append(flop)
        if flop.getName() in seconds:
            result.append(seconds[flop.getName()])
    print(f"scan: {len(seconds)} synchronizer pairs kept together")
    return result


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def upstream(net):
    """The port or driver pin ahead of a net and the buffers that drive it."""
    while net is not None:
        ports = list(net.getBTerms())
        if ports:
            return ports[0]
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith(BUFFER_PREFIXES):
            return source
        net = source.getInst().findITerm("A").getNet()
    return None


def describe(end):
    if end is None:
        return "no driver"
    if isinstance(end, odb.dbBTerm):
        return f"port {end.getName()}"
    return f"{end.getInst().getName()}/{end.getMTerm().getName()} ({end.getInst().getMaster().getName()})"


def clock_gates(flop):
    """The gates that a register's clock passes, nearest first, up to the clk port.

    Buffers are passed, and each gate is passed from GCLK to CLK. The trace returns None with the object it ended
    on when it reaches anything else.
    """
    gates = []
    net = flop.findITerm("CLK").getNet()
    for _ in range(16):
        end = upstream(net)
        if isinstance(end, odb.dbBTerm) and end.getName() == "clk":
            return gates, end
        if end is None or isinstance(end, odb.dbBTerm) or end.getInst().getMaster().getName() != GATE_MASTER \
                or end.getMTerm().getName() != "GCLK":
            return None, end
        gates.append(end.getInst())
        net = end.getInst().findITerm("CLK").getNet()
    return None, end


def check_one_tree(block, order):
    """Stop unless every register is clocked from the clk port through one partition gate and open register gates.

    The gates are open in shift, so one chain may cross the gated branches of the tree without a lockup latch.
    """
    roots = {}
    strays = {}
    gated = 0
    register_gates = {}
    for flop in order:
        gates, end = clock_gates(flop)
        if gates is None:
            strays.setdefault(describe(end), []).append(flop.getName())
        elif not gates:
            strays.setdefault("port clk without the partition gate", []).append(flop.getName())
        else:
            roots.setdefault(gates[-1].getName(), (gates[-1], []))[1].append(flop.getName())
            register_gates.update((gate.getName(), gate) for gate in gates[:-1])
            gated += len(gates) > 1
    for reached, names in sorted(strays.items()):
        print(f"scan: {len(names)} registers have a clock from {reached}, for example {names[0]}")
    if strays:
        fail(f"{sum(len(names) for names in strays.values())} registers are clocked from outside the partition's tree")
    if len(roots) != 1:
        for name, (gate, names) in sorted(roots.items()):
            print(f"scan: {len(names)} registers behind {name}, for example {names[0]}")
        fail(f"registers hang on {len(roots)} gates below the clk port, so the partition has more than one tree")

    # Check that shift opens every gate on the way
    closed = []
    root = next(iter(roots.values()))[0]
    for gate in [register_gates[name] for name in sorted(register_gates)] + [root]:
        end = upstream(gate.findITerm("SCE").getNet())
        if not (isinstance(end, odb.dbBTerm) and end.getName() in SHIFT_ENABLES):
            closed.append(f"{gate.getName()} (SCE from {describe(end)})")
    if closed:
        fail(f"{len(closed)} clock gates stay closed in shift, for example {closed[0]}")
    print(f"scan: {len(order)} registers on the tree of {root.getName()}, {gated} of them behind "
          f"{len(register_gates)} register gates, every gate open in shift")
    return root


def stitch(block, order):
    """Connect one chain from scan_in through the registers in order to scan_out."""
    root = check_one_tree(block, order)
    order = keep_synchronizers_together(order)
    previous = port_net(block, "scan_in")
    for flop in order:
        iterm = flop.findITerm("SCD")
        iterm.disconnect()
        iterm.connect(previous)
        previous = q_net(block, flop)

    # Drive scan_out from the last register instead of its tie
    bterm = block.findBTerm("scan_out")
    old = bterm.getNet()
    if old is not None and old != previous:
        bterm.disconnect()
        loads = [iterm for iterm in old.getITerms() if iterm.isInputSignal()]
        if not loads and not old.getBTerms():
            for iterm in list(old.getITerms()):
                if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_tie")):
                    odb.dbInst_destroy(iterm.getInst())
            odb.dbNet_destroy(old)
    bterm.connect(previous)
    print(f"scan: one chain of {len(order)} registers below {root.getName()} from scan_in to scan_out")


def walk_order(block):
    """Walk from scan_in to the nearest register each time, and finish a register gate's group before leaving it.

    Each register gate gets a subtree of its own, so a chain that steps between groups at every register crosses
    between subtrees there: in a band-by-band order 445 such steps became hold paths for repair. Finishing each group
    first leaves about one crossing per group, and the step to the nearest register keeps each scan output short,
    the pad registers' included. Ties go by name, so that the chain is the same on every run.
    """
    flops = scan_flops(block)
    unplaced = [flop for flop in flops if not flop.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} registers are not placed")

    # Group the registers by the gate nearest to them, the ungated ones each on their own
    by_name = {flop.getName(): flop for flop in flops}
    location = {flop.getName(): flop.getLocation() for flop in flops}
    group_of = {}
    members = {}
    for flop in flops:
        gates = clock_gates(flop)[0]
        key = gates[0].getName() if gates and len(gates) > 1 else flop.getName()
        group_of[flop.getName()] = key
        members.setdefault(key, set()).add(flop.getName())

    # Walk
    box = block.findBTerm("scan_in").getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    unvisited = set(by_name)
    order = []
    pool = set()
    while unvisited:
        pool = (pool & unvisited) or unvisited
        name = min(pool, key=lambda name: (abs(location[name][0] - x) + abs(location[name][1] - y), name))
        order.append(by_name[name])
        unvisited.discard(name)
        x, y = location[name]
        pool = members[group_of[name]]
    gated = sum(1 for names in members.values() if len(names) > 1)
    print(f"scan: {gated} gated groups each taken in one run of the chain")
    return order


mode, database_in, database_out = sys.argv[1:4]
design = open_design(database=database_in)
block = design.getBlock()
if mode == "replace":
    replace(block)
    stitch(block, sorted(scan_flops(block), key=lambda flop: flop.getName()))
elif mode == "stitch":
    stitch(block, walk_order(block))
else:
    fail(f"unknown mode {mode}")

# Count what is left unscanned
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWINS]
if plain:
    fail(f"{len(plain)} registers have no scan twin, for example {plain[0]}")
design.writeDb(database_out)
