#!/usr/bin/env python3
"""Combined static drop on each rail: a partition's own worst drop plus the top's drop at that partition."""

import argparse
import csv
import json
import math
import re
import sys

PARTITIONS = ["u_fold0", "u_fold1", "u_fold2", "u_fold3"]
RAILS = {"VDD": "power", "VSS": "ground"}


class Missing(Exception):
    pass


def fold_drops(path):
    """The partition's worst drop on each rail, in % of the supply, from its sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for rail in RAILS:
        item = next((item for item in items if item.get("name") == f"drop/{rail}"), None)
        if item is None:
            raise Missing(f"{path} has no drop figure for {rail}")
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Missing(f"{path}: the drop on {rail} was not measured ({item.get('text', '')})")
        drops[rail] = float(match.group(1))
    return drops


def top_drops(path, rail, supply):
    """The top's worst drop at each partition's instance on one rail, in % of the supply."""
    nominal = supply if RAILS[rail] == "power" else 0.0
    worst = {}
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    if not rows or not {"Instance", "Voltage"} <= set(rows[0]):
        raise Missing(f"{path} is not a drop map with Instance and Voltage columns")
    for row in rows:
        instance = row["Instance"].replace("\\", "")
        if instance not in PARTITIONS:
            continue
        try:
            volts = float(row["Voltage"])
        except ValueError:
            raise Missing(f"{path}: unreadable voltage '{row['Voltage']}' at {instance}")
        if not math.isfinite(volts):
            raise Missing(f"{path}: voltage {row['Voltage']} at {instance}")
        share = 100 * abs(volts - nominal) / supply
        worst[instance] = max(share, worst.get(instance, share))
    for partition in PARTITIONS:
        if partition not in worst:
            raise Missing(f"{path}: no drop at {partition}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fold-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top-drop", action="append", default=[], metavar="RAIL=CSV",
                        help="the top's drop map of one rail, with a voltage for each instance")
    parser.add_argument("--supply", type=float, required=True, help="supply in V at the drop's corner")
    parser.add_argument("--fold-share", type=float, required=True, help="the partition's share in %% of the supply")
    parser.add_argument("--top-share", type=float, required=True, help="the top's share in %% of the supply")
    args = parser.parse_args()

    maps = dict(entry.split("=", 1) for entry in args.top_drop)
    problems = []
    try:
        own = fold_drops(args.fold_report)
    except Missing as error:
        problems.append(str(error))
    under = {}
    for rail in RAILS:
        try:
            if rail not in maps:
                raise Missing(f"no drop map for {rail}")
            under[rail] = top_drops(maps[rail], rail, args.supply)
        except Missing as error:
            problems.append(str(error))
    if problems:
        print(*(f"CHECK FAIL input {problem}" for problem in problems), sep="\n")
        return 1

    budget = args.fold_share + args.top_share
    failed = []
    for rail in RAILS:
        print(f"FIGURE ir_drop_vu_fold_{rail}_pct {own[rail]:.3f}")
        for partition in PARTITIONS:
            top = under[rail][partition]
            total = own[rail] + top
            print(f"FIGURE ir_drop_top_{partition}_{rail}_pct {top:.3f}")
            print(f"FIGURE ir_drop_combined_{partition}_{rail}_pct {total:.3f}")
            ok = total <= budget
            print(f"CHECK {'PASS' if ok else 'FAIL'} ir_combined_{partition}_{rail} "
                  f"{own[rail]:.3f} % + {top:.3f} % = {total:.3f} % (at most {budget:.3f} %)")
            if not ok:
                failed.append(f"{partition} {rail}")
    if failed:
        print(f"{len(failed)} failed: {', '.join(failed)}")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
