# Chip pinout from the final database

import argparse
import csv
import io
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PAD_TYPES = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")
SIDE_ORDER = "NESW"
HEADER = ["Pad", "Signal", "Dir", "Cell", "Side", "x (um)", "y (um)", "Supply", "Test mode"]
SUPPLY_KIND = {"VDD": "core", "VSS": "core", "IOVDD": "pad ring", "IOVSS": "pad ring"}

# Pad use in test mode, from the pad ring's test muxes (rtl/cbg_pads.sv), the partitions' chain ports in
# rtl/cbg_chip.sv and the top's two chains (flow/chip/scan.py)
TEST_FUNCTION = {
    "OSC_IN": "unused, SCAN_CLK clocks the core",
    "CLK_WAKE": "unused, SCAN_CLK clocks the wake domain",
    "SCK": "unused, SCAN_CLK clocks the SPI domain",
    "RST_N": "resets every domain directly",
    "CS_N": "always-on chain scan input",
    "OSC_EN": "always-on chain scan output",
    "MOSI": "core chain scan input",
    "MISO": "core chain scan output",
    "SCAN_CLK": "scan clock",
    "SCAN_EN": "scan enable",
    "TEST_MODE": "selects test mode when high",
    "RxD[0]": "partition 0 scan input",
    "TxD[0]": "partition 0 scan output",
    "RxD[4]": "partition 1 scan input",
    "TxD[4]": "partition 1 scan output",
    "RxD[8]": "partition 2 scan input",
    "TxD[8]": "partition 2 scan output",
    "RxD[12]": "partition 3 scan input",
    "TxD[12]": "partition 3 scan output",
}
BRANCH_PORT = re.compile(r"^(RxD|TxD|TxEN_N)\[(\d+)\]$")


class Failure(Exception):
    pass


