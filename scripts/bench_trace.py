#!/usr/bin/env python3
# Stop, restart and reset outcomes at the SPI pins

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = "scripts/spi_monitor.sv"
DESIGN = "design.json"
PACKAGE = "cbg_pkg.sv"
NOTE = re.compile(r"^\[\s*([\d.]+) us\] (\w+): (.*)$")
FRAME = re.compile(r"^SPI \[\s*([\d.]+) us\] status ([0-9a-f]{2}) command ([0-9a-f]{2}) address ([0-9a-f]{4}) "
                   r"rises (\d+) words (\d+):((?: [0-9a-f]{8})*)$")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
PARTITION = re.compile(r"partition (\d)")

# Figures each run must print, the notes it must print, and whether every access after the first note is listed
FIGURES = {"restart": ["restart_frames_lost"], "resets": [], "standby": ["wake_release_cycles"]}
EVENTS = {
    "restart": r"partition \d (stopped|restarted)",
    "resets": r"timebase synchronized|partition stop and restart done|SPI frame resets done|writes refused, then accepted",
    "standby": r"wakeup by|OSC_EN low",
}
TRANSCRIPT = {"restart": False, "resets": True, "standby": False}

# Pad models, because Verilator cannot take the inout pad pins of the kit's own, and empty pad-ring cells
PAD_MODELS = """module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module bondpad_70x70 (input wire pad);
endmodule
"""
EMPTY_CELLS = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_Corner",
               "sg13g2_Filler200", "sg13g2_Filler400", "sg13g2_Filler1000", "sg13g2_Filler2000", "sg13g2_Filler4000"]


class Failure(Exception):
    pass


def relative(path):
    return os.path.relpath(path, ROOT)


def run(command, log_path, timeout):
    """Run a tool with its output in a log and return the output lines."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        watchdog = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        watchdog.start()
        process.wait()
        watchdog.cancel()
    if process.returncode == -signal.SIGKILL:
        raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {relative(log_path)}")
    with open(log_path) as handle:
        return process.returncode, handle.read().splitlines()


def cell_models(work, timeout):
    """Write models of the kit's standard cells from its Liberty."""
    # The kit's Verilog cells did not simulate the netlists under Verilator (the first status byte read 0x00),
    # so the cells are built from the Liberty as the scan check does.
    kit = subprocess.run(["tclsh"], input="source flow/common/kit.tcl; puts $cell_lib(slow)", cwd=ROOT,
                         capture_output=True, text=True)
    liberty = kit.stdout.strip()
    if kit.returncode != 0 or not os.path.isfile(liberty):
        raise Failure(f"no standard cell Liberty from flow/common/kit.tcl: {kit.stderr.strip()}")
    models = os.path.join(work, "cells.v")
    status, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; delete sg13g2_dllrq_1; "
                     f"write_verilog -noattr {models}"], os.path.join(work, "cells.log"), timeout)
    if status != 0 or not os.path.isfile(models):
        raise Failure(f"yosys could not write the cell models, see {relative(os.path.join(work, 'cells.log'))}")
    return models


