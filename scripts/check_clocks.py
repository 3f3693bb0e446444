#!/usr/bin/env python3
# Chip-wide clock insertion and skew

import argparse
import os
import sys
from concurrent.futures import ThreadPoolExecutor

import flat_design
from flat_design import PARTITIONS, Failure, relative

CORNERS = ["slow", "fast"]
SRAM_COUNT = 12
OUTPUT_REGISTERS = 32

# Insertion and skew limits in ns
LIMITS = {
    "CLK_CORE": (6.0, 0.7),
    "SCK": (3.5, 0.5),
    "CLK_WAKE": (3.5, 0.5),
}
OUTPUT_SKEW = 0.35
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")

# A register on the inverted clock sees its active edge as a fall, so each pin takes the earlier of its rise and fall arrivals.
# Each pin is listed with the register gate above it, or "-": a gate whose own clock comes through another gate
# (the chip gate at the top, the partition gate in a partition). The gates' own clock pins are no sinks.
SINKS_TCL = """
# Find the first cell on the way back from a pin that is neither a buffer nor an inverter
# A net driven from outside its level, such as a partition's clk port, has no source.
set source_of [dict create]
proc clock_source {pin} {
  global source_of
  set net [get_nets -quiet -of_objects $pin]
  set visited {}
  while {$net ne ""} {
    set name [get_full_name $net]
    if {[dict exists $source_of $name]} {
      set source [dict get $source_of $name]
      break
    }
    lappend visited $name
    set source ""
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [get_property $driver is_hierarchical]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set source $cell
      break
    }
    set net [get_nets -quiet -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
  }
  foreach name $visited {
    dict set source_of $name $source
  }
  return $source
}

proc is_clock_gate {cell} {
  return [expr {$cell ne "" && [regexp {^sg13g2_s?lgcp} [get_property $cell ref_name]]}]
}

set gate_pins 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^sg13g2_s?lgcp} $master]} {
    incr gate_pins
    continue
  }
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  # An unclocked pin is listed with the cell that drives its net, so that a spare register's tie is seen
  set source -
  if {$names eq ""} {
    set names none
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set source [get_property [get_cells -of_objects $other] ref_name]
      }
    }
  }
  set gate -
  set first [clock_source $pin]
  if {[is_clock_gate $first]} {
    set upper [clock_source [get_pins -of_objects $first -filter "direction == input && name == CLK"]]
    if {[is_clock_gate $upper]} {
      set gate [get_full_name $first]
    }
  }
  set late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  puts "SINK [get_full_name $pin] [join $names ,] [format %.4f $late] $master $source $gate"
}
puts "flat: clock pins listed, $gate_pins clock gate pins left out"

# List the register gates, each of which must clock at least one listed pin
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] {
  if {[is_clock_gate [clock_source [get_pins -of_objects $cell -filter "direction == input && name == CLK"]]]} {
    puts "GATE [get_full_name $cell]"
  }
}

# Find the registers behind the bus-driver pins
# Take the names before any other query, because a query that updates the timing frees the path ends.
set outputs [get_ports {TxD[*] TxEN_N[*]}]
set pairs {}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100 -endpoint_path_count 1] {
  lappend pairs [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]
}
foreach {port start} $pairs {
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      puts "OUTPUT $port [get_full_name $pin]"
    }
  }
}
puts "flat: done"
"""


def run_session(arguments, corner):
    """List every clock pin with its insertion at one corner."""
    tag = f"func/{corner}"
    files = flat_design.inputs(arguments, corner)
    log_path = os.path.join(flat_design.ROOT, arguments.work, "clocks", f"func_{corner}.log")
    print(f"check_clocks: {tag}: clock arrivals in sta, log {relative(log_path)}", flush=True)
    script = flat_design.load_script(files, corner, "func") + SINKS_TCL
    output = flat_design.run_tool(flat_design.sta_command(), script, log_path, arguments.timeout, tag)
    flat_design.check_annotation(output, log_path)
    if "flat: done" not in output:
        raise Failure(f"{tag}: the clock report did not finish, see {relative(log_path)}")
    sinks = {}
    tied = []
    for fields in flat_design.results(output, "SINK"):
        if len(fields) != 6:
            raise Failure(f"{tag}: cannot read the clock pin line {' '.join(fields)}, see {relative(log_path)}")
        name, clocks, late, master, source, gate = fields
        # A spare register (named spare_*, at the top or inside a partition) has its clock pin on a tie cell: it is counted apart,
        # not as a sink. Any other register without a clock stays a miss, tied or not.
        if clocks == "none" and source.startswith(TIE_CELLS) and name.rsplit("/", 1)[0].split("/")[-1].startswith(arguments.spare_prefix):
            tied.append(name)
            continue
        sinks[name] = (clocks, float(late), master, gate)
    gated = sum(1 for *_rest, gate in sinks.values() if gate != "-")
    gates = len({gate for *_rest, gate in sinks.values() if gate != "-"})
    print(f"check_clocks: {tag}: {len(sinks)} clock pins, {gated} of them behind {gates} register gates, "
          f"{len(tied)} tied to a tie cell (spare registers){', for example ' + tied[0] if tied else ''}", flush=True)
    outputs = {port: pin for port, pin in flat_design.results(output, "OUTPUT")}
    register_gates = [fields[0] for fields in flat_design.results(output, "GATE")]
    return sinks, outputs, register_gates


def clocked_by(sinks, clock):
    return [name for name, (clocks, *_rest) in sinks.items() if clock in clocks.split(",")]


