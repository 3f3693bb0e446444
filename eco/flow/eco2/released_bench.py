#!/usr/bin/env python3
# CR-2 bench on the revision 2 RTL

import argparse
import json
import pathlib
import re
import sys

QEVENT_BIT = 1 << 14
CHIP_ID_RELEASED = "cb600002"
CHIP_ID_EXPECTED = "cb600003"

# Runs that must fail on revision 2, each with the kinds of error line that it may show there.
# The qevent run differs from revision 2 only in the CHIP_ID it expects. The qevent_w1c run also finds QEVENT still
# set after each STATUS write with bit 14, and must show both.
FAILING = {
    "run/test=qevent": {"chip_id"},
    "run/test=qevent_w1c": {"chip_id", "qevent_kept"},
}

ERROR_LINE = re.compile(r"^ERROR: \[\s*[0-9.]+ us\] (\w+): (.*)$")
CHIP_ID_LINE = re.compile(r"^CHIP_ID reads ([0-9a-f]{8}) .*, expected ([0-9a-f]{8})$")
QEVENT_LINE = re.compile(r"^.*: QEVENT reads ([01]), expected ([01]) \(STATUS ([0-9a-f]{8})\)$")
STATUS_LINE = re.compile(r"^.*: STATUS reads ([0-9a-f]{8}), expected ([0-9a-f]{8}) in the fields ([0-9a-f]{8})$")
FAIL_LINE = re.compile(r"^BENCH FAIL (\w+): (\d+) errors$")


def fail(text):
    print(f"released bench: FAIL ({text})")
    sys.exit(1)


def error_kind(text):
    """Name the kind of a run's error text, or return None when revision 2 cannot explain it."""
    match = CHIP_ID_LINE.match(text)
    if match:
        return "chip_id" if match.groups() == (CHIP_ID_RELEASED, CHIP_ID_EXPECTED) else None
    match = QEVENT_LINE.match(text)
    if match:
        return "qevent_kept" if match.group(1, 2) == ("1", "0") else None
    match = STATUS_LINE.match(text)
    if match:
        read, expected, fields = (int(value, 16) for value in match.groups())
        if (read ^ expected) & fields == QEVENT_BIT and read & QEVENT_BIT:
            return "qevent_kept"
    return None


def check_failing_run(name, log_path, allowed):
    """Check that a run failed, and only for the reasons that revision 2 gives it."""
    test = name.split("=", 1)[1]
    try:
        lines = log_path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the log of {name}: {error}")

    # Sort every error line of the run by kind
    kinds = {}
    for line in lines:
        if not line.startswith("ERROR"):
            continue
        match = ERROR_LINE.match(line)
        if not match or match.group(1) != test:
            fail(f"{name} has an error line that is not its own: {line!r}")
        kind = error_kind(match.group(2))
        if kind is None or kind not in allowed:
            fail(f"{name} fails for a reason that revision 2 does not explain: {line!r}")
        kinds[kind] = kinds.get(kind, 0) + 1

    # Expect every allowed kind, and a failure line that counts the same errors
    missing = sorted(allowed - set(kinds))
    if missing:
        fail(f"{name} shows no error of kind {', '.join(missing)}")
    verdicts = [FAIL_LINE.match(line) for line in lines if line.startswith("BENCH ")]
    if len(verdicts) != 1 or verdicts[0] is None:
        fail(f"{name} does not end with one BENCH FAIL line: {[line for line in lines if line.startswith('BENCH ')]}")
    if verdicts[0].group(1) != test or int(verdicts[0].group(2)) != sum(kinds.values()):
        fail(f"{name} reports {verdicts[0].group(0)!r} after {sum(kinds.values())} error lines")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"released bench: {name} fails as expected on revision 2 ({summary})")


def main():
    parser = argparse.ArgumentParser(description="check that the CR-2 bench fails on the revision 2 RTL in the "
                                                 "qevent and qevent_w1c runs alone, and for the expected reasons")
    parser.add_argument("--status", type=int, required=True, help="exit status of the sign-off run")
    parser.add_argument("report")
    args = parser.parse_args()

    # Read the bench check of the sign-off run
    report_path = pathlib.Path(args.report)
    print(f"released bench: reading {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    bench = report.get("checks", {}).get("bench")
    if not bench or not bench.get("items"):
        fail(f"{report_path} has no bench items")
    if args.status == 0:
        fail("the sign-off run passed the CR-2 bench on the revision 2 RTL")
    if bench.get("status") != "fail":
        fail(f"the bench check's status is {bench.get('status')!r}, not 'fail'")

    # Check the runs that must fail, then every other item
    items = {item["name"]: item for item in bench["items"]}
    for name, allowed in FAILING.items():
        item = items.get(name)
        if item is None:
            fail(f"the bench has no {name} item")
        if item.get("status") != "fail":
            fail(f"{name} did not fail: {item.get('status')}, {item.get('text', '')!r}")
        log_name = "run." + name.split("/", 1)[1] + ".log"
        check_failing_run(name, report_path.parent / "bench" / log_name, allowed)
    others = [name for name, item in items.items() if name not in FAILING and item.get("status") != "pass"]
    if others:
        fail(f"other bench items did not pass on the revision 2 RTL: {', '.join(others)}")

    print(f"released bench: PASS ({len(FAILING)} runs fail on revision 2 as expected, "
          f"the other {len(items) - len(FAILING)} items pass)")


if __name__ == "__main__":
    main()
