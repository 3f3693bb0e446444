#!/usr/bin/env python3
# Flat chip timing session

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
CHIP_SDC = "constraints/cbg_chip.sdc"

# The kit has one set of extraction rules, so the corners scale the nominal capacitance, as the partition's route stage does.
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}


class Failure(Exception):
    pass


def relative(path):
    return os.path.relpath(path, ROOT)


def require(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{what} {relative(path)} is missing")
    return path


def add_arguments(parser):
    parser.add_argument("--part-netlist", default="build/cbg_part/final.v")
    parser.add_argument("--part-spef", default="build/cbg_part/final_{corner}.spef")
    parser.add_argument("--chip-views", default="build/checks/cbg_chip",
                        help="directory with cbg_chip.v and cbg_chip_{corner}.spef")
    parser.add_argument("--sdc", default=CHIP_SDC, help="chip constraints")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--timeout", type=int, default=1800)


def inputs(arguments, corner):
    """Every file that a flat session of one corner reads."""
    chip_views = os.path.join(ROOT, arguments.chip_views)
    return {
        "part_netlist": require(os.path.join(ROOT, arguments.part_netlist), "partition netlist"),
        "part_spef": require(os.path.join(ROOT, arguments.part_spef.format(corner=corner)), "partition SPEF"),
        "chip_netlist": require(os.path.join(chip_views, "cbg_chip.v"), "chip netlist"),
        "chip_spef": require(os.path.join(chip_views, f"cbg_chip_{corner}.spef"), "chip SPEF"),
        "sdc": require(os.path.join(ROOT, arguments.sdc), "chip constraints"),
    }


# Pad nets and unloaded outputs carry no wire, so only drivers with a load inside the core count as unannotated.
UNANNOTATED_TCL = """
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach name [split $annotation "\\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [string match "*/pad" $name]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "flat: unannotated driver $name"
    }
  }
}
puts "flat: $unannotated drivers with loads have no parasitics"
"""


def describe_views(arguments):
    """Say where the chip views came from and how their parasitics were found."""
    source = os.path.join(ROOT, arguments.chip_views, "cbg_chip.source")
    if not os.path.isfile(source):
        return f"chip views in {arguments.chip_views}"
    with open(source) as handle:
        database, method = (handle.read().split("\n") + ["", ""])[:2]
    text = f"chip views from {relative(database)}, parasitics {method or 'unknown'}, constraints {arguments.sdc}"
    part_netlist = os.path.join(ROOT, arguments.part_netlist)
    if os.path.isfile(database) and os.path.isfile(part_netlist) and \
            os.path.getmtime(part_netlist) > os.path.getmtime(database):
        text += f"\nnote: {arguments.part_netlist} is newer than the chip database, which may hold an older partition abstract"
    return text


def load_script(files, corner, mode, constraints=""):
    """Tcl that links both levels and annotates every level's parasitics for one corner and mode."""
    lines = [
        "source flow/common/kit.tcl",
        f"read_liberty $cell_lib({corner})",
        f"read_liberty $sram_lib({corner})",
        f"read_liberty $io_lib({corner})",
        f"read_verilog {files['part_netlist']}",
        f"read_verilog {files['chip_netlist']}",
        "link_design cbg_chip",
        'puts "flat: linked cbg_chip with [llength [get_cells -hierarchical *]] cells"',
        "",
        f"set ::env(CHIP_MODE) {mode}",
        "set ::clock_tree_built 1",
        f"read_sdc {files['sdc']}",
        constraints,
        "",
        f"read_spef {files['chip_spef']}",
    ]
    for instance in PARTITIONS:
        lines.append(f"read_spef -path {instance} {files['part_spef']}")
    lines += [
        'puts "flat: parasitics read"',
        "",
        UNANNOTATED_TCL,
    ]
    return "\n".join(lines)


def run_tool(command, script, log_path, timeout, tag, show=lambda line: False):
    """Run sta or openroad on a script, keep the log and return the output lines."""
    tool = os.path.basename(command[0])
    if shutil.which(command[0]) is None:
        raise Failure(f"{tool} is not installed")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    script_path = re.sub(r"\.log$", ".tcl", log_path)
    with open(script_path, "w") as handle:
        handle.write(script)
    output = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command + [script_path], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
        watchdog = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            output.append(line)
            if line.startswith("flat:") or line.startswith("Error") or show(line):
                print(f"{tag}: {line}", flush=True)
        process.wait()
        watchdog.cancel()
    if process.returncode == -signal.SIGKILL:
        raise Failure(f"{tool} timed out after {timeout} s, see {relative(log_path)}")
    if process.returncode != 0:
        raise Failure(f"{tool} exited with {process.returncode}, see {relative(log_path)}")
    errors = [line for line in output if line.startswith("Error")]
    if errors:
        raise Failure(f"{tool} reported {errors[0]}, see {relative(log_path)}")
    return output


def sta_command():
    return ["sta", "-no_splash", "-exit"]


def check_annotation(output, log_path):
    """Fail when a level's nets were left without parasitics."""
    counts = [line for line in output if line.endswith("drivers with loads have no parasitics")]
    if not counts:
        raise Failure(f"the parasitics were not read, see {relative(log_path)}")
    if not counts[0].startswith("flat: 0 "):
        raise Failure(f"{counts[0][6:]}, see {relative(log_path)}")


def level(pin_name):
    """The partition instance that holds a pin, or 'top'."""
    head = pin_name.split("/", 1)[0]
    return head if head in PARTITIONS and "/" in pin_name else "top"


def results(output, key):
    """Fields of every result line with the given key."""
    return [line.split()[1:] for line in output if line.startswith(key + " ")]


# ---------------------------------------------------------------- chip views

def write_chip_views(database, out_dir, timeout):
    """Write the chip netlist and its slow and fast SPEF from a chip database."""
    require(database, "chip database")
    os.makedirs(out_dir, exist_ok=True)
    netlist = os.path.join(out_dir, "cbg_chip.v")
    nominal = os.path.join(out_dir, "cbg_chip_typ.spef")
    source = os.path.join(out_dir, "cbg_chip.source")
    outputs = [netlist] + [os.path.join(out_dir, f"cbg_chip_{corner}.spef") for corner in CAPACITANCE_SCALE]

    # Keep views that are newer than the database they came from
    if all(os.path.isfile(path) for path in outputs + [source]):
        with open(source) as handle:
            recorded = (handle.read().split("\n") + ["", ""])[:2]
        same = recorded[0] == os.path.abspath(database) and not recorded[1].startswith("read from")
        if same and min(os.path.getmtime(path) for path in outputs) > os.path.getmtime(database):
            print(f"views: {relative(out_dir)} is up to date with {relative(database)}", flush=True)
            return
    script = f"""
source flow/common/kit.tcl
read_db {database}
puts "flat: read {relative(database)}"

# Write the netlist without fill
write_verilog -remove_cells {{sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}} {netlist}
puts "flat: wrote {relative(netlist)}"

# Extract the routed top, or estimate a database that is not routed yet
if {{[design_is_routed]}} {{
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
  write_spef {nominal}
  puts "flat: extracted parasitics"
}} else {{
  read_liberty $cell_lib(slow)
  read_liberty $sram_lib(slow)
  read_liberty $io_lib(slow)
  source flow/common/rc.tcl
  estimate_parasitics -placement -spef_file {nominal}
  puts "flat: estimated parasitics from placement, the database is not routed"
}}
"""
    log_path = os.path.join(out_dir, "views.log")
    output = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit"], script, log_path, timeout, "views")
    method = "extracted" if "flat: extracted parasitics" in output else "estimated from placement"
    require(nominal, "chip SPEF")

    # Scale the nominal capacitance for the slow and fast corners
    with open(nominal) as handle:
        text = handle.read()
    unit = re.search(r"^\*C_UNIT\s+1(\.0*)?\s+PF\s*$", text, re.MULTILINE)
    if unit is None:
        raise Failure(f"no *C_UNIT 1 PF line in {relative(nominal)}")
    # Write each corner, and replace a link to another extraction rather than write through it
    for corner, scale in CAPACITANCE_SCALE.items():
        path = os.path.join(out_dir, f"cbg_chip_{corner}.spef")
        if os.path.islink(path):
            os.remove(path)
        with open(path, "w") as handle:
            handle.write(text[:unit.start()] + f"*C_UNIT {scale} PF" + text[unit.end():])
        print(f"views: wrote {relative(path)}", flush=True)
    with open(source, "w") as handle:
        handle.write(os.path.abspath(database) + "\n")
        handle.write(method + "\n")


def link_chip_views(database, spef, out_dir, timeout):
    """Write the chip netlist from a chip database and link its own extraction of each corner beside it."""
    require(database, "chip database")
    corners = {corner: require(os.path.join(ROOT, spef.format(corner=corner)), "chip SPEF") for corner in CAPACITANCE_SCALE}
    os.makedirs(out_dir, exist_ok=True)
    netlist = os.path.join(out_dir, "cbg_chip.v")
    source = os.path.join(out_dir, "cbg_chip.source")
    method = f"read from {spef}"

    # Write the netlist without fill, unless it is newer than its database
    current = False
    if os.path.isfile(netlist) and os.path.isfile(source):
        with open(source) as handle:
            current = (handle.read().split("\n") + ["", ""])[:2] == [os.path.abspath(database), method]
        current = current and os.path.getmtime(netlist) > os.path.getmtime(database)
    if current:
        print(f"views: {relative(netlist)} is up to date with {relative(database)}", flush=True)
    else:
        if os.path.isfile(source):
            os.remove(source)
        script = f"""
read_db {database}
puts "flat: read {relative(database)}"
write_verilog -remove_cells {{sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}} {netlist}
puts "flat: wrote {relative(netlist)}"
"""
        log_path = os.path.join(out_dir, "views.log")
        run_tool(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit"], script, log_path, timeout, "views")
        require(netlist, "chip netlist")

    # Link the extraction of each corner
    for corner, path in corners.items():
        link = os.path.join(out_dir, f"cbg_chip_{corner}.spef")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(path), link)
        print(f"views: {relative(link)} links {relative(path)}", flush=True)
    with open(source, "w") as handle:
        handle.write(os.path.abspath(database) + "\n")
        handle.write(method + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the chip netlist and SPEF for the flat checks")
    parser.add_argument("database")
    parser.add_argument("out_dir")
    parser.add_argument("--spef", help="the database's own extraction, as a path with {corner}, in place of a new one")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    try:
        if arguments.spef:
            link_chip_views(os.path.join(ROOT, arguments.database), arguments.spef, os.path.join(ROOT, arguments.out_dir),
                            arguments.timeout)
        else:
            write_chip_views(os.path.join(ROOT, arguments.database), os.path.join(ROOT, arguments.out_dir),
                             arguments.timeout)
    except Failure as failure:
        print(f"flat_design: FAIL ({failure})")
        sys.exit(1)
    print(f"flat_design: chip views written to {arguments.out_dir}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"flat_design: FAIL (unexpected {type(error).__name__}: {error})")
        sys.exit(1)
