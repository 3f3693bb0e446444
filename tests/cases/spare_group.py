# Chip database with one spare cell group

# Adds the cells of one spare group, unplaced, with every input tied through a tie cell and every output open.
# check_scan_shift must accept the group's register as a spare. With --open-input the register's SCE pin is
# left unconnected, so the register is no spare and lies on no chain, which check_scan_shift must reject.

import argparse

import odb

GATES = {
    "nand2": ("sg13g2_nand2_1", ("A", "B")),
    "nor2": ("sg13g2_nor2_1", ("A", "B")),
    "inv": ("sg13g2_inv_1", ("A",)),
    "and2": ("sg13g2_and2_1", ("A", "B")),
    "or2": ("sg13g2_or2_1", ("A", "B")),
    "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S")),
    "xor2": ("sg13g2_xor2_1", ("A", "B")),
}
REGISTER_INPUTS = ("D", "SCD", "SCE", "CLK", "RESET_B")

parser = argparse.ArgumentParser(description="add one spare cell group to a chip database")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--open-input", action="store_true", help="leave the spare register's SCE pin unconnected")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.source)
block = database.getChip().getBlock()


def add(master_name, name):
    master = database.findMaster(master_name)
    if master is None:
        raise SystemExit(f"spare_group: no master {master_name}")
    return odb.dbInst_create(block, master, name)


# Add the tie cells
low = odb.dbNet_create(block, "spare_case_low")
high = odb.dbNet_create(block, "spare_case_high")
add("sg13g2_tielo", "spare_case_tielo").findITerm("L_LO").connect(low)
add("sg13g2_tiehi", "spare_case_tiehi").findITerm("L_HI").connect(high)

# Tie the gates high and leave their outputs open
for name, (master, pins) in GATES.items():
    gate = add(master, f"spare_case_{name}")
    for pin in pins:
        gate.findITerm(pin).connect(high)

# Hold the register in reset with every input low
register = add("sg13g2_sdfrbpq_1", "spare_case_sdfrbpq")
for pin in REGISTER_INPUTS:
    if pin == "SCE" and arguments.open_input:
        continue
    register.findITerm(pin).connect(low)

# Put the antenna diode on the low tie net
add("sg13g2_antennanp", "spare_case_antenna").findITerm("A").connect(low)
print(f"spare_group: added {len(GATES) + 4} cells named spare_case_*"
      + (", the register's SCE pin unconnected" if arguments.open_input else ""))

odb.write_db(database, arguments.target)
print(f"spare_group: wrote {arguments.target}")
