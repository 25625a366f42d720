#!/usr/bin/env python3
"""Hold a flow stage's figures to zero misses, less what signoff/pending lists."""
import argparse
import json
import math
import sys
from pathlib import Path

# item -> (test that fails, unit)
RULES = {
    "unconstrained_endpoints": (lambda v: v > 0, ""),
    "unmatched_constraints": (lambda v: v > 0, ""),
    "unconnected_supply_pins": (lambda v: v > 0, ""),
    "overflow": (lambda v: v > 0, ""),
    "drc": (lambda v: v > 0, ""),
    "setup_wns_ps": (lambda v: v < 0, " ps"),
    "hold_wns_ps": (lambda v: v < 0, " ps"),
    "slew_violations": (lambda v: v > 0, ""),
}

# items that only some levels and stages report: absent, they are listed as not measured
OPTIONAL = ["slew_violations"]

# items that every stage must measure
REQUIRED = ["unconstrained_endpoints", "unmatched_constraints", "unconnected_supply_pins", "setup_wns_ps"]


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if not reason.strip():
            sys.exit(f"{path}:{number}: a pending row needs a reason: {text}")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("metrics", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", help="name the stage in the pending keys, for a level gated at more than one stage")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    if not args.metrics.exists():
        print(f"FAIL {args.metrics}: missing, so the stage did not finish")
        return 1
    try:
        figures = json.loads(args.metrics.read_text())
    except json.JSONDecodeError as error:
        print(f"FAIL {args.metrics}: unreadable ({error})")
        return 1

    pending = read_pending(args.pending)
    stage = figures.get("stage", "?")
    failures = 0

    for item, (fails, unit) in RULES.items():
        key = f"flow.{args.level}.{args.stage}.{item}" if args.stage else f"flow.{args.level}.{item}"
        if item not in figures and item in OPTIONAL:
            print(f"n/a  {key}: not reported by stage {stage}")
            continue
        if item not in figures:
            print(f"FAIL {key}: not reported by stage {stage}")
            failures += 1
            continue
        value = figures[item]
        if value is None:
            if item in REQUIRED:
                print(f"FAIL {key}: stage {stage} did not measure it")
                failures += 1
            else:
                print(f"n/a  {key}: not measured at stage {stage}")
            continue
        if not isinstance(value, (int, float)) or math.isnan(value):
            print(f"FAIL {key}: unparsed value {value!r}")
            failures += 1
            continue
        if fails(value):
            if key in pending:
                print(f"open {key} = {value}{unit} (pending: {pending[key]})")
            else:
                print(f"FAIL {key} = {value}{unit} at stage {stage}")
                failures += 1
        else:
            if key in pending:
                print(f"FAIL {key} = {value}{unit} is met, so its pending row must go")
                failures += 1
            else:
                print(f"pass {key} = {value}{unit}")

    print(f"{args.level} {stage}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
