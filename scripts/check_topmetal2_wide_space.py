# TopMetal2 wide-line spacing (the kit's rule TM2.bR)
#
# The rule: TopMetal2 lines stand at least TM2_bR apart where at least one of them is wider than TM2_bR_w and they run
# side by side for more than TM2_bR_cr (5.0, 5.0 and 50.0 um in the kit's rule values). The sign-off command's layout
# check does not report it, and the kit's own deck reports nothing on a plain pair of 8 um lines 4 um apart over
# 100 um (tests/cases/topmetal2_wide_space.py writes that layout), so this check measures the rule itself.
#
# Wide parts are TopMetal2 opened by half the width (shrunk and grown again), as in the kit's deck. Every edge of the
# merged layer that lies on a wide part's outline is paired with every facing edge of the layer, notches included,
# closer than the space, with a projected run of more than the run length. Each marker is written to the report
# with its centre, gap and run.

import argparse
import json
import os
import sys

import klayout.db as db

RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def fail(message):
    print(f"check_topmetal2_wide_space: FAIL ({message})")
    sys.exit(1)


parser = argparse.ArgumentParser(description="check the kit's TopMetal2 wide-line spacing rule (TM2.bR) on a GDS")
parser.add_argument("gds")
parser.add_argument("--top", default="cbg_chip", help="top cell")
parser.add_argument("--report", help="file for the markers, one a line")
arguments = parser.parse_args()

# Read the rule's values from the kit
kit = os.environ.get("PDK_ROOT")
if not kit:
    fail("PDK_ROOT is not set")
rules_path = os.path.join(kit, RULES)
if not os.path.isfile(rules_path):
    fail(f"the kit's rule values {rules_path} are missing")
with open(rules_path) as handle:
    rules = json.load(handle).get("drc_rules", {})
try:
    space = float(rules["TM2_bR"])
    width = float(rules["TM2_bR_w"])
    run = float(rules["TM2_bR_cr"])
except (KeyError, TypeError, ValueError) as error:
    fail(f"the kit's rule values lack TM2_bR, TM2_bR_w or TM2_bR_cr ({error})")

# Read the layout
if not os.path.isfile(arguments.gds):
    fail(f"{arguments.gds} is missing")
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    fail(f"{arguments.gds} has no cell {arguments.top}")
dbu = layout.dbu


def layer(number):
    index = layout.find_layer(*number)
    return None if index is None else db.Region(top.begin_shapes_rec(index))


metal = layer(TOPMETAL2)
if metal is None or metal.is_empty():
    fail(f"{arguments.top} holds no TopMetal2 shape")
inductor = layer(INDUCTOR)
if inductor is not None:
    metal = metal - inductor
metal.merge()
print(f"check_topmetal2_wide_space: read {arguments.gds} ({arguments.top}), {metal.count()} TopMetal2 polygons; "
      f"TM2.bR {space} um beside lines wider than {width} um over runs of more than {run} um", flush=True)

# Pair the wide parts' edges with the facing edges of the layer
half = round(width / 2.0 / dbu)
wide = metal.sized(-half).sized(half)
edges = metal.edges()
wide_edges = edges & wide.edges()
pairs = wide_edges.separation_check(edges, round(space / dbu), False, db.Metrics.Projection, None,
                                    round(run / dbu) + 1, None)

# A gap between two wide lines is found from both sides: keep one marker for each gap
markers = {}
for pair in pairs.each():
    first, second = sorted([(pair.first.p1.x, pair.first.p1.y, pair.first.p2.x, pair.first.p2.y),
                            (pair.second.p1.x, pair.second.p1.y, pair.second.p2.x, pair.second.p2.y)])
    box = pair.bbox()
    key = (box.left, box.bottom, box.right, box.top)
    if key in markers:
        continue
    gap = pair.distance() * dbu
    length = min(pair.first.length(), pair.second.length()) * dbu
    markers[key] = (box.center().x * dbu, box.center().y * dbu, gap, length)

lines = [f"TM2.bR at ({x:.2f}, {y:.2f}): space {gap:.3f} um over a run of {length:.2f} um"
         for x, y, gap, length in sorted(markers.values(), key=lambda marker: (marker[1], marker[0]))]
if arguments.report:
    with open(arguments.report, "w") as handle:
        handle.write(f"# TM2.bR markers of {arguments.gds} ({arguments.top}), written by scripts/check_topmetal2_wide_space.py\n")
        handle.writelines(line + "\n" for line in lines)
for line in lines[:20]:
    print(f"  {line}")
if len(lines) > 20:
    print(f"  and {len(lines) - 20} more")
print(f"check_topmetal2_wide_space: {wide.count()} wide parts, {len(lines)} markers")
if lines:
    fail(f"{len(lines)} TM2.bR markers")
print("check_topmetal2_wide_space: PASS")
