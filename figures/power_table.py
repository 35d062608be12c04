#!/usr/bin/env python3
"""Power of a level by unit and by class, from sign-off's power/instances.tsv."""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def read_instances(folder):
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table} has no header of the expected columns")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table} line {number} has {len(fields)} fields")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{table} line {number} is not numeric: {line}")
        rows.append({"name": fields[0], "cell": fields[1], "internal": internal, "switching": switching,
                     "leakage": leakage, "total": total})
    if not rows:
        fail(f"{table} holds no instance")
    return rows


def read_report(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    data = json.loads(report.read_text())
    figures = data.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} holds no power_mw")
    return data, figures


def macro_estimates(limits):
    estimates = {}
    in_table = False
    for line in Path(limits).read_text().splitlines():
        line = line.strip()
        if line.startswith("["):
            in_table = line == "[power.macro_mw]"
            continue
        if in_table and "=" in line:
            name, value = (part.strip() for part in line.split("=", 1))
            estimates[name] = float(value)
    if not estimates:
        fail(f"{limits} holds no [power.macro_mw]")
    return estimates


FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_TREE = re.compile(r"(^|/)(clkbuf|clkload|delaybuf|clkdelay|clk_)|_split\d+$")
HOLD = re.compile(r"(^|/)hold\d+$")


def vt_flavour(cell):
    for suffix, flavour in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return flavour
    return "none"


def cell_class(row):
    name, cell = row["name"], row["cell"]
    if cell.startswith("fakeregfile") or cell.startswith("vu_fold"):
        return "block"
    if cell.startswith("ICG"):
        return "clock gates"
    if FLOP.match(cell):
        return "flip-flops"
    if HOLD.search(name):
        return "hold buffers"
    if CLOCK_TREE.search(name):
        return "clock tree buffers"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "combinational"


def partition_unit(name):
    if HOLD.search(name):
        return "hold buffers (placed for the port and scan paths)"
    if CLOCK_TREE.search(name):
        return "clock tree"
    match = re.match(r"u_fft\.u_stage(\d)/(.*)", name)
    if match:
        stage, rest = match.groups()
        part = "delay line" if "g_register.u_delay" in rest or "g_memory.u_delay" in rest else "butterfly"
        return f"FFT stage {stage}, {part}"
    match = re.match(r"u_fft\.u_twiddle(\d)/", name)
    if match:
        return f"FFT twiddle multiplier after stage {match.group(1)}"
    for prefix, unit in (("u_fft", "FFT input and control"), ("u_resampler", "resampler"), ("u_scorer", "scorer"),
                         ("u_spectrum_buffer", "spectrum buffer")):
        if name == prefix or name.startswith(prefix + "/") or name.startswith(prefix + "."):
            return unit
    if name.endswith("_gate.u_icg") or re.match(r"u_\w+_gate", name):
        return "section clock gates"
    return "partition ports and control"


def top_unit(name):
    if HOLD.search(name):
        return "hold buffers"
    if CLOCK_TREE.search(name):
        return "clock tree"
    match = re.match(r"g_fold\\?\[(\d)\\?\]\.(u_dist|u_mouth|u_select_input)", name)
    if match:
        fold, part = match.groups()
        label = {"u_dist": "distribution (E2)", "u_mouth": "capture at the mouth",
                 "u_select_input": "capture at the selector"}[part]
        return f"mouth {fold}, {label}"
    match = re.match(r"u_fold(\d)$", name)
    if match:
        return f"partition u_fold{match.group(1)}"
    if re.match(r"g_bank", name):
        return "cube banks"
    for prefix, unit in (("u_skid", "input skid and writer"), ("u_writer", "input skid and writer"),
                         ("u_reader", "reader and window bus"), ("u_select", "selector and east port"),
                         ("u_config", "configuration ring and core"), ("u_reset", "reset control")):
        if name.startswith(prefix):
            return unit
    return "top ports and other logic"


