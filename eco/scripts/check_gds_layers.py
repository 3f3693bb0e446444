# GDS difference by layer

import argparse
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

STARTED = time.time()
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
LABEL = "label"

# Both layouts are read once and shared with the workers by fork.
LAYOUTS = {}


def report(message):
    print(f"check_gds_layers: {message} ({time.time() - STARTED:.0f} s)", flush=True)


def fail(message):
    print(f"check_gds_layers: FAIL ({message})", flush=True)
    sys.exit(1)


def read_layout(role, path):
    if not os.path.isfile(path):
        fail(f"{role} {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{role} {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} {path} has {len(tops)} top cells, expected one")
    report(f"read {role} {path}, top cell {tops[0].name}, {layout.cells()} cells")
    return layout


def kit_layer_names(path):
    if not os.path.isfile(path):
        fail(f"layer properties {path} are missing")
    names = {}
    try:
        entries = list(ElementTree.parse(path).iter("properties"))
    except ElementTree.ParseError as error:
        fail(f"{path} cannot be read: {error}")
    for entry in entries:
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names[(int(source.group(1)), int(source.group(2)))] = entry.findtext("name").strip()
    if not names:
        fail(f"{path} names no layer")
    return names


def allowed_matcher(entries, names):
    """Return a test of (layer, datatype) for the --allow entries, which may be names or numbers."""
    bases = {name.split(".")[0] for name in names.values()}
    numbers = []
    named = set()
    for entry in entries:
        number = re.fullmatch(r"(\d+)(?:/(\d+))?", entry)
        if number:
            numbers.append((int(number.group(1)), None if number.group(2) is None else int(number.group(2))))
        elif entry in bases or entry in names.values():
            named.add(entry)
        else:
            fail(f"--allow names {entry}, which is no layer of the kit")

    def allowed(key):
        name = names.get(key, "")
        if name in named or name.split(".")[0] in named:
            return True
        return any(key[0] == layer and datatype in (None, key[1]) for layer, datatype in numbers)

    return allowed


def has_labels(layout, key):
    index = layout.find_layer(*key)
    return any(next(iter(layout.cell(cell).shapes(index).each(db.Shapes.STexts)), None) is not None
               for cell in range(layout.cells()))


def compare(keys, labelled):
    """XOR each layer of the base against the ECO in one deep shape store."""
    base = LAYOUTS["base"]
    eco = LAYOUTS["eco"]
    store = db.DeepShapeStore()
    store.threads = 1
    top = {"base": base.top_cell(), "eco": eco.top_cell()}

    # Build every region before the first XOR
    # The store maps the ECO's cells onto the base's by geometry, which takes seconds, and maps again after any new
    # region has changed its copies. Building all regions first keeps that to one mapping per worker.
    # Labels become 2 x 2 dbu boxes that carry their string, so that a label renamed in place is found too.
    entries = []
    rows = []
    for key in keys:
        try:
            entry = {"key": key}
            for role, layout in LAYOUTS.items():
                shapes = top[role].begin_shapes_rec(layout.find_layer(*key))
                entry[role] = db.Region(shapes, store)
                if key in labelled:
                    entry[role + " labels"] = db.Texts(shapes, store).polygons(1, LABEL)
            entries.append(entry)
        except RuntimeError as error:
            rows.append({"key": key, "error": str(error).splitlines()[0]})
    report(f"worker {os.getpid()}: {len(entries)} layers read into the deep store")

    # XOR the polygons and compare the labels with their strings
    for entry in entries:
        key = entry["key"]
        try:
            difference = entry["base"] ^ entry["eco"]
            row = {"key": key, "polygons": difference.count(), "area": difference.area(), "labels": 0}
            box = difference.bbox()
            if key in labelled:
                constraint = db.Region.SamePropertiesConstraint
                moved = entry["base labels"].not_(entry["eco labels"], constraint)
                moved += entry["eco labels"].not_(entry["base labels"], constraint)
                row["labels"] = moved.count()
                box += moved.bbox()
            row["box"] = box
        except RuntimeError as error:
            row = {"key": key, "error": str(error).splitlines()[0]}
        rows.append(row)
    report(f"worker {os.getpid()}: {len(rows)} layers compared")
    return rows


def split(keys, jobs):
    """Share the layers between the workers by their shape count, largest first."""
    def weight(key):
        return sum(layout.cell(index).shapes(layout.find_layer(*key)).size()
                   for layout in LAYOUTS.values() for index in range(layout.cells()))

    groups = [[] for _ in range(jobs)]
    loads = [0] * jobs
    for key in sorted(keys, key=weight, reverse=True):
        lightest = loads.index(min(loads))
        groups[lightest].append(key)
        loads[lightest] += weight(key) + 1
    return [group for group in groups if group]


