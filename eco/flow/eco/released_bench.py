#!/usr/bin/env python3
# The patched bench on the released RTL (make bench-eco-released)

# The sign-off command's bench run of the patched bench on the release 1.0 RTL must fail, and only in the QEVENT
# run: the released chip reads CHIP_ID 0xCB600001 and has no QEVENT bit, and every other run still passes. This
# script reads that run's report and passes only when the failure is that one. A missing or unread report fails.

import argparse
import json
import sys

QEVENT_RUN = "run/test=qevent"


def fail(text):
    print(f"released bench: FAIL ({text})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="check that the QEVENT run, and only it, fails on the released RTL")
    parser.add_argument("--status", type=int, required=True, help="exit status of the sign-off run")
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    bench = report.get("checks", {}).get("bench")
    if not bench or not bench.get("items"):
        fail(f"{args.report} has no bench items")
    if args.status == 0:
        fail("the sign-off run passed the patched bench on the released RTL")
    if bench.get("status") != "fail":
        fail(f"the bench check's status is {bench.get('status')!r}, not 'fail'")

    items = {item["name"]: item for item in bench["items"]}
    qevent = items.get(QEVENT_RUN)
    if qevent is None:
        fail(f"the bench has no {QEVENT_RUN} item")
    if qevent.get("status") != "fail" or "BENCH FAIL qevent" not in qevent.get("text", ""):
        fail(f"{QEVENT_RUN} did not fail: {qevent.get('status')}, {qevent.get('text', '')!r}")
    others = [name for name, item in items.items() if name != QEVENT_RUN and item.get("status") != "pass"]
    if others:
        fail(f"other bench items did not pass on the released RTL: {', '.join(others)}")

    print(f"released bench: PASS (the QEVENT run fails on the released RTL: {qevent['text'][:160]}; "
          f"the other {len(items) - 1} items pass)")


if __name__ == "__main__":
    main()
