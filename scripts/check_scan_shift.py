#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import math
import os
import shutil
import signal
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = os.path.join(ROOT, "tests", "scan")
STEP = 0.01


def fail(message):
    print(f"check_scan_shift: FAIL ({message})")
    sys.exit(1)


def run(command, log_path, timeout, show=lambda line: True):
    """Run a tool, keep its output in a log, print the lines that show progress, and return its output."""
    tool = os.path.basename(command[0])

    # Ask for line buffering, or vvp holds its progress lines until it ends.
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    output = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        watchdog = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            log.flush()
            output.append(line.rstrip("\n"))
            if show(line):
                print(line.rstrip("\n"), flush=True)
        process.wait()
        watchdog.cancel()
    if process.returncode == -signal.SIGKILL:
        fail(f"{tool} timed out after {timeout} s, see {os.path.relpath(log_path, ROOT)}")
    return process.returncode, output


def shift_delay(elements):
    """SCAN_CLK cycles from driving a bit at scan-in to sampling it at scan-out."""
    # Count time in half periods, with SCAN_CLK rising at even and falling at odd values.
    # The bench drives and samples a quarter period before each rise, and each cell adds a small step.
    moment = -0.5
    for element in elements:
        if element["kind"] == "flop":
            edge = math.floor(moment) + 1
            if edge % 2 != element["clock_inverted"]:
                edge += 1
            moment = edge + STEP
            continue

        # A latch passes data while SCAN_CLK is at its open level, and otherwise from its next opening edge.
        if element["clock_pin"] == "GATE_N":
            open_level = element["clock_inverted"]
        else:
            open_level = 1 - element["clock_inverted"]
        if 1 - math.floor(moment) % 2 == open_level:
            moment += STEP
        else:
            edge = math.floor(moment) + 1
            if 1 - edge % 2 != open_level:
                edge += 1
            moment = edge + STEP
    return math.floor((moment + 0.5) / 2) + 1


def trace(database, work, timeout):
    """Trace the chains of a database and write its netlist."""
    name = os.path.basename(os.path.dirname(database)) + "_" + os.path.splitext(os.path.basename(database))[0]
    netlist = os.path.join(work, f"{name}.v")
    report = os.path.join(work, f"{name}_chains.json")
    for path in (netlist, report):
        if os.path.exists(path):
            os.remove(path)
    print(f"check_scan_shift: tracing chains in {database}")
    status, _ = run(["openroad", "-python", "-no_splash", "-exit", os.path.join(TESTS, "scan_chains.py"),
                     database, netlist, report], os.path.join(work, f"{name}_trace.log"), timeout,
                    show=lambda line: line.startswith("scan:"))
    if not os.path.exists(report) or not os.path.exists(netlist):
        fail(f"the chain trace of {database} wrote no result")
    with open(report) as file:
        chains = json.load(file)
    if status != 0 and not chains["errors"]:
        fail(f"the chain trace of {database} stopped with status {status}")
    return netlist, chains


def cell_models(work, timeout):
    """Write Verilog models of the kit's standard cells from its Liberty."""
    # The kit's Verilog registers change Q in zero time, so a register behind a clock mux or gate would take
    # its neighbour's new bit. Registers built from the Liberty update in the nonblocking region instead.
    kit = subprocess.run(["tclsh"], input="source flow/common/kit.tcl; puts $cell_lib(slow)", cwd=ROOT,
                         capture_output=True, text=True)
    liberty = kit.stdout.strip()
    if kit.returncode != 0 or not os.path.isfile(liberty):
        fail(f"no standard cell Liberty from flow/common/kit.tcl: {kit.stderr.strip()}")
    models = os.path.join(work, "sg13g2_cells.v")

    # Leave out the lockup latch, which tests/scan models with a nonblocking update.
    print(f"check_scan_shift: cell models from {liberty}")
    status, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; delete sg13g2_dllrq_1; "
                     f"write_verilog -noattr {models}"], os.path.join(work, "cells.log"), timeout)
    if status != 0 or not os.path.exists(models):
        fail("yosys could not write the cell models")
    return models


parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed or final database.")
parser.add_argument("database", nargs="?", default="build/cbg_part/4_place.odb")
parser.add_argument("--part-database", help="partition database, to check the partition chains from the chip pads")
parser.add_argument("--netlist", help="simulate this netlist instead of the one written from the database")
parser.add_argument("--work", help="folder for generated files, default build/scan/<design>")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
arguments = parser.parse_args()

