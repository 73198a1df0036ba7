#!/usr/bin/env python3
# ============================================================================
# engine_row_drop.py : supply drop at each engine of the top
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ENGINE = re.compile(r"^u_eng_([0-7])$")


class Failure(Exception):
    pass


def engine_voltages(path, net):
    """Worst voltage at each engine's supply pins, and the count of nodes"""
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    worst = {}
    nodes = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise Failure(f"{path}: unexpected header {header}")
        for line_number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Failure(f"{path}:{line_number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                voltage = float(row[5])
            except ValueError:
                raise Failure(f"{path}:{line_number}: voltage '{row[5]}' is not a number")
            match = ENGINE.match(row[0])
            if not match or row[1] != net:
                continue
            engine = int(match.group(1))
            nodes[engine] = nodes.get(engine, 0) + 1
            if net == "VDD":
                worst[engine] = min(worst.get(engine, voltage), voltage)
            else:
                worst[engine] = max(worst.get(engine, voltage), voltage)
    missing = sorted(set(range(8)) - set(worst))
    if missing:
        raise Failure(f"{path}: no {net} pin of engines {missing}")
    return worst, nodes


def engine_own_drop(path):
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    with open(path) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise Failure(f"{path}: no ir_drop_pct figure")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description="Supply drop at the engines of the top, from the top's static IR analysis")
    parser.add_argument("--ir", required=True, type=Path, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--engine-report", required=True, type=Path, help="the engine's sign-off report.json")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--top-share", type=float, default=1.5, help="percent of the supply")
    parser.add_argument("--engine-share", type=float, default=0.5, help="percent of the supply")
    args = parser.parse_args()

    try:
        vdd, vdd_nodes = engine_voltages(args.ir / "VDD.voltage.csv", "VDD")
        vss, vss_nodes = engine_voltages(args.ir / "VSS.voltage.csv", "VSS")
        own = engine_own_drop(args.engine_report)
    except Failure as failure:
        print(f"engine rows: {failure}")
        return 2

    budget = args.top_share + args.engine_share
    print(f"{'engine':<8} {'row':>3} {'pins':>5} {'VDD_mV':>7} {'VSS_mV':>7} {'top_%':>6} {'engine_%':>8} {'total_%':>7}")
    over = []
    for engine in range(8):
        drop = (args.supply - vdd[engine]) * 1000.0
        rise = vss[engine] * 1000.0
        top_pct = max(drop, rise) / args.supply / 10.0
        total = top_pct + own
        print(f"u_eng_{engine:<2} {engine // 2:>3} {vdd_nodes[engine] + vss_nodes[engine]:>5} "
              f"{drop:>7.2f} {rise:>7.2f} {top_pct:>6.3f} {own:>8.3f} {total:>7.3f}")
        if top_pct > args.top_share or total > budget:
            over.append(f"u_eng_{engine}")
    if over:
        print(f"ENGINE ROWS FAIL: {', '.join(over)} over {args.top_share}% at the pins or {budget}% in all")
        return 1
    print(f"ENGINE ROWS PASS: every engine within {args.top_share}% at its pins and {budget}% in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