def build(arguments, work):
    """Build the chip testbench with the SPI monitor, on the RTL or on the netlists."""
    design_path = os.path.join(ROOT, arguments.design)
    if not os.path.isfile(design_path):
        raise Failure(f"missing design description {arguments.design}")
    with open(design_path) as handle:
        design = json.load(handle)
    print(f"bench_trace: design {relative(design_path)}", flush=True)
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    pads = os.path.join(work, "pads.sv")
    with open(pads, "w") as handle:
        handle.write(PAD_MODELS + "".join(f"module {name}; endmodule\n" for name in EMPTY_CELLS))

    # The clock gate and the lockup latch come from the scan check's models.
    sources = [pads, cell_models(work, arguments.timeout), os.path.join(ROOT, "tests", "scan", "sg13g2_scan_cells.v"),
               os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
               os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    if arguments.netlist:
        # The netlists need the package of their own revision
        packages = [path for path in design["files"] if os.path.basename(path) == PACKAGE]
        if len(packages) != 1:
            raise Failure(f"{arguments.design} lists {len(packages)} files named {PACKAGE}, not one")
        sources += [os.path.join(ROOT, path) for path in arguments.netlist + packages]
    else:
        sources += [os.path.join(ROOT, path) for path in design["files"]]
    sources += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    if arguments.monitor:
        sources.append(os.path.join(ROOT, arguments.monitor))
    # Include folders of the design's bench and RTL
    folders = []
    for path in design["bench"]["files"] + design["files"]:
        folder = os.path.dirname(path) or "."
        if folder not in folders:
            folders.append(folder)
    missing = [relative(path) for path in sources if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")
    if shutil.which("verilator") is None:
        raise Failure("verilator is not installed")

    executable = os.path.join(work, "obj", "bench")
    if os.path.exists(executable):
        os.remove(executable)
    print(f"bench_trace: building the bench on {'the netlists' if arguments.netlist else 'the RTL'} "
          f"({len(sources)} files), log {relative(os.path.join(work, 'build.log'))}", flush=True)
    command = ["verilator", "--timing", "--timescale", design["bench"]["timescale"], "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--build",
               "-j", str(arguments.jobs), "--Mdir", os.path.join(work, "obj"), "--prefix", "Vbench",
               "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000"] \
        + [f"-I{folder}" for folder in folders] + ["-I."] + sources
    status, _ = run(command, os.path.join(work, "build.log"), arguments.timeout)
    if status != 0 or not os.path.exists(executable):
        raise Failure(f"verilator stopped with status {status}, see {relative(os.path.join(work, 'build.log'))}")
    return executable


def simulate(executable, test, work, timeout):
    log_path = os.path.join(work, f"{test}.log")
    print(f"bench_trace: running {test}, log {relative(log_path)}", flush=True)
    status, lines = run([executable, "+verilator+seed+1", f"+test={test}", "+period_ns=8.333"], log_path, timeout)
    if status != 0 or "BENCH PASS" not in lines:
        raise Failure(f"{test} did not pass (status {status}), see {relative(log_path)}")
    return lines


def outcome(status):
    """What a status byte says of the transfer before it."""
    value = int(status, 16)
    if value & 0x03 != 0x01:
        return f"status {status} without its marker"
    if value & 0x20:
        reasons = [name for bit, name in ((0x10, "core in reset"), (0x08, "partition stopped"), (0x04, "late"))
                   if value & bit]
        return f"refused ({', '.join(reasons) or 'command'})"
    if value & 0x40:
        return "accepted"
    return "no whole word"


def describe(frame, following):
    time, status, command, address, rises, count, words = frame
    kind = {"03": "read", "02": "write"}.get(command, f"command {command}")
    result = outcome(following[1]) if following else "not shown, no later frame"
    data = f" {' '.join(words)}" if words else ""
    return f"{kind} {address}, {int(count)} word{'s' if int(count) != 1 else ''}{data}: {result}"


def trace(test, lines):
    """List each event of a run with the first SPI access after it, and the run's figures."""
    frames = []
    events = []
    figures = {}
    for line in lines:
        if line.startswith("SPI "):
            match = FRAME.match(line)
            if match is None:
                raise Failure(f"{test}: cannot read {line!r}")
            time, status, command, address, rises, count, words = match.groups()
            frames.append((float(time), status, command, address, rises, count, words.split()))
        elif FIGURE.match(line):
            name, value = FIGURE.match(line).groups()
            figures[name] = value
        elif NOTE.match(line):
            time, _, text = NOTE.match(line).groups()
            if re.search(EVENTS[test], text):
                events.append((float(time), text))
    if not frames:
        raise Failure(f"{test}: no SPI frame traced, so the monitor is missing")
    for name in FIGURES[test]:
        if name not in figures:
            raise Failure(f"{test}: no figure {name}")
    if not events:
        raise Failure(f"{test}: none of its events printed")

    report = [f"{test}: {name} {value}" for name, value in figures.items()]
    report += [f"{test}: at {time:10.3f} us {text}" for time, text in events]

    # List every access after the first event with the status that judges it
    if TRANSCRIPT[test]:
        for index, frame in enumerate(frames):
            if frame[0] > events[0][0]:
                following = frames[index + 1] if index + 1 < len(frames) else None
                report.append(f"{test}: access at {frame[0]:10.3f} us: {describe(frame, following)}")

    # Judge each stop and restart by the first access to that partition
    for time, text in events if test == "restart" else []:
        base = 0x8000 + 0x1000 * int(PARTITION.search(text).group(1))
        within = [index for index, frame in enumerate(frames)
                  if frame[0] > time and base <= int(frame[3], 16) < base + 0x1000]
        if not within:
            raise Failure(f"{test}: no access to the partition after '{text}'")
        index = within[0]
        following = frames[index + 1] if index + 1 < len(frames) else None
        report.append(f"{test}: first access after '{text}' at {frames[index][0]:.3f} us: "
                      f"{describe(frames[index], following)}")

    # Show every read of a quarantine or partition status register
    for index, frame in enumerate(frames):
        address = int(frame[3], 16)
        covered = range(address & 0xFFF, (address & 0xFFF) + len(frame[6]))
        if frame[2] == "03" and (address == 0x0003 or (address >= 0x8000 and (0x001 in covered or 0x003 in covered))):
            following = frames[index + 1] if index + 1 < len(frames) else None
            report.append(f"{test}: register read at {frame[0]:.3f} us: {describe(frame, following)}")
    return report


def main():
    parser = argparse.ArgumentParser(description="trace the SPI transfers of the stop, restart and reset runs")
    parser.add_argument("--tests", nargs="+", default=list(FIGURES), choices=list(FIGURES))
    parser.add_argument("--design", default=DESIGN,
                        help="design description whose RTL, package and bench are built, relative to the project root")
    parser.add_argument("--netlist", nargs="+", help="chip and partition netlists in place of the RTL")
    parser.add_argument("--monitor", default=MONITOR, help="SPI monitor bound into the bench, empty for none")
    parser.add_argument("--work", default="build/bench_trace")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)

    try:
        executable = build(arguments, work)
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {test: pool.submit(simulate, executable, test, work, arguments.timeout) for test in arguments.tests}
            logs = {test: future.result() for test, future in futures.items()}
        report = []
        for test in arguments.tests:
            report += trace(test, logs[test])
    except Failure as failure:
        print(f"bench_trace: FAIL ({failure})")
        sys.exit(1)

    print()
    for line in report:
        print(line)
    print(f"\nbench_trace: PASS ({', '.join(arguments.tests)} traced)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"bench_trace: FAIL (unexpected {type(error).__name__}: {error})")
        sys.exit(1)
