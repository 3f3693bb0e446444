#!/usr/bin/env python3
# Recovery and removal slack of every reset release

import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = {"chip": ["func", "standby", "shift"], "part": ["func", "shift"]}
RESET_PORT = {"chip": "RST_N", "part": "rst_n"}
PARTITION_PINS = [f"u_part{index}/rst_n" for index in range(4)]
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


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


def check_database(run_dir, database, failures):
    """The run must have judged the database that the path sessions read."""
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        failures.append(f"{relative(path)} is missing")
        return
    with open(path) as handle:
        recorded = [value for name, value in json.load(handle).get("inputs", {}).items() if name.endswith(".odb")]
    if not recorded:
        failures.append(f"{relative(path)} records no database")
    elif not os.path.isfile(database):
        failures.append(f"{relative(database)} is missing")
    elif digest(database) not in recorded:
        failures.append(f"{relative(run_dir)} judged another database than {relative(database)}")


def read_listing(run_dir, mode, corner, failures):
    """Reset rows and case analysis of one mode and corner from the sign-off run's slack listing."""
    path = os.path.join(run_dir, "timing", mode, CORNERS[corner], "sta.tsv")
    rows = []
    held = set()
    if not os.path.isfile(path):
        failures.append(f"{relative(path)} is missing")
        return rows, held
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "sdc" and fields[1:3] == ["set_case_analysis", "1"]:
                held.update(name.removeprefix("ports:") for name in fields[3:])
            elif fields[0] == "slack":
                if len(fields) != 7:
                    failures.append(f"{relative(path)}:{number}: cannot read {line.strip()!r}")
                    continue
                _, _, check, _, value, end, start = fields
                rows.append((check, float(value), end, start))
    if not ended:
        failures.append(f"{relative(path)} ends early, without its end line")
    return rows, held


def collect(level, run_dir, failures):
    """Worst slack per check, reset source and corner for every mode of one level."""
    table = {}
    for mode in MODES[level]:
        for corner in CORNERS:
            rows, held = read_listing(run_dir, mode, corner, failures)
            resets = [row for row in rows if row[0] in ("recovery", "removal")]
            if level == "chip" and mode == "func":
                resets += [row for row in rows if row[2] in PARTITION_PINS and row[0] in ("setup", "hold")]
            for check, value, end, start in resets:
                key = (mode, check, end if end in PARTITION_PINS else start)
                entry = table.setdefault(key, {})
                count, worst, worst_end = entry.get(corner, (0, None, ""))
                if worst is None or value < worst:
                    worst, worst_end = value, end
                entry[corner] = (count + 1, worst, worst_end)

            # Require what each mode must show
            checks = {row[0] for row in resets}
            if mode == "shift":
                if not checks and RESET_PORT[level] not in held:
                    failures.append(f"{level} shift/{corner}: no reset check and {RESET_PORT[level]} not held by case analysis")
                continue
            for check in ("recovery", "removal"):
                if check not in checks:
                    failures.append(f"{level} {mode}/{corner}: no {check} section")
            if level == "chip" and mode == "func":
                for pin in PARTITION_PINS:
                    for check in ("setup", "hold"):
                        if not any(row[0] == check and row[2] == pin for row in resets):
                            failures.append(f"chip func/{corner}: no {check} check at {pin}")
    return table


