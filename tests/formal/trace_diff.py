#!/usr/bin/env python3
# ============================================================================
# trace_diff.py : outputs that differ in a miter counterexample
# ============================================================================

import argparse
import re
import sys


def read_vcd(path):
    names = {}
    scope = []
    values = {}
    steps = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope[:1] in ([], ["miter"]):
            names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if values:
                steps.append(dict(values))
        elif words[0][0] == "b":
            for name in names.get(words[1], []):
                values[name] = words[0][1:]
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in names.get(words[0][1:], []):
                values[name] = words[0][0]
    steps.append(dict(values))
    return steps


def show(bits):
    if set(bits) <= set("01"):
        return "0x%x" % int(bits, 2)
    return bits


def main():
    parser = argparse.ArgumentParser(description="Prints the first step where gold and mutant outputs differ.")
    parser.add_argument("vcd")
    args = parser.parse_args()

    # keep the last values of each step
    by_step = {}
    for values in read_vcd(args.vcd):
        step = values.get("smt_step")
        if step is not None:
            by_step[int(step, 2)] = values

    for step in sorted(by_step):
        values = by_step[step]
        differing = []
        for name in sorted(values):
            match = re.fullmatch(r"gold_(.+)", name, re.S)
            if match and values.get("gate_" + match.group(1), values[name]) != values[name]:
                differing.append(match.group(1))
        if differing:
            print("step %d" % step)
            for port in differing:
                print("  %-24s original %s  mutant %s" % (port, show(values["gold_" + port]), show(values["gate_" + port])))
            return 0

    print("no output differs in %s" % args.vcd)
    return 1


if __name__ == "__main__":
    sys.exit(main())
