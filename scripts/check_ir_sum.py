#!/usr/bin/env python3
# Static IR drop summed over both levels

import argparse
import csv
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
SUPPLY_MV = 1200.0
LIMIT_PCT = 3.0
ITEM = re.compile(r"([-+\d.eE]+) % \(at most ([\d.]+)\), ([-+\d.eE]+) mV at (.*)")


class Failure(Exception):
    pass


def relative(path):
    return os.path.relpath(path, ROOT)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_level(run_dir, name, database=None):
    """Worst drop per net from one sign-off run, after checking that it judged the current database."""
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"{name}: {relative(path)} is missing, so the level's IR drop is unknown")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{name}: cannot read {relative(path)} ({error})")
    print(f"check_ir_sum: {name}: {relative(path)}, verdict {report.get('verdict')}", flush=True)

    # Refuse a run made on another database
    for input_path, recorded in report.get("inputs", {}).items():
        if not input_path.endswith(".odb"):
            continue
        current = os.path.join(ROOT, input_path)
        if not os.path.isfile(current):
            raise Failure(f"{name}: {input_path}, which the run judged, no longer exists")
        if digest(current) != recorded:
            raise Failure(f"{name}: {input_path} has changed since the run, so its IR figures are stale")

    # Refuse a run that judged another database than the one checked
    if database is not None:
        if not os.path.isfile(database):
            raise Failure(f"{name}: {relative(database)} is missing")
        if digest(database) not in report.get("inputs", {}).values():
            raise Failure(f"{name}: {relative(run_dir)} did not judge {relative(database)}")

    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{name}: the run has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if match is None:
            raise Failure(f"{name}: cannot read the ir item {item['name']}: {item.get('text')!r}")
        drops[item["name"][5:]] = (float(match.group(1)), float(match.group(3)), match.group(4))
    if not drops:
        raise Failure(f"{name}: the ir check ({check.get('status')}) gives no drop figure")
    return drops


def drop_at_partitions(run_dir, net, worst_mv):
    """The chip's drop at the partitions' supply pins, or its worst drop where they are not listed."""
    voltages = os.path.join(run_dir, "ir", f"{net}.voltage.csv")
    log = os.path.join(run_dir, "ir", f"{net}.log")
    if not (os.path.isfile(voltages) and os.path.isfile(log)):
        return worst_mv, "chip worst, no pin voltages"
    with open(log) as handle:
        supply = re.search(r"Supply voltage\s*:\s*([-+\d.eE]+)", handle.read())
    if supply is None:
        raise Failure(f"chip: no supply voltage in {relative(log)}")
    nominal = float(supply.group(1))
    drops = []
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] in PARTITIONS:
                drops.append((abs(float(row["Voltage"]) - nominal) * 1000.0, row["Instance"]))
    if not drops:
        return worst_mv, "chip worst, no partition pin listed"
    worst, instance = max(drops)
    return worst, f"at {instance} pins"


def main():
    parser = argparse.ArgumentParser(description="add the partition's and the chip's static IR drop per rail")
    parser.add_argument("--part-run", default="build/signoff/cbg_part.full")
    parser.add_argument("--chip-run", default="build/signoff/cbg_chip.full")
    parser.add_argument("--chip-database", help="database that the chip run must have judged")
    arguments = parser.parse_args()
    part_run = os.path.join(ROOT, arguments.part_run)
    chip_run = os.path.join(ROOT, arguments.chip_run)

    try:
        part = read_level(part_run, "partition")
        chip_database = os.path.join(ROOT, arguments.chip_database) if arguments.chip_database else None
        chip = read_level(chip_run, "chip", chip_database)
        if sorted(part) != sorted(chip):
            raise Failure(f"the levels report different rails, partition {sorted(part)}, chip {sorted(chip)}")

        # Add the levels per rail
        print()
        print(f"{'rail':5s} {'partition mV':>13s} {'chip mV':>8s} {'sum mV':>7s} {'sum %':>6s} {'limit %':>8s}  chip figure")
        misses = []
        for net in sorted(part):
            part_mv = part[net][1]
            chip_mv, source = drop_at_partitions(chip_run, net, chip[net][1])
            total_mv = part_mv + chip_mv
            total_pct = 100.0 * total_mv / SUPPLY_MV
            band_pct = chip[net][0]
            print(f"{net:5s} {part_mv:13.3f} {chip_mv:8.3f} {total_mv:7.3f} {total_pct:6.3f} {LIMIT_PCT:8.1f}  {source}")
            if total_pct >= LIMIT_PCT:
                misses.append(f"{net}: {total_pct:.3f}% over both levels, limit {LIMIT_PCT}%")
            if band_pct >= LIMIT_PCT:
                misses.append(f"{net}: {band_pct:.3f}% at {chip[net][2]} in the chip alone, limit {LIMIT_PCT}%")
    except Failure as failure:
        print(f"check_ir_sum: FAIL ({failure})")
        sys.exit(1)

    print()
    for miss in misses:
        print(f"check_ir_sum: miss: {miss}")
    if misses:
        print(f"check_ir_sum: FAIL ({len(misses)} miss{'es' if len(misses) > 1 else ''})")
        sys.exit(1)
    print(f"check_ir_sum: PASS (every rail under {LIMIT_PCT}% of {SUPPLY_MV / 1000:.1f} V over both levels)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"check_ir_sum: FAIL (unexpected {type(error).__name__}: {error})")
        sys.exit(1)
