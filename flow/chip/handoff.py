#!/usr/bin/env python3
# Hand-off folder check

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PARTITIONS = 4
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
PAD_LAYER = "TopMetal2"
FILL_DATATYPE = 22


class Failure(Exception):
    pass


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def lef_macro(path):
    """Size and pin layers of the single macro in a LEF abstract."""
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if size is None:
        raise Failure(f"{os.path.basename(path)} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        layers = set()
        current = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]) and current is not None:
                layers.add(current)
        pins[match.group(1)] = layers
    return (float(size.group(1)), float(size.group(2))), pins


def module_ports(text, module):
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if match is None:
        raise Failure(f"no module {module}")
    return {name.strip() for name in match.group(1).split(",") if name.strip()}


def check_netlists(folder, errors):
    chip = read_text(os.path.join(folder, "cbg_chip.v"))
    part = read_text(os.path.join(folder, "cbg_part.v"))
    ports = module_ports(chip, "cbg_chip")
    instances = re.findall(r"^\s*cbg_part\s+(\S+)\s*\(", chip, re.MULTILINE)
    if len(instances) != PARTITIONS:
        errors.append(f"cbg_chip.v instantiates cbg_part {len(instances)} times, not {PARTITIONS}")
    try:
        module_ports(part, "cbg_part")
    except Failure:
        errors.append("cbg_part.v does not define module cbg_part")
    print(f"handoff: cbg_chip.v has {len(ports)} port buses and cbg_part {', '.join(instances)}", flush=True)
    return ports


def check_lef(folder, ports, errors):
    (width, height), pins = lef_macro(os.path.join(folder, "cbg_chip.lef"))
    buses = {re.sub(r"\[\d+\]$", "", name) for name in pins}
    missing = sorted((ports | SUPPLIES) - buses)
    extra = sorted(buses - ports - SUPPLIES)
    if missing:
        errors.append(f"cbg_chip.lef has no pin for {', '.join(missing)}")
    if extra:
        errors.append(f"cbg_chip.lef has pins that are no port: {', '.join(extra)}")
    off_pad = sorted(name for name, layers in pins.items() if layers != {PAD_LAYER})
    if off_pad:
        errors.append(f"cbg_chip.lef pins not on {PAD_LAYER} alone: "
                      + ", ".join(f"{name} ({' '.join(sorted(pins[name])) or 'no shape'})" for name in off_pad[:5]))
    print(f"handoff: cbg_chip.lef is {width:g} x {height:g} um with {len(pins)} pins", flush=True)
    return width, height


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index).size()
        if shapes:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = shapes
    return counts


def check_gds(folder, die, errors):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Failure("the klayout Python module is not installed")

    # Read both layouts
    chip = kdb.Layout()
    chip.read(os.path.join(folder, "cbg_chip.gds"))
    part = kdb.Layout()
    part.read(os.path.join(folder, "cbg_part.gds"))
    tops = chip.top_cells()
    if len(tops) != 1 or tops[0].name != "cbg_chip":
        raise Failure(f"cbg_chip.gds has top cells {[cell.name for cell in tops]}, not cbg_chip alone")
    top = tops[0]
    part_tops = part.top_cells()
    if len(part_tops) != 1 or part_tops[0].name != "cbg_part":
        raise Failure(f"cbg_part.gds has top cells {[cell.name for cell in part_tops]}, not cbg_part alone")

    # Check the die outline, which only the seal ring reaches
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - die[0]) > 0.001 or abs(box.top - die[1]) > 0.001:
        errors.append(f"cbg_chip.gds spans {box}, not the die 0 0 {die[0]:g} {die[1]:g} with its seal ring")

    # Check the fill in the top cell
    fill = sum(count for (layer, datatype), count in layer_counts(chip, top).items() if datatype == FILL_DATATYPE)
    if fill == 0:
        errors.append(f"cbg_chip.gds has no fill shapes (datatype {FILL_DATATYPE}) in its top cell")

    # Compare the merged partition with its own GDS
    merged = chip.cell("cbg_part")
    placed = [inst for inst in top.each_inst() if inst.cell.name == "cbg_part"]
    if merged is None or len(placed) != PARTITIONS:
        errors.append(f"cbg_chip.gds places cbg_part {len(placed)} times, not {PARTITIONS}")
        return
    reference = part_tops[0]
    if merged.bbox() != reference.bbox() or merged.child_cells() != reference.child_cells():
        errors.append(f"cbg_part in cbg_chip.gds ({merged.bbox()}, {merged.child_cells()} child cells) differs from "
                      f"cbg_part.gds ({reference.bbox()}, {reference.child_cells()} child cells)")
    elif layer_counts(chip, merged) != layer_counts(part, reference):
        errors.append("cbg_part in cbg_chip.gds has other shapes than cbg_part.gds")
    print(f"handoff: cbg_chip.gds holds {len(placed)} cbg_part of {merged.child_cells()} child cells, "
          f"{fill:,} fill shapes, outline {box.width():g} x {box.height():g} um", flush=True)


def check_text_views(folder, names, errors):
    for name in names:
        path = os.path.join(folder, name)
        if name.endswith(".sdc") and "create_clock" not in read_text(path):
            errors.append(f"{name} creates no clock")
        if name.endswith(".spef"):
            with open(path, errors="replace") as handle:
                header = handle.read(4096)
            design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', header, re.MULTILINE)
            expected = name.split("_")[0] + "_" + name.split("_")[1]
            if design is None or design.group(1) != expected:
                errors.append(f"{name} is not a SPEF of {expected}")


def main():
    parser = argparse.ArgumentParser(description="check the hand-off folder and list its files")
    parser.add_argument("folder")
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()
    folder = os.path.join(ROOT, arguments.folder)

    # Require every view
    empty = []
    for name in arguments.names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            empty.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            empty.append(f"{name} is empty")
    for name in ("cbg_chip.gds", "cbg_part.gds", "cbg_chip.lef", "cbg_chip.v", "cbg_part.v"):
        if name not in arguments.names:
            empty.append(f"the list names no {name}")
    if empty:
        raise Failure("; ".join(empty))

    # Check the contents
    errors = []
    ports = check_netlists(folder, errors)
    die = check_lef(folder, ports, errors)
    check_gds(folder, die, errors)
    check_text_views(folder, arguments.names, errors)
    if errors:
        for error in errors:
            print(f"handoff: {error}")
        raise Failure(f"{len(errors)} problems")

    # List the folder
    print(f"handoff: {len(arguments.names)} files in {arguments.folder}")
    for name in arguments.names:
        print(f"  {os.path.getsize(os.path.join(folder, name)):>13,}  {name}")
    print("handoff: PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"handoff: FAIL ({failure})")
        sys.exit(1)
    except Exception as error:
        print(f"handoff: FAIL (unexpected {type(error).__name__}: {error})")
        sys.exit(1)
