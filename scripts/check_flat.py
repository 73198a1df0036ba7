#!/usr/bin/env python3
# ============================================================================
# check_flat.py : verdict on flat timing in every mode and corner
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LINE = re.compile(r"^FLAT (\S+) (\S+) setup (-?[\d.]+) ps \((\d+) ends\) hold (-?[\d.]+) ps \((\d+) ends\)$")


def main():
    parser = argparse.ArgumentParser(description="Fails unless flat timing meets setup and hold in every mode and corner")
    parser.add_argument("--flat", type=Path, default=Path("build/flat"), help="folder that make flat wrote")
    args = parser.parse_args()

    failed = []
    for mode in MODES:
        for corner in CORNERS:
            path = args.flat / f"{mode}_{corner}" / "summary.txt"
            if not path.is_file():
                failed.append(f"{mode} {corner}: no {path}")
                continue
            first = path.read_text().splitlines()[:1]
            match = LINE.match(first[0]) if first else None
            if not match or match.group(1) != mode or match.group(2) != corner:
                failed.append(f"{mode} {corner}: unreadable first line in {path}")
                continue
            setup, hold = float(match.group(3)), float(match.group(5))
            print(f"{mode:<6} {corner:<5} setup {setup:8.1f} ps  hold {hold:8.1f} ps")
            if setup < 0 or hold < 0:
                failed.append(f"{mode} {corner}: setup {setup} ps, hold {hold} ps")
    if failed:
        print("FLAT FAIL: " + "; ".join(failed))
        return 1
    print("FLAT PASS: setup and hold met in func and shift at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
