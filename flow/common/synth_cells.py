#!/usr/bin/env python3
"""Cell counts of a synthesized hierarchical netlist, by module instance.

usage: synth_cells.py NETLIST STAT_REPORT [DEPTH]
"""

import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\S+)\s*\($")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = {"cells": [], "children": []}
            elif line.startswith("endmodule"):
                current = None
            elif current:
                match = CELL.match(line)
                if match:
                    kind, name = match.groups()
                    if kind in ("module", "input", "output", "wire", "assign"):
                        continue
                    modules[current]["cells"].append(kind)
                    modules[current]["children"].append((name.lstrip("\\"), kind))
    return modules


def walk(modules, name, path, depth, limit, rows, totals):
    own = [kind for kind in modules[name]["cells"] if kind not in modules]
    count = {"cells": 0, "flops": 0, "macros": 0}
    for kind in own:
        if kind.startswith(("DFF", "SDF")):
            count["flops"] += 1
        if kind.startswith("fakeregfile"):
            count["macros"] += 1
        else:
            count["cells"] += 1
            flavour = kind.rsplit("_", 1)[-1]
            totals[flavour] = totals.get(flavour, 0) + 1
    for child, kind in modules[name]["children"]:
        if kind in modules:
            below = walk(modules, kind, f"{path}/{child}" if path else child, depth + 1, limit, rows, totals)
            for key in count:
                count[key] += below[key]
    if depth <= limit:
        rows.append((path or name, depth, count))
    return count


def main():
    netlist, stat = sys.argv[1], sys.argv[2]
    limit = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    modules = read_netlist(netlist)
    children = {kind for entry in modules.values() for _, kind in entry["children"]}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        sys.exit(f"synth_cells: {len(tops)} top modules in {netlist}")
    rows = []
    totals = {}
    walk(modules, tops[0], "", 0, limit, rows, totals)

    area = ""
    with open(stat) as handle:
        for line in handle:
            if "Chip area for top module" in line:
                area = line.split(":")[-1].strip()

    print(f"{'instance':56s} {'cells':>8s} {'flops':>7s} {'macros':>6s}")
    for path, depth, count in sorted(rows, key=lambda row: row[0] if row[1] else ""):
        label = "  " * depth + (path.split("/")[-1] if depth else path)
        print(f"{label:56s} {count['cells']:8d} {count['flops']:7d} {count['macros']:6d}")
    cells = sum(totals.values())
    print()
    print(f"standard cells {cells}, area with macros {area} um2")
    for flavour, name in FLAVOURS.items():
        share = 100.0 * totals.get(flavour, 0) / cells if cells else 0.0
        print(f"{name:5s} {totals.get(flavour, 0):8d} cells  {share:5.1f}%")


if __name__ == "__main__":
    main()
