# Scan chain trace from a placed or final database

import json
import sys

from openroad import Design, Tech

# Scan ports by level, each chain as name, scan-in port and scan-out port
LEVELS = {
    "cbg_part": {
        "clock": "clk",
        "enable": "scan_en",
        "chains": [("part", "scan_in", "scan_out")],
    },
    "cbg_chip": {
        "clock": "SCAN_CLK",
        "enable": "SCAN_EN",
        "chains": [("core", "MOSI", "MISO"), ("always_on", "CS_N", "OSC_EN")]
        + [(f"part{p}", f"RxD[{4 * p}]", f"TxD[{4 * p}]") for p in range(4)],
    },
}

BUFFERS = ("sg13g2_buf", "sg13g2_clkbuf", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv", "sg13g2_clkinv")
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


class TraceError(Exception):
    pass


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


def is_latch(inst):
    master = inst.getMaster()
    gate = master.findMTerm("GATE_N") is not None or master.findMTerm("GATE") is not None
    return gate and master.findMTerm("D") is not None


def is_plain_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("CLK") is not None and master.findMTerm("D") is not None and not is_scan_flop(inst)


def is_spare(inst):
    """A register kept for a later metal change: every input tied through a tie cell, every output open."""
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.getIoType() == "OUTPUT":
            if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                return False
            continue
        if net is None:
            return False
        drivers = [other.getInst().getMaster().getName() for other in net.getITerms() if other.getIoType() == "OUTPUT"]
        if not drivers or not drivers[0].startswith(TIE_CELLS):
            return False
    return True


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise TraceError(f"{inst.getName()} ({inst.getMaster().getName()}) has no net on {pin}")
    return iterm.getNet()


def driver(net):
    """The output pin, input port or output pad that drives a net."""
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getSigType() == "SIGNAL":
            return iterm.getInst(), iterm.getMTerm().getName()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return None, bterm.getName()
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getInst().getMaster().findMTerm("c2p") is not None:
            return iterm.getInst(), "pad"
    raise TraceError(f"net {net.getName()} has no driver")


def trace_back(net, enable_port, stop):
    """Walk back from a net through buffers, inverters, test-mode muxes and pads.

    Returns (instance or None, pin or port name, inversions). The walk stops at an input port
    or at an instance for which stop() is true.
    """
    inversions = 0
    for _ in range(200):
        inst, pin = driver(net)
        if inst is None:
            return None, pin, inversions
        if stop(inst):
            return inst, pin, inversions
        master = inst.getMaster().getName()
        if master.startswith(BUFFERS):
            net = input_net(inst, "A")
        elif master.startswith(INVERTERS):
            inversions += 1
            net = input_net(inst, "A")
        elif master.startswith("sg13g2_mux2"):
            # TEST_MODE selects A1 at every scan mux and clock mux
            net = input_net(inst, "A1")
        elif master.startswith(CLOCK_GATES):
            net = input_net(inst, "CLK")
        elif master.startswith("sg13g2_and2"):
            net = scan_input_of_gate(inst, enable_port)
        elif master.startswith("sg13g2_IOPadIn"):
            net = input_net(inst, "pad")
        elif pin == "pad":
            net = input_net(inst, "c2p")
        else:
            raise TraceError(f"path through {inst.getName()} ({master}) is not a scan path")
    raise TraceError(f"no source within 200 cells of net {net.getName()}")


def scan_input_of_gate(gate, enable_port):
    """The input of a scan-in gate that is not the scan enable."""
    others = []
    for pin in ("A", "B"):
        net = input_net(gate, pin)
        try:
            inst, source, _ = trace_back(net, enable_port, lambda inst: False)
            enable = inst is None and source == enable_port
        except TraceError:
            enable = False
        if not enable:
            others.append(net)
    if len(others) != 1:
        raise TraceError(f"gate {gate.getName()} is not a scan-in gate on {enable_port}")
    return others[0]


def clock_of(inst, clock_port, enable_port):
    """The scan clock inversions at a register's clock pin, or a latch's enable."""
    pin = "CLK"
    if is_latch(inst):
        pin = "GATE_N" if inst.getMaster().findMTerm("GATE_N") is not None else "GATE"
    source_inst, source, inversions = trace_back(input_net(inst, pin), enable_port, lambda inst: False)
    if source_inst is not None or source != clock_port:
        raise TraceError(f"{inst.getName()} is not clocked from {clock_port} in test mode")
    return pin, inversions % 2


def trace_chain(block, level, name, scan_in, scan_out):
    """Walk one chain back from its scan-out port to its scan-in port."""
    enable_port = level["enable"]
    elements = []
    seen = set()
    port = block.findBTerm(scan_out)
    if port is None:
        raise TraceError(f"no port {scan_out}")

    def element(inst):
        return is_scan_flop(inst) or is_latch(inst) or is_plain_flop(inst) or inst.getMaster().isBlock()

    net = port.getNet()
    inversions = 0
    while True:
        inst, pin, step_inversions = trace_back(net, enable_port, element)
        inversions += step_inversions
        if inst is None:
            if pin != scan_in:
                raise TraceError(f"chain {name} starts at port {pin}, not at {scan_in}")
            break
        if inst.getName() in seen:
            raise TraceError(f"chain {name} loops at {inst.getName()}")
        seen.add(inst.getName())
        master = inst.getMaster()
        if master.isBlock():
            if pin != "scan_out":
                raise TraceError(f"chain {name} leaves macro {inst.getName()} on {pin}")
            elements.append({"name": inst.getName(), "master": master.getName(), "kind": "macro"})
            net = input_net(inst, "scan_in")
        elif is_scan_flop(inst):
            if pin != "Q":
                raise TraceError(f"chain {name} leaves {inst.getName()} on {pin}")
            clock_pin, clock_inversion = clock_of(inst, level["clock"], enable_port)
            elements.append({"name": inst.getName(), "master": master.getName(), "kind": "flop",
                             "clock_pin": clock_pin, "clock_inverted": clock_inversion})
            net = input_net(inst, "SCD")
        elif is_latch(inst):
            clock_pin, clock_inversion = clock_of(inst, level["clock"], enable_port)
            elements.append({"name": inst.getName(), "master": master.getName(), "kind": "latch",
                             "clock_pin": clock_pin, "clock_inverted": clock_inversion})
            net = input_net(inst, "D")
        else:
            raise TraceError(f"chain {name} passes through unscanned register {inst.getName()}")
    elements.reverse()
    return {"name": name, "scan_in": scan_in, "scan_out": scan_out, "inverted": inversions % 2,
            "elements": elements}


database, netlist, report = sys.argv[1:4]

# Read the database
tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {database}")
block = design.getBlock()
top = block.getName()
if top not in LEVELS:
    print(f"scan: ERROR no chain list for block {top}")
    sys.exit(1)
level = LEVELS[top]
print(f"scan: {database} holds {top}")

# Trace every chain
result = {"top": top, "chains": [], "errors": []}
for name, scan_in, scan_out in level["chains"]:
    try:
        chain = trace_chain(block, level, name, scan_in, scan_out)
    except TraceError as error:
        result["errors"].append(str(error))
        continue
    result["chains"].append(chain)
    kinds = [element["kind"] for element in chain["elements"]]
    print(f"scan: chain {name} from {scan_in} to {scan_out}: {kinds.count('flop')} registers, "
          f"{kinds.count('latch')} latches, {kinds.count('macro')} macros")

# Check that every register and latch lies on exactly one chain
# Spare registers stay off the chains until a change puts them to use.
registers = [inst for inst in block.getInsts() if is_scan_flop(inst) or is_latch(inst) or is_plain_flop(inst)]
spares = {inst.getName() for inst in registers if is_spare(inst)}
registers = [inst for inst in registers if inst.getName() not in spares]
spares = sorted(spares)
if spares:
    print(f"scan: {len(spares)} spare register{'s' if len(spares) > 1 else ''} with tied inputs and open outputs, "
          f"on no chain, for example {spares[0]}")
on_chain = [element["name"] for chain in result["chains"] for element in chain["elements"] if element["kind"] != "macro"]
missing = sorted({inst.getName() for inst in registers} - set(on_chain))
plain = sorted(inst.getName() for inst in registers if is_plain_flop(inst))
if plain:
    result["errors"].append(f"{len(plain)} registers have no scan input, for example {plain[0]}")
if missing and not result["errors"]:
    result["errors"].append(f"{len(missing)} registers are on no chain, for example {missing[0]}")
if len(on_chain) != len(set(on_chain)):
    result["errors"].append("a register lies on two chains")
result["registers"] = len(registers)
result["spares"] = spares
print(f"scan: {len(registers)} registers and latches in {top}, {len(on_chain)} on chains")

# Keep a net that carries a port's name apart from its port
# Port buffering can leave the register side of a port named after the port, as up_valid's register net and scan_out
# in the partition's placed database. Written out, the two would be one Verilog signal with two drivers. The route
# stage renames such a net the same way; this copy of the database is never written back.
for bterm in block.getBTerms():
    net = block.findNet(bterm.getName())
    if net is not None and net.getName() != bterm.getNet().getName():
        net.rename(f"{bterm.getName()}_internal")
        print(f"scan: net {bterm.getName()} renamed {bterm.getName()}_internal, apart from its port")

# Write the netlist without physical-only cells
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if not inst.getMaster().isBlock()
                   and inst.getMaster().findMTerm("c2p") is None
                   and not any(mterm.getIoType() == "OUTPUT" and mterm.getSigType() == "SIGNAL"
                               for mterm in inst.getMaster().getMTerms())})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {netlist}")
print(f"scan: wrote {netlist} without {len(physical)} physical-only masters")

with open(report, "w") as file:
    json.dump(result, file, indent=1)
for error in result["errors"]:
    print(f"scan: ERROR {error}")
sys.exit(1 if result["errors"] else 0)
