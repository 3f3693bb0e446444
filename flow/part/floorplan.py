# Partition floorplan

import math
import sys

sys.path.insert(0, "flow/common")
from flow import SCAN_TWINS, fail, macros, open_design, setting, snap, to_dbu, to_um

import odb

netlist, database = sys.argv[1:3]
design = open_design(netlist=netlist)
block = design.getBlock()

# Measure the synthesized netlist
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = to_um(block, master.getWidth()) * to_um(block, master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
sram_list = macros(block)
if len(sram_list) != 2:
    fail(f"expected two SRAMs, found {len(sram_list)}")
print(f"floorplan: standard cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2")

# Size the core for the starting utilization and aspect
utilization = float(setting("CORE_UTILIZATION")) / 100
aspect = float(setting("CORE_ASPECT_WIDTH")) / float(setting("CORE_ASPECT_HEIGHT"))
core_area = (cell_area + macro_area) / utilization
site_width = 0.48
row_height = 3.78
core_width = snap(math.sqrt(core_area * aspect), site_width)
core_height = snap(core_area / core_width, row_height)
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um = {core_width * core_height:.0f} um2 "
      f"for {utilization:.0%} utilization")

# Check that the SRAM row leaves the inner corner free
sram_width = to_um(block, sram_list[0].getMaster().getWidth())
halo = float(setting("SRAM_HALO"))
halo_pin = float(setting("SRAM_HALO_PIN"))
sram_row = 2 * sram_width + 2 * halo
if sram_row > 0.9 * core_width:
    fail(f"SRAM row of {sram_row:.1f} um leaves no inner corner in a {core_width:.1f} um core")
print(f"floorplan: SRAM row {sram_row:.1f} um, {sram_row / core_width:.1%} of the core width, "
      f"{core_width - sram_row:.1f} um left at the inner corner")

# Make the die and rows
margin_x = snap(float(setting("CORE_MARGIN")), 0.48)
margin_y = snap(float(setting("CORE_MARGIN")), row_height)
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
design.evalTclString(
    f"initialize_floorplan -site $site -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}")
design.evalTclString("source flow/common/tracks.tcl")
print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um")

# Place the SRAMs along the south edge from the west corner
# Flip them (MX) so that their pins, on the bottom edge of the master, face the logic to the north.
core = block.getCoreArea()
x = core.xMin()
for sram in sram_list:
    sram.setOrient("MX")
    sram.setLocation(x, core.yMin())
    sram.setPlacementStatus("FIRM")
    print(f"floorplan: {sram.getName()} at ({to_um(block, x):.2f}, {to_um(block, core.yMin()):.2f}) MX")
    x += sram.getMaster().getWidth() + to_dbu(block, 2 * halo)

# Cut the rows around the SRAMs
# IHP SG13G2 has no well taps or end caps, so the halo is all that cut_rows needs.
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo_pin}")

# Group the ports by edge
# The branch pins and the chain ends sit on the outer edges at the branches' pads. The relay and the clock take the
# south edge at the inner corner, beside the merge in the horizontal channel. The band's ports take the north edge at
# its inner end, so that the north copies meet the band across the band channel, and the mirrored south copies reach
# them down the vertical channel, past the crossing, and leave the channel between the north copies to that traffic.
west_ports = ["rxd[0]", "txd[0]", "txen_n[0]", "scan_in", "scan_out", "rxd[1]", "txd[1]", "txen_n[1]"]
north_ports = ["rxd[2]", "txd[2]", "txen_n[2]", "rxd[3]", "txd[3]", "txen_n[3]"]
south_order = ["clk", "rly_ok", "rly_stream", "rly_in_en", "rly_in_data", "rly_in_src"]
band_order = ["clk_en", "rst_n", "part_ready", "slot_start", "slot_valid", "slot_data", "req_valid", "req_data",
              "up_request", "up_grant", "up_valid", "up_data", "fu_window", "part_id", "test_mode", "scan_en"]
names = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))


def ports_of(order):
    ports = []
    for prefix in order:
        ports += [name for name in names if name == prefix or name.startswith(prefix + "[")]
    return ports


south_ports = ports_of(south_order)
band_ports = ports_of(band_order)
placed = set(west_ports + north_ports + south_ports + band_ports)
if placed != set(names) or len(placed) != len(names):
    fail(f"ports without an edge: {sorted(set(names) - placed)}")

layer_horizontal = setting("PIN_LAYER_HORIZONTAL")
layer_vertical = setting("PIN_LAYER_VERTICAL")


def place(name, layer, x, y, size):
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


# Place the relay and the clock on the south edge, westwards from the inner corner
pitch_x = 6 * 0.48
x = snap(die_width - margin_x - 10.0, 0.48)
for name in south_ports:
    place(name, layer_vertical, x, 0.0, (0.2, 1.0))
    x -= pitch_x
if x < margin_x + sram_row:
    fail(f"south pins reach the SRAM row at x {x:.1f} um")