def compare(paths, labels):
    tables = [json.loads(Path(path).read_text()) for path in paths]
    if len(labels) != len(tables):
        fail("give one label for each table")
    for key, title in (("units", "Unit"), ("classes", "Class")):
        names = sorted({name for table in tables for name in table[key]},
                       key=lambda name: -max(table[key].get(name, 0.0) for table in tables))
        print(".. list-table::\n   :header-rows: 1\n")
        print(f"   * - {title} (mW)")
        for label in labels:
            print(f"     - {label}")
        for name in names:
            print(f"   * - {name}")
            for table in tables:
                print(f"     - {table[key].get(name, 0.0):.2f}")
        print("   * - total (sign-off's power_mw)")
        for table in tables:
            print(f"     - {table['power_mw']:.2f}")
        print("   * - logic (without register files)")
        for table in tables:
            print(f"     - {table['logic_mw']:.2f}")
        print()


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "compare":
        parser = argparse.ArgumentParser()
        parser.add_argument("command")
        parser.add_argument("tables", nargs="+", type=Path)
        parser.add_argument("--labels", nargs="+", required=True)
        args = parser.parse_args()
        compare(args.tables, args.labels)
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="a sign-off output folder that ran the power check")
    parser.add_argument("--level", choices=["vu_fold", "oronsay_vu"], required=True)
    parser.add_argument("--limits", required=True, help="the level's limits file, for the register-file estimate")
    parser.add_argument("--json", type=Path, help="write the tables as JSON")
    parser.add_argument("--fold", type=Path,
                        help="the partition's own full sign-off folder, whose power_mw the top counts for each partition")
    args = parser.parse_args()

    rows = read_instances(args.folder)
    report, figures = read_report(args.folder)
    fold_power = None
    if args.fold:
        fold_power = float(read_report(args.fold)[1]["power_mw"])
    estimates = macro_estimates(args.limits)
    unit_of = partition_unit if args.level == "vu_fold" else top_unit

    units = {}
    classes = {}
    count = {}
    estimate_total = 0.0
    for row in rows:
        kind = cell_class(row)
        unit = unit_of(row["name"])
        milliwatts = row["total"] * 1e3
        if kind == "block":
            if row["cell"].startswith("fakeregfile"):
                estimate = estimates.get(row["cell"])
                if estimate is None:
                    fail(f"{row['cell']} has no estimate in {args.limits}")
                estimate_total += estimate
                classes["register files, Liberty"] = classes.get("register files, Liberty", 0.0) + milliwatts
                classes["register files, estimate"] = classes.get("register files, estimate", 0.0) + estimate
                if args.level == "vu_fold":
                    unit = "register files"
                units[unit] = units.get(unit, 0.0) + milliwatts + estimate
            else:
                # a full sign-off counts each partition at its own run's figure, not at its instance row
                if fold_power is not None and milliwatts == 0.0:
                    milliwatts = fold_power
                classes["partitions"] = classes.get("partitions", 0.0) + milliwatts
                units[unit] = units.get(unit, 0.0) + milliwatts
            continue
        units[unit] = units.get(unit, 0.0) + milliwatts
        count[kind] = count.get(kind, 0) + 1
        if kind == "flip-flops":
            classes["flip-flops, internal (clock pin and capture)"] = \
                classes.get("flip-flops, internal (clock pin and capture)", 0.0) + row["internal"] * 1e3
            classes["flip-flops, output switching"] = \
                classes.get("flip-flops, output switching", 0.0) + row["switching"] * 1e3
        else:
            key = f"{kind}, switching and internal"
            classes[key] = classes.get(key, 0.0) + (row["internal"] + row["switching"]) * 1e3
        key = f"leakage, {vt_flavour(row['cell'])}"
        classes[key] = classes.get(key, 0.0) + row["leakage"] * 1e3

    total = sum(units.values())
    sign_off = float(figures["power_mw"])
    # the partitions at the top come from their own runs, which the table takes as sign-off does
    if abs(total - sign_off) > max(0.2, 0.005 * sign_off):
        fail(f"the instances add up to {total:.2f} mW with the estimates, sign-off reports {sign_off:.2f} mW")
    logic = total - classes.get("register files, Liberty", 0.0) - estimate_total - classes.get("partitions", 0.0)

    print(f"level {args.level}: power_mw {sign_off:.2f}, instances {len(rows)}, logic {logic:.2f} mW")
    print("\nby unit")
    for unit, value in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:55s} {value:8.2f}")
    print("\nby class")
    for name, value in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"  {name:55s} {value:8.2f}")
    print("\ncells by class")
    for name, value in sorted(count.items()):
        print(f"  {name:55s} {value:8d}")
    if args.json:
        args.json.write_text(json.dumps({"level": args.level, "power_mw": sign_off, "logic_mw": logic,
                                         "units": units, "classes": classes, "cells": count}, indent=1))


if __name__ == "__main__":
    main()
