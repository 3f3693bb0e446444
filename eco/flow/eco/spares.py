# Spare cell groups

import odb

# One group: the cells a later metal-only change can use, each with the input pins that are tied
GROUP = (
    ("nand2", "sg13g2_nand2_1", ("A", "B")),
    ("nor2", "sg13g2_nor2_1", ("A", "B")),
    ("inv_0", "sg13g2_inv_1", ("A",)),
    ("inv_1", "sg13g2_inv_1", ("A",)),
    ("and2", "sg13g2_and2_1", ("A", "B")),
    ("or2", "sg13g2_or2_1", ("A", "B")),
    ("mux2", "sg13g2_mux2_1", ("A0", "A1", "S")),
    ("xor2", "sg13g2_xor2_1", ("A", "B")),
    ("flop", "sg13g2_sdfrbpq_1", ("D", "SCD", "SCE", "CLK", "RESET_B")),
    ("diode", "sg13g2_antennanp", ()),
)
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
CELLS_PER_GROUP = len(GROUP) + -(-sum(len(pins) for _, _, pins in GROUP) // TIE_FANOUT)
SHARE = 0.02

# Rows kept free of spares around the SRAMs, in um: the halos of the floorplan
SRAM_HALO_PIN_SIDE = 40.0
SRAM_HALO_OTHER = 10.0


def regions(block):
    """The band and the south edge channel, as named boxes in dbu, found from the partitions and the core.

    The west and east edge channels are 24 um wide with a TopMetal1 stripe pair in their middle, which leaves 8.3 um
    of row either side: too short for the group's 16.8 um flop, so their share goes to the south channel.
    """
    core = block.getCoreArea()
    parts = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "cbg_part"]
    west = min(box.xMin() for box in parts)
    east = max(box.xMax() for box in parts)
    south = min(box.yMin() for box in parts)
    north = max(box.yMax() for box in parts)
    return {
        "band": (core.xMin(), north, core.xMax(), core.yMax()),
        "south channel": (west, core.yMin(), east, south),
    }


def sram_keep_outs(block):
    """The SRAMs with their halos, pins facing south."""
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("RM_IHPSG13"):
            box = inst.getBBox()
            boxes.append((box.xMin() - int(SRAM_HALO_OTHER * dbu), box.yMin() - int(SRAM_HALO_PIN_SIDE * dbu),
                          box.xMax() + int(SRAM_HALO_OTHER * dbu), box.yMax() + int(SRAM_HALO_OTHER * dbu)))
    return boxes


def anchors(region_name, box, count):
    """Evenly spread group centres inside a region: two lines along the band, one along each channel."""
    x1, y1, x2, y2 = box
    points = []
    if region_name == "band":
        per_line = -(-count // 2)
        for line, fraction in enumerate((0.2, 0.45)):
            for index in range(min(per_line, count - line * per_line)):
                points.append((x1 + (x2 - x1) * (index + 0.5) // per_line, y1 + int((y2 - y1) * fraction)))
    elif x2 - x1 < y2 - y1:
        for index in range(count):
            points.append(((x1 + x2) // 2, y1 + (y2 - y1) * (index + 0.5) // count))
    else:
        for index in range(count):
            points.append((x1 + (x2 - x1) * (index + 0.5) // count, (y1 + y2) // 2))
    return [(int(x), int(y)) for x, y in points]


def connect_supplies(block, inst):
    """Join the cell's power and ground pins to VDD and VSS."""
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = block.findNet("VDD" if kind == "POWER" else "VSS")
            if net is None:
                raise RuntimeError(f"no {'VDD' if kind == 'POWER' else 'VSS'} net for {inst.getName()}/{iterm.getMTerm().getName()}")
            iterm.connect(net)


def add_groups(block, sites, top_cells, log):
    """Place spare groups, about SHARE of the top's cells, half in the band and half along the south channel."""
    db = block.getDb()
    groups = max(4, round(SHARE * top_cells / CELLS_PER_GROUP))
    boxes = regions(block)
    counts = {"band": groups - groups // 2, "south channel": groups // 2}
    log(f"spares: {groups} groups of {CELLS_PER_GROUP} cells for {top_cells} top cells "
        f"({', '.join(f'{name} {count}' for name, count in counts.items())})")

    placed = []
    number = 0
    for region_name, count in counts.items():
        box = boxes[region_name]
        for x, y in anchors(region_name, box, count):
            prefix = f"spare_{number:02d}"
            number += 1

            # Create the group's cells beside its centre
            cells = []
            for kind, master_name, pins in GROUP:
                inst = odb.dbInst_create(block, db.findMaster(master_name), f"{prefix}_{kind}")
                if not sites.place(inst, x, y, reach_um=150.0, region=box):
                    raise RuntimeError(f"no free site for {inst.getName()} in the {region_name}")
                cells.append((inst, pins))
                placed.append((region_name, kind, inst))

            # Tie every input low, at most TIE_FANOUT inputs per tie cell
            inputs = [inst.findITerm(pin) for inst, pins in cells for pin in pins]
            for tie_index in range(0, len(inputs), TIE_FANOUT):
                tie = odb.dbInst_create(block, db.findMaster(TIE_MASTER), f"{prefix}_tie_{tie_index // TIE_FANOUT}")
                if not sites.place(tie, x, y, reach_um=150.0, region=box):
                    raise RuntimeError(f"no free site for {tie.getName()} in the {region_name}")
                net = odb.dbNet_create(block, f"{prefix}_tie_net_{tie_index // TIE_FANOUT}")
                tie.findITerm("L_LO").connect(net)
                for iterm in inputs[tie_index:tie_index + TIE_FANOUT]:
                    iterm.connect(net)
                cells.append((tie, ()))
                placed.append((region_name, "tie", tie))

            # Join the supply pins, then keep the group as it is from now on
            # global_connect passes over dont_touch cells, so the pins are joined here.
            for inst, pins in cells:
                connect_supplies(block, inst)
                inst.setDoNotTouch(True)
    return placed