def spread(pins, sinks):
    """Latest and earliest insertion among the pins, with the pins that set them."""
    latest = max(pins, key=lambda pin: sinks[pin][1])
    earliest = min(pins, key=lambda pin: sinks[pin][1])
    return latest, earliest, sinks[latest][1] - sinks[earliest][1]


def main():
    parser = argparse.ArgumentParser(description="measure clock insertion and skew over both levels")
    flat_design.add_arguments(parser)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name prefix of the spare registers, whose clock pins may be tied to a tie cell")
    arguments = parser.parse_args()
    print(f"check_clocks: {flat_design.describe_views(arguments)}", flush=True)

    try:
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {corner: pool.submit(run_session, arguments, corner) for corner in CORNERS}
            outcome = {corner: future.result() for corner, future in futures.items()}
    except Failure as failure:
        print(f"check_clocks: FAIL ({failure})")
        sys.exit(1)

    failures = []
    print()
    print(f"{'corner':6s} {'clock':9s} {'pins':>6s} {'insertion ns':>13s} {'limit':>6s} {'skew ns':>8s} {'limit':>6s}  "
          "latest and earliest pin")
    for corner in CORNERS:
        sinks, outputs, register_gates = outcome[corner]

        # Check that every level, SRAM and register gate is counted
        unclocked = [name for name, (clocks, *_rest) in sinks.items() if clocks == "none"]
        if unclocked:
            failures.append(f"{corner}: {len(unclocked)} clock pins see no clock, for example {unclocked[0]}")
        core = clocked_by(sinks, "CLK_CORE")
        srams = [name for name in core if sinks[name][2].startswith("RM_IHPSG13")]
        if len(srams) != SRAM_COUNT:
            failures.append(f"{corner}: {len(srams)} SRAM clock pins on CLK_CORE instead of {SRAM_COUNT}")
        for instance in PARTITIONS:
            if not any(name.startswith(instance + "/") for name in core):
                failures.append(f"{corner}: no CLK_CORE register found in {instance}")
        clocking = {gate for *_rest, gate in sinks.values()}
        idle = [gate for gate in register_gates if gate not in clocking]
        if idle:
            failures.append(f"{corner}: {len(idle)} of {len(register_gates)} register gates clock no listed pin, "
                            f"for example {idle[0]}")

        # Check insertion and skew of each clock
        for clock, (insertion_limit, skew_limit) in LIMITS.items():
            pins = clocked_by(sinks, clock)
            if not pins:
                failures.append(f"{corner}: no pin is clocked by {clock}")
                continue
            latest, earliest, skew = spread(pins, sinks)
            insertion = sinks[latest][1]
            print(f"{corner:6s} {clock:9s} {len(pins):6d} {insertion:13.3f} {insertion_limit:6.2f} {skew:8.3f} "
                  f"{skew_limit:6.2f}  {latest} at {insertion:.3f}, {earliest} at {sinks[earliest][1]:.3f}")
            if insertion >= insertion_limit:
                failures.append(f"{corner}: {clock} insertion {insertion:.3f} ns at {latest}, limit {insertion_limit} ns")
            if skew >= skew_limit:
                failures.append(f"{corner}: {clock} skew {skew:.3f} ns, limit {skew_limit} ns")

        # Check the skew of the TxD and TxEN_N registers
        pins = sorted(set(outputs.values()))
        if len(outputs) != OUTPUT_REGISTERS or len(pins) != OUTPUT_REGISTERS or any(pin not in sinks for pin in pins):
            failures.append(f"{corner}: found {len(pins)} registers behind {len(outputs)} bus-driver pins "
                            f"instead of {OUTPUT_REGISTERS}")
            continue
        latest, earliest, skew = spread(pins, sinks)
        print(f"{corner:6s} {'TxD/TxEN':9s} {len(pins):6d} {sinks[latest][1]:13.3f} {'':6s} {skew:8.3f} "
              f"{OUTPUT_SKEW:6.2f}  {latest} at {sinks[latest][1]:.3f}, {earliest} at {sinks[earliest][1]:.3f}")
        if skew >= OUTPUT_SKEW:
            failures.append(f"{corner}: output register skew {skew:.3f} ns, target {OUTPUT_SKEW} ns")

    # Show CLK_CORE insertion by level, gated and ungated
    print(f"\n{'corner':6s} {'level':8s} {'gating':8s} {'pins':>6s} {'earliest ns':>12s} {'latest ns':>10s}")
    for corner in CORNERS:
        sinks = outcome[corner][0]
        for name in ["top"] + PARTITIONS:
            pins = [pin for pin in clocked_by(sinks, "CLK_CORE") if flat_design.level(pin) == name]
            for kind, chosen in (("gated", [pin for pin in pins if sinks[pin][3] != "-"]),
                                 ("ungated", [pin for pin in pins if sinks[pin][3] == "-"])):
                if chosen:
                    latest, earliest, _ = spread(chosen, sinks)
                    print(f"{corner:6s} {name:8s} {kind:8s} {len(chosen):6d} {sinks[earliest][1]:12.3f} "
                          f"{sinks[latest][1]:10.3f}")

    print()
    for failure in failures:
        print(f"check_clocks: miss: {failure}")
    if failures:
        print(f"check_clocks: FAIL ({len(failures)} miss{'es' if len(failures) > 1 else ''})")
        sys.exit(1)
    print("check_clocks: PASS (insertion and skew within limits at slow and fast)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"check_clocks: FAIL (unexpected {type(error).__name__}: {error})")
        sys.exit(1)
