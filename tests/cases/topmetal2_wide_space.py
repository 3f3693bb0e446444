# Layouts for the TopMetal2 wide-line spacing check (TM2.bR)
#
# Writes one GDS for each case into the given folder, and a list of the cases with the number of markers that
# scripts/check_topmetal2_wide_space.py must report on each. Boxes are x1 y1 x2 y2 in um on TopMetal2 (134/0), or on
# the GDS layer that a fifth number names.

import os
import sys

import klayout.db as db

CASES = {
    # name: (expected markers, boxes)
    "wide_pair_4um": (1, [(0, 0, 100, 8), (0, 12, 100, 20)]),
    "wide_beside_narrow": (1, [(0, 0, 100, 8), (0, 12, 100, 15)]),
    "finger_notch_3um": (1, [(0, 0, 40, 60), (0, 60, 83, 70), (43, 0, 83, 60)]),
    # a 7 um line drawn as two overlapping 4 um boxes, as a strap and its via metal are, beside a 3 um line
    "wide_from_two_boxes": (1, [(0, 0, 100, 4), (0, 3, 100, 7), (0, 11, 100, 14)]),
    "wide_pair_4_99um_run_51um": (1, [(0, 0, 51, 8), (0, 12.99, 51, 20.99)]),
    "wide_pair_5um": (0, [(0, 0, 100, 8), (0, 13, 100, 21)]),
    "wide_pair_run_50um": (0, [(0, 0, 50, 8), (0, 12, 50, 20)]),
    "narrow_pair_4um": (0, [(0, 0, 100, 4.9), (0, 8.9, 100, 13.8)]),
    # the kit's rule leaves out TopMetal2 under the inductor layer (IND, 27/0)
    "wide_pair_4um_inductor": (0, [(0, 0, 100, 8), (0, 12, 100, 20), (-5, 10, 105, 25, 27)]),
}

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, "cases.txt"), "w") as listing:
    for name, (expected, boxes) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("cbg_chip")
        for box in boxes:
            number = box[4] if len(box) > 4 else 134
            cell.shapes(layout.layer(number, 0)).insert(db.DBox(*box[:4]))
        layout.write(os.path.join(folder, f"{name}.gds"))
        listing.write(f"{name} {expected}\n")
print(f"topmetal2_wide_space: wrote {len(CASES)} cases to {folder}")