def run_paths(level, corner, arguments):
    """Report the partition reset's release at one level and corner in an OpenSTA session."""
    environment = dict(os.environ, RESET_LEVEL=level, RESET_CORNER=corner)
    if level == "chip":
        environment.update(RESET_DATABASE=arguments.chip_database,
                           RESET_SPEF=arguments.chip_spef.format(corner=corner),
                           RESET_SDC=arguments.chip_sdc,
                           RESET_PART_LIB=arguments.part_lib.format(corner=corner))
    else:
        environment.update(RESET_DATABASE=arguments.part_database,
                           RESET_SPEF=arguments.part_spef.format(corner=corner),
                           RESET_SDC="constraints/cbg_part.func.sdc")
    log_path = os.path.join(ROOT, arguments.work, f"{level}_{corner}.log")
    print(f"reset_slack: {level} {corner}: release paths in openroad, log {relative(log_path)}", flush=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/reset_paths.tcl"]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        watchdog = threading.Timer(arguments.timeout, os.killpg, (process.pid, signal.SIGKILL))
        watchdog.start()
        process.wait()
        watchdog.cancel()
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    if process.returncode != 0:
        raise Failure(f"openroad exited with {process.returncode}, see {relative(log_path)}")
    if "reset_paths: done" not in lines:
        raise Failure(f"the path report did not finish, see {relative(log_path)}")

    # Split the report into sections and paths
    paths = {}
    section = None
    start = end = None
    for line in lines:
        if line.startswith("reset_paths: section "):
            section = line.split()[-1]
            paths[section] = []
        elif line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        elif SLACK.match(line) and section:
            paths[section].append((start, end, float(SLACK.match(line).group(1))))
    for delay in ("max", "min"):
        if not paths.get(delay):
            raise Failure(f"{level} {corner}: no {delay} path in {relative(log_path)}")
    return paths


def main():
    parser = argparse.ArgumentParser(description="list recovery and removal slack of every reset release")
    parser.add_argument("--chip-run", default="build/signoff/cbg_chip.full")
    parser.add_argument("--part-run", default="build/signoff/cbg_part.full")
    parser.add_argument("--chip-database", default="build/cbg_chip/6_final.odb")
    parser.add_argument("--chip-spef", default="build/cbg_chip/5_4_{corner}.spef")
    parser.add_argument("--chip-sdc", default="constraints/cbg_chip.sdc")
    parser.add_argument("--part-database", default="build/cbg_part/final.odb")
    parser.add_argument("--part-spef", default="build/cbg_part/final_{corner}.spef")
    parser.add_argument("--part-lib", default="build/cbg_part/cbg_part_{corner}.lib")
    parser.add_argument("--work", default="build/reset_slack")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(os.path.join(ROOT, arguments.work), exist_ok=True)
    runs = {"chip": os.path.join(ROOT, arguments.chip_run), "part": os.path.join(ROOT, arguments.part_run)}
    databases = {"chip": os.path.join(ROOT, arguments.chip_database), "part": os.path.join(ROOT, arguments.part_database)}

    # Read the sign-off runs
    failures = []
    tables = {}
    for level in ("chip", "part"):
        print(f"reset_slack: {level}: reading {relative(runs[level])}", flush=True)
        check_database(runs[level], databases[level], failures)
        tables[level] = collect(level, runs[level], failures)
    if failures:
        for failure in failures:
            print(f"reset_slack: missing: {failure}")
        print(f"reset_slack: FAIL ({len(failures)} missing or unreadable report section{'s' if len(failures) > 1 else ''})")
        sys.exit(1)

    # Report the partition reset's release paths
    try:
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {(level, corner): pool.submit(run_paths, level, corner, arguments)
                       for level in ("chip", "part") for corner in CORNERS}
            paths = {key: future.result() for key, future in futures.items()}
    except Failure as failure:
        print(f"reset_slack: FAIL ({failure})")
        sys.exit(1)

    # List the worst slack of each release
    misses = []
    print()
    print(f"{'level':5s} {'mode':8s} {'check':9s} {'release from':58s} {'ends':>5s} {'slow ns':>8s} {'fast ns':>8s}  worst end")
    for level in ("chip", "part"):
        for (mode, check, source), corners in sorted(tables[level].items()):
            figures = []
            for corner in CORNERS:
                count, worst, end = corners.get(corner, (0, None, ""))
                figures.append(f"{worst:8.3f}" if worst is not None else f"{'--':>8s}")
                if worst is not None and worst < 0.0:
                    misses.append(f"{level} {mode}/{corner} {check} from {source}: {worst:.3f} ns at {end}")
            count, _, worst_end = corners.get("fast" if check in ("removal", "hold") else "slow", (0, None, ""))
            print(f"{level:5s} {mode:8s} {check:9s} {source:58s} {count:5d} {' '.join(figures)}  {worst_end}")
        for mode in MODES[level]:
            if not any(key[0] == mode for key in tables[level]):
                print(f"{level:5s} {mode:8s} no reset is released: {RESET_PORT[level]} is held at 1 by case analysis")

    # Compare the sessions with the sign-off run
    print()
    for (level, corner), sections in sorted(paths.items()):
        for delay, found in sections.items():
            for start, end, value in found:
                print(f"reset_slack: path {level} {corner} {delay}: {start} to {end}, slack {value:.3f} ns")
                if value < 0.0:
                    misses.append(f"{level} {corner} {delay}: {start} to {end}, {value:.3f} ns")
    print()
    for miss in misses:
        print(f"reset_slack: miss: {miss}")
    if misses:
        print(f"reset_slack: FAIL ({len(misses)} negative slack{'s' if len(misses) > 1 else ''})")
        sys.exit(1)
    print("reset_slack: PASS (every reset release meets recovery and removal at slow and fast)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"reset_slack: FAIL (unexpected {type(error).__name__}: {error})")
        sys.exit(1)
