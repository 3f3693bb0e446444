#!/usr/bin/env python3
# Four-state reset check

import argparse
import glob
import os
import shutil
import signal
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/fourstate/cbg_chip_reset_tb.sv"
TOP = "cbg_chip_reset_tb"


def fail(message):
    print(f"check_fourstate: FAIL ({message})")
    sys.exit(1)


def run(command, log_path, timeout, show):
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


def read_list(path):
    """Design files from a list, one a line, relative to the repository, with # comments."""
    files = []
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                files.append(os.path.expandvars(line))
    return files


parser = argparse.ArgumentParser(description="Check that no control output of cbg_chip is unknown after reset.")
parser.add_argument("--files", help="list of design files, default the RTL")
parser.add_argument("--work", default="build/fourstate", help="folder for the compiled bench and logs")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
parser.add_argument("plusargs", nargs="*", help="bench settings such as +slots=3")
arguments = parser.parse_args()

# Check tools
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")

# Refuse Icarus before 13, which leaves the delayed clock and data nets of the kit's cell models undriven.
version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.split()
major = version[3].split(".")[0] if len(version) > 3 else ""
if not major.isdigit() or int(major) < 13:
    fail(f"Icarus Verilog 13 or later is needed, found {' '.join(version[:4])}")

# Collect the design, the package first
if arguments.files:
    if not os.path.isfile(os.path.join(ROOT, arguments.files)):
        fail(f"missing file list {arguments.files}")
    design = read_list(os.path.join(ROOT, arguments.files))
    name = os.path.splitext(os.path.basename(arguments.files))[0]
else:
    rtl = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    design = [path for path in rtl if path.endswith("cbg_pkg.sv")] + [path for path in rtl if not path.endswith("cbg_pkg.sv")]
    name = "rtl"
if not design:
    fail("no design files")

# Add the kit's cell, pad and SRAM models
kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
models = [
    os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
    os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
    os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
sources = [os.path.join(ROOT, BENCH)] + [os.path.join(ROOT, path) for path in design] + models
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    fail(f"missing {', '.join(os.path.relpath(path, ROOT) for path in missing)}")

# Compile
work = os.path.join(ROOT, arguments.work, name)
os.makedirs(work, exist_ok=True)
executable = os.path.join(work, f"{TOP}.vvp")
if os.path.exists(executable):
    os.remove(executable)
print(f"check_fourstate: compiling {len(design)} design files ({name}) with the kit models")
# Icarus compiles no concurrent assertion (the gated units' checks of their early enables), so it leaves them out and
# keeps the immediate ones; the concurrent ones run in the sign-off bench (Verilator) and the gating proofs.
status, _ = run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", TOP, "-o", executable] + sources,
                os.path.join(work, "compile.log"), arguments.timeout, show=lambda line: "error" in line.lower())
if status != 0 or not os.path.exists(executable):
    fail(f"iverilog stopped with status {status}, see {os.path.relpath(work, ROOT)}/compile.log")

# Simulate
print("check_fourstate: simulating reset release and the first slots")
status, output = run(["vvp", "-n", executable] + arguments.plusargs, os.path.join(work, "simulate.log"),
                     arguments.timeout, show=lambda line: line.startswith("fourstate:"))
if status != 0:
    fail(f"vvp stopped with status {status}")
if "fourstate: FAIL" in output:
    fail("a control output was unknown or the design did not come up")
if "fourstate: PASS" not in output:
    fail("the bench ended without a result")
print("check_fourstate: PASS")