print(f"floorplan: {len(south_ports)} relay and clock pins on the south edge from {x:.1f} um to the inner corner")

# Place the band's ports on the north edge, westwards from the inner corner
x = snap(die_width - margin_x - 10.0, 0.48)
for name in band_ports:
    place(name, layer_vertical, x, die_height, (0.2, 1.0))
    x -= pitch_x
band_west = x
print(f"floorplan: {len(band_ports)} band pins on the north edge from {x:.1f} um to the inner corner")

# Place branches 0 and 1 and the chain ends on the west edge, above the SRAMs
# The chain enters on branch 0's RxD and leaves on its TxD, so its pins sit beside that branch's.
pitch = 6 * 0.42
for index, name in enumerate(west_ports[:5]):
    y = snap(die_height * 0.5, 0.42) + index * pitch
    place(name, layer_horizontal, 0.0, y, (1.0, 0.2))
for index, name in enumerate(west_ports[5:]):
    y = snap(die_height * 0.75, 0.42) + index * pitch
    place(name, layer_horizontal, 0.0, y, (1.0, 0.2))

# Place branches 2 and 3 on the north edge, west of the band's ports
for index, name in enumerate(north_ports):
    branch = index // 3
    x = snap(die_width * (0.35 + 0.3 * branch), 0.48) + (index % 3) * 2.88
    if x + 2 * pitch_x > band_west:
        fail(f"branch pin {name} at x {x:.1f} um reaches the band's ports")
    place(name, layer_vertical, x, die_height, (0.2, 1.0))

# Place the pad and port registers at their pins
# The TxD and TxEN_N registers must sit at the pad edge and the relay registers at the inner corner, so they are fixed before placement.
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
occupied = {row.getName(): [] for row in rows}


def is_register(inst):
    return inst.getMaster().isSequential()


def port_register(bterm):
    net = bterm.getNet()
    if net is None:
        return None
    if bterm.getIoType() == "OUTPUT":
        # Look through the port buffer and the inverter that a register with a reset value of 1 gets on this kit.
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        for _ in range(2):
            if len(drivers) == 1 and drivers[0].getMaster().getName().startswith(("sg13g2_inv", "sg13g2_buf")):
                inputs = [iterm.getNet() for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
                drivers = [iterm.getInst() for iterm in inputs[0].getITerms() if iterm.isOutputSignal()]
        return drivers[0] if len(drivers) == 1 and is_register(drivers[0]) else None
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    for _ in range(2):
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith(("sg13g2_inv", "sg13g2_buf")):
            outputs = [iterm.getNet() for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
            loads = [iterm for iterm in outputs[0].getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getMTerm().getName() == "D" and is_register(loads[0].getInst()):
        return loads[0].getInst()
    return None


def free_site(row, width, target_x):
    site_width = row.getSite().getWidth()
    row_box = row.getBBox()
    x = min(max(target_x, row_box.xMin()), row_box.xMax() - width)
    x = row_box.xMin() + (x - row_box.xMin()) // site_width * site_width
    for step in range(0, row.getSiteCount()):
        for candidate in (x - step * site_width, x + step * site_width):
            if candidate < row_box.xMin() or candidate + width > row_box.xMax():
                continue
            if all(candidate + width <= start or candidate >= end for start, end in occupied[row.getName()]):
                return candidate
    return None


def place_near(inst, target_x, target_y):
    # Reserve the width of the scan twin that will replace the register.
    twin = block.getDataBase().findMaster(SCAN_TWINS.get(inst.getMaster().getName(), inst.getMaster().getName()))
    width = max(inst.getMaster().getWidth(), twin.getWidth())
    for row in sorted(rows, key=lambda row: abs(row.getOrigin()[1] - target_y)):
        x = free_site(row, width, target_x)
        if x is not None and abs(x - target_x) < to_dbu(block, 20.0):
            inst.setOrient(row.getOrient())
            inst.setLocation(x, row.getOrigin()[1])
            inst.setPlacementStatus("FIRM")
            occupied[row.getName()].append((x, x + width))
            return
    fail(f"no free site near the pin of {inst.getName()}")


fixed_ports = []
for bterm in block.getBTerms():
    inst = port_register(bterm)
    if inst is None or inst.isPlaced():
        continue
    pin = bterm.getBBox()
    target_x = (pin.xMin() + pin.xMax()) // 2
    target_y = (pin.yMin() + pin.yMax()) // 2
    if target_x >= core.xMax():
        target_x = core.xMax() - inst.getMaster().getWidth()
    place_near(inst, target_x, target_y)
    fixed_ports.append(bterm.getName())
print(f"floorplan: {len(fixed_ports)} port registers fixed at their pins: {', '.join(sorted(fixed_ports))}")

# Report and save
print(f"floorplan: utilization {(cell_area + macro_area) / (core_width * core_height):.1%}")
design.writeDb(database)
