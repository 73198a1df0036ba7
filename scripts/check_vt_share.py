#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py : SLVT share of a netlist's cells
# ============================================================================

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-slvt", type=float, default=0.35)
    args = parser.parse_args()

    counts = collections.Counter()
    try:
        with open(args.netlist) as handle:
            for line in handle:
                match = CELL.match(line)
                if match and not PHYSICAL.match(match.group(1)):
                    counts[FLAVOURS[match.group(2)]] += 1
    except OSError as error:
        sys.exit(f"FAIL vt_share: {error}")

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL vt_share: no ASAP7 cells in {args.netlist}")

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {flavour:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%")
    share = counts["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"{verdict} vt_share: SLVT {100.0 * share:.1f}% of {total} cells, "
          f"limit {100.0 * args.max_slvt:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