# Check tools and inputs
for tool in ("openroad", "yosys", "tclsh", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
for path in (arguments.database, arguments.part_database, arguments.netlist):
    if path and not os.path.isfile(os.path.join(ROOT, path)):
        fail(f"missing {path}")
database = os.path.join(ROOT, arguments.database)
design = os.path.basename(os.path.dirname(database)) or "design"
work = os.path.join(ROOT, arguments.work or os.path.join("build", "scan", design))
os.makedirs(work, exist_ok=True)

# Trace the chains
netlist, traced = trace(database, work, arguments.timeout)
errors = list(traced["errors"])
top = traced["top"]
sources = [os.path.join(TESTS, "cbg_scan_chain.sv"), os.path.join(TESTS, "sg13g2_scan_cells.v")]
part_chain = None
if arguments.part_database:
    if top != "cbg_chip":
        fail("--part-database needs a chip database")
    part_netlist, part_traced = trace(os.path.join(ROOT, arguments.part_database), work, arguments.timeout)
    errors += [f"partition: {error}" for error in part_traced["errors"]]
    if part_traced["chains"]:
        part_chain = part_traced["chains"][0]
    sources.append(part_netlist)
elif top == "cbg_chip":
    sources.append(os.path.join(TESTS, "cbg_part_stub.sv"))

# Expect each chain back after its own delay
plusargs = []
checked = []
longest = 0
print("check_scan_shift: chain, scan-in, scan-out, registers, latches, delay")
for chain in traced["chains"]:
    elements = []
    inverted = chain["inverted"]
    for element in chain["elements"]:
        if element["kind"] != "macro":
            elements.append(element)
        elif part_chain is not None:
            elements += part_chain["elements"]
            inverted ^= part_chain["inverted"]
        else:
            elements = None
            break
    if elements is None:
        print(f"check_scan_shift: {chain['name']}, {chain['scan_in']}, {chain['scan_out']}, "
              f"through {chain['elements'][0]['name']}, not checked without --part-database")
        continue
    delay = shift_delay(elements)
    longest = max(longest, delay)
    checked.append(chain["name"])
    plusargs += [f"+{chain['name']}_delay={delay}", f"+{chain['name']}_invert={inverted}"]
    kinds = [element["kind"] for element in elements]
    print(f"check_scan_shift: {chain['name']}, {chain['scan_in']}, {chain['scan_out']}, "
          f"{kinds.count('flop')}, {kinds.count('latch')}, {delay}")
if not checked:
    fail("no chain to simulate")

# Build the simulation
models = cell_models(work, arguments.timeout)
sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
io = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_io", "verilog", "sg13g2_io.v")
bench = "cbg_part_scan_tb" if top == "cbg_part" else "cbg_chip_scan_tb"
simulated = netlist
if arguments.netlist:
    simulated = os.path.join(ROOT, arguments.netlist)
    print(f"check_scan_shift: simulating {arguments.netlist} against the chains traced in the database")
sources = [os.path.join(TESTS, f"{bench}.sv")] + sources + [models, simulated, io,
           os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
           os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
for path in sources:
    if not os.path.isfile(path):
        fail(f"missing {path}")
executable = os.path.join(work, f"{bench}.vvp")
if os.path.exists(executable):
    os.remove(executable)
print(f"check_scan_shift: compiling {os.path.relpath(simulated, ROOT)}")
status, _ = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", bench, "-o", executable] + sources,
                os.path.join(work, "compile.log"), arguments.timeout, show=lambda line: "error" in line.lower())
if status != 0 or not os.path.exists(executable):
    fail(f"iverilog stopped with status {status}, see {os.path.relpath(work, ROOT)}/compile.log")

# Shift the pattern once through the longest chain and out again
cycles = 2 * longest + 8
status, output = run(["vvp", "-n", executable, f"+cycles={cycles}"] + plusargs,
                     os.path.join(work, "simulate.log"), arguments.timeout)
if status != 0:
    errors.append(f"vvp stopped with status {status}")
if "scan: PASS" not in output:
    errors.append("the bench did not pass")
for name in checked:
    if not any(line.startswith(f"scan: chain {name}:") and line.endswith("PASS") for line in output):
        errors.append(f"chain {name} did not pass")

if errors:
    fail("; ".join(errors))
print("check_scan_shift: PASS")