def test_function(signal, supply_pad):
    """The pad's use in test mode, from the table above."""
    if supply_pad:
        return ""
    if signal in TEST_FUNCTION:
        return TEST_FUNCTION[signal]
    match = BRANCH_PORT.match(signal)
    if match and int(match.group(2)) < 16:
        return "functional"
    raise Failure(f"no test-mode use is listed for {signal}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def side_of(block, box):
    """The die edge nearest to a box, as N, E, S or W."""
    die = block.getDieArea()
    distances = {
        "N": die.yMax() - box.yMax(),
        "E": die.xMax() - box.xMax(),
        "S": box.yMin() - die.yMin(),
        "W": box.xMin() - die.xMin(),
    }
    return min(distances, key=distances.get)


def supply_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise Failure(f"{inst.getName()} has no net on {pin}")
    return iterm.getNet().getName()


def pad_rows(block):
    """One row per pad of the placed chip, in pinout order."""
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in PAD_TYPES:
            continue
        name = inst.getName()
        bond = block.findInst(f"IO_BOND_{name}")
        if bond is None:
            raise Failure(f"{name} has no bond pad")
        box = bond.getBBox()
        x = um(block, box.xMin() + box.xMax()) / 2
        y = um(block, box.yMin() + box.yMax()) / 2

        # Find the port or the supply that the pad carries
        pad_pin = inst.findITerm("pad")
        if pad_pin is not None:
            net = pad_pin.getNet()
            ports = list(net.getBTerms()) if net is not None else []
            if len(ports) != 1:
                raise Failure(f"{name} reaches {len(ports)} ports")
            signal = ports[0].getName()
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[ports[0].getIoType()]
            supply = f"{supply_net(inst, 'iovdd')}/{supply_net(inst, 'iovss')}"
            supply_pad = False
        else:
            match = re.match(r"sg13g2_IOPad(IOVdd|IOVss|Vdd|Vss)$", master.getName())
            if match is None:
                raise Failure(f"{name} is a {master.getName()}, with no pad pin and no known supply")
            signal = supply_net(inst, match.group(1).lower())
            if signal not in SUPPLY_KIND:
                raise Failure(f"{name} carries {signal}, which is no chip supply")
            direction = "supply"
            supply = f"{signal} ({SUPPLY_KIND[signal]})"
            supply_pad = True
        rows.append({
            "Pad": name,
            "Signal": signal,
            "Dir": direction,
            "Cell": master.getName(),
            "Side": side_of(block, inst.getBBox()),
            "x (um)": f"{x:.2f}",
            "y (um)": f"{y:.2f}",
            "Supply": supply,
            "Test mode": test_function(signal, supply_pad),
        })

    # Order by side, then west to east or south to north
    def position(row):
        along = float(row["x (um)"]) if row["Side"] in "NS" else float(row["y (um)"])
        return SIDE_ORDER.index(row["Side"]), along
    return sorted(rows, key=position)


def read_table(path):
    """Rows of the csv-table in a pinout document."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. csv-table::"]
    if len(starts) != 1:
        raise Failure(f"{path} holds {len(starts)} csv-tables, not one")
    header = None
    body = []
    for line in lines[starts[0] + 1:]:
        text = line.strip()
        if text.startswith(":header:"):
            header = next(csv.reader([text[len(":header:"):]], skipinitialspace=True))
        elif text.startswith(":"):
            continue
        elif text:
            if not line.startswith("   "):
                break
            body.append(text)
        elif body:
            break
    if header != HEADER:
        raise Failure(f"{path} has the header {header}, not {HEADER}")
    rows = []
    for number, fields in enumerate(csv.reader(body), 1):
        if len(fields) != len(HEADER):
            raise Failure(f"{path} row {number} has {len(fields)} fields, not {len(HEADER)}")
        rows.append(dict(zip(HEADER, fields)))
    return rows


def write_document(block, rows, run, database, path):
    die = block.getDieArea()
    supplies = sum(1 for row in rows if row["Dir"] == "supply")
    text = io.StringIO()
    writer = csv.writer(text, quoting=csv.QUOTE_ALL, lineterminator="\n")
    for row in rows:
        writer.writerow([row[field] for field in HEADER])
    table = "".join(f"   {line}\n" for line in text.getvalue().splitlines())
    header = ", ".join(f'"{field}"' for field in HEADER)
    summary = (f"The chip has {len(rows)} pads in run {run}: {len(rows) - supplies} signal pads and {supplies} supply "
               f"pads, on a die of {um(block, die.dx()):,.2f} x {um(block, die.dy()):,.2f} um. Each row gives the pad "
               "instance, the chip port or supply that its bond pad carries, and the bond-pad centre measured from the "
               "south-west corner of the die. The pads are listed by side, north and south from west to east, east and "
               "west from south to north.")
    supplies_text = ("Every signal pad drives or receives on the IOVDD/IOVSS ring and meets the core on VDD/VSS. The last "
                     "column gives the pad's use while TEST_MODE is high. A pad marked functional is in no scan chain "
                     "and keeps its functional connection.")
    document = "\n".join([
        f".. Generated by scripts/pinout.py from the final database of run {run} ({database}). "
        "Regenerate it with make pinout and PINOUT_RUN set to the run.",
        "",
        "Ilvaite-CBG pinout",
        "==================",
        "",
        textwrap.fill(summary, 100),
        "",
        textwrap.fill(supplies_text, 100),
        "",
        ".. csv-table::",
        f"   :header: {header}",
        "   :widths: 22 10 6 18 5 8 8 14 26",
        "",
        table,
    ])
    with open(path, "w") as handle:
        handle.write(document)


def main():
    parser = argparse.ArgumentParser(description="write the chip pinout from its final database")
    parser.add_argument("--database", default="build/cbg_chip/6_final.odb")
    parser.add_argument("--run", required=True, help="the run that built the database, for example chip-24")
    parser.add_argument("--out", default="doc/pinout.rst")
    arguments = parser.parse_args()

    import odb
    path = os.path.join(ROOT, arguments.database)
    if not os.path.isfile(path):
        raise Failure(f"{arguments.database} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise Failure(f"{arguments.database} holds no design")
    print(f"pinout: read {arguments.database} ({block.getName()})", flush=True)

    rows = pad_rows(block)
    counts = {side: sum(1 for row in rows if row["Side"] == side) for side in SIDE_ORDER}
    print("pinout: " + ", ".join(f"{side} {count}" for side, count in counts.items()) + f" pads, {len(rows)} in all")
    write_document(block, rows, arguments.run, arguments.database, os.path.join(ROOT, arguments.out))
    print(f"pinout: wrote {arguments.out} for run {arguments.run}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"pinout: FAIL ({failure})")
        sys.exit(1)