def format_table(rows, names, allowed, dbu):
    header = f"{'Layer':20s} {'L/D':8s} {'Polygons':>9s} {'Labels':>7s} {'Area (um2)':>14s}  {'Bounding box (um)':42s} Result"
    lines = [header, "-" * len(header)]
    for row in rows:
        key = row["key"]
        name = names.get(key, "-")
        number = f"{key[0]}/{key[1]}"
        if "error" in row:
            lines.append(f"{name:20s} {number:8s} {'':>9s} {'':>7s} {'':>14s}  {'':42s} not compared: {row['error']}")
            continue
        if row["polygons"] == 0 and row["labels"] == 0:
            result = "same"
            box = "-"
        else:
            result = "differs, allowed" if allowed(key) else "differs, NOT ALLOWED"
            box = row["box"].to_dtype(dbu)
            box = f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"
        area = row["area"] * dbu * dbu
        lines.append(f"{name:20s} {number:8s} {row['polygons']:9d} {row['labels']:7d} {area:14.3f}  {box:42s} {result}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files of one top cell layer by layer, and fail on any "
                                                 "difference outside the allowed layers")
    parser.add_argument("--base", required=True, help="GDS of the released design")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that the ECO may change: kit names (Metal3, Metal3.filler) or numbers (30, 30/22), "
                             "separated by spaces or commas")
    parser.add_argument("--report", help="file for the table and the verdict")
    parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_LAYERS),
                        help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--jobs", type=int, default=3, help="worker processes, one thread each")
    arguments = parser.parse_args()

    # Read the layer names and the allowed layers
    names = kit_layer_names(arguments.layer_properties)
    entries = [entry for item in arguments.allow for entry in item.replace(",", " ").split()]
    allowed = allowed_matcher(entries, names)
    report(f"{len(names)} layer names from {arguments.layer_properties}; allowed to differ: {' '.join(entries) or 'none'}")

    # Read both layouts and check that they can be compared
    base = read_layout("base", arguments.base)
    eco = read_layout("eco", arguments.eco)
    if base.top_cell().name != eco.top_cell().name:
        fail(f"top cells differ: {base.top_cell().name} in the base, {eco.top_cell().name} in the ECO")
    if abs(base.dbu - eco.dbu) > 1e-9:
        fail(f"database units differ: {base.dbu} um in the base, {eco.dbu} um in the ECO")

    # Give each layout every layer of the other, empty where it has none
    keys = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        fail("neither file has a layer")
    for layout in (base, eco):
        for key in keys:
            if layout.find_layer(*key) is None:
                layout.layer(*key)
    LAYOUTS["base"] = base
    LAYOUTS["eco"] = eco

    # Compare the layers in worker processes
    labelled = {key for key in keys if has_labels(base, key) or has_labels(eco, key)}
    groups = split(keys, max(1, arguments.jobs))
    report(f"comparing {len(keys)} layers in {len(groups)} workers")
    rows = []
    try:
        with concurrent.futures.ProcessPoolExecutor(len(groups), mp_context=multiprocessing.get_context("fork")) as pool:
            for done in concurrent.futures.as_completed([pool.submit(compare, group, labelled) for group in groups]):
                rows += done.result()
                report(f"{len(rows)} of {len(keys)} layers compared")
    except Exception as error:
        fail(f"a worker stopped: {type(error).__name__}: {error}")
    compared = {row["key"] for row in rows}
    for key in keys - compared:
        rows.append({"key": key, "error": "no result"})
    rows.sort(key=lambda row: row["key"])

    # Judge the differences
    failed = [row for row in rows if "error" in row]
    changed = [row for row in rows if "error" not in row and (row["polygons"] or row["labels"])]
    refused = [row for row in changed if not allowed(row["key"])]

    def listing(selected):
        return ", ".join(f"{names.get(row['key'], '-')} {row['key'][0]}/{row['key'][1]}" for row in selected)

    if failed:
        verdict = f"FAIL ({len(failed)} of {len(rows)} layers could not be compared: {listing(failed)})"
    elif refused:
        verdict = f"FAIL ({len(refused)} of {len(rows)} layers differ outside --allow: {listing(refused)})"
    elif changed:
        verdict = f"PASS ({len(changed)} of {len(rows)} layers differ, all allowed: {listing(changed)})"
    else:
        verdict = f"PASS (no difference on any of {len(rows)} layers)"

    # Print the table and write the report
    lines = [f"base {arguments.base}", f"eco  {arguments.eco}", f"top cell {base.top_cell().name}",
             f"allowed: {' '.join(entries) or 'none'}", ""]
    lines += format_table(rows, names, allowed, base.dbu)
    lines += ["", f"check_gds_layers: {verdict}"]
    print("\n".join(lines[4:-1]), flush=True)
    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            fail(f"report {arguments.report} cannot be written: {error}")
        report(f"wrote {arguments.report}")
    print(f"check_gds_layers: {verdict}", flush=True)
    sys.exit(1 if failed or refused else 0)


if __name__ == "__main__":
    main()
