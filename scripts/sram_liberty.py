#!/usr/bin/env python3
# ============================================================================
# sram_liberty.py : SRAM Liberty copy without internal power
# ============================================================================
# Sign-off adds the specification's power estimate for each SRAM to what
# Liberty states, so the copy drops every internal_power group. Timing arcs,
# pins and leakage stay as they are.

import argparse
import re
import sys


def strip_groups(text, group):
    opening = re.compile(r"\b" + group + r"\s*\([^)]*\)\s*\{")
    out = []
    position = 0
    removed = 0
    while True:
        match = opening.search(text, position)
        if not match:
            out.append(text[position:])
            break
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:line_start])
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            sys.exit(f"unbalanced braces in {group} group at offset {match.start()}")
        end = text.find("\n", index)
        position = len(text) if end < 0 else end + 1
        removed += 1
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    stripped, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"{args.source}: no internal_power group found")
    if stripped.count("{") != stripped.count("}"):
        sys.exit(f"{args.source}: braces do not balance after stripping")
    with open(args.target, "w") as handle:
        handle.write(stripped)
    print(f"{args.target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
