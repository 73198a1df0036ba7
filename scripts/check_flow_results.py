#!/usr/bin/env python3
# ============================================================================
# check_flow_results.py : flow slack and router violations against pending
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def worst_slack(report):
    slacks = []
    for line in report.read_text().splitlines():
        match = re.match(r"\s*(-?\d+(\.\d+)?)\s+slack\b", line)
        if match:
            slacks.append(float(match.group(1)))
    if not slacks:
        raise ValueError(f"{report}: no slack line")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", required=True, help="last stage the flow ran")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = Path(args.build) / "reports"
    keys = pending_keys(args.pending)
    failures = []

    # setup slack of the last stage
    slack = worst_slack(reports / f"{args.stage}.timing.rpt")
    slack_key = f"{args.level}_setup"
    print(f"{args.level} {args.stage}: worst setup slack {slack:.1f} ps")
    if slack < 0 and slack_key not in keys:
        failures.append(f"negative slack {slack:.1f} ps, no row {slack_key}")

    # router violations once the level routes
    if args.stage in ("route", "final"):
        # The repair stage on the routed database, where a level has one,
        # routes last.
        drc_report = reports / "eco.drc.rpt"
        if not drc_report.exists():
            drc_report = reports / "route.drc.rpt"
        violations = drc_report.read_text().count("violation type:")
        drc_key = f"{args.level}_route_drc"
        print(f"{args.level} route: {violations} router violations")
        if violations and drc_key not in keys:
            failures.append(f"{violations} router violations, no row {drc_key}")

    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
