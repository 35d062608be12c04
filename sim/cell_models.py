#!/usr/bin/env python3
"""Write the cell models that a set of netlists needs, and fail on a missing one.

The kit ships simulation models for its RVT cells only. A cell of another
threshold flavour (_L, _SL) is given the model of its RVT twin under its own
name, because the flavours differ in timing only.

Every model keeps its function section as the kit writes it. The timing
section (specify block, timing checks and the gates that only form their
conditions) is left out, and the delayed copies of the inputs that the timing
checks would drive become the inputs themselves. A zero-delay simulation gives
them those values anyway, and the left-out gates serve only the timing checks.
Flip-flop outputs are delayed by 1 ps, and everything else has zero delay.
"""

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
KIT_FLAVOUR = "R"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def kit_blocks(kit_dir):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = kit_dir / name
        if not path.is_file():
            sys.exit(f"FAIL cell models: {path} is missing")
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def untimed(body):
    """The module without its timing section, delayed inputs tied to the inputs."""
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", body)
    ports = [port.strip() for port in header.group(1).split(",")]
    cut = body.find("// Timing")
    if cut >= 0:
        body = body[:cut].rstrip() + "\nendmodule"
    for port in ports:
        body = re.sub(rf"\bdelayed_{port}\b", port, body)
    lines = []
    for line in body.split("\n"):
        declared = re.match(r"\s*wire\s+([\w\s,]+);\s*$", line)
        if declared and all(name.strip() in ports for name in declared.group(1).split(",")):
            continue
        lines.append(line)
    body = "\n".join(lines)
    # A flip-flop's output changes 1 ps after its clock edge. With zero delay,
    # a flop deeper in the clock tree would otherwise take its neighbour's new
    # value on the same edge.
    if re.search(r"\baltos_dff", body):
        body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", body)
        if count != 1:
            sys.exit(f"FAIL cell models: no single output buffer in {header.group(0)}")
    if "delayed_" in re.sub(r"delayed_\w+__bar", "", body):
        sys.exit(f"FAIL cell models: cannot untie the delayed inputs of {header.group(0)}")
    return body


def netlist_cells(paths):
    used = set()
    defined = set()
    for path in paths:
        text = path.read_text()
        defined.update(MODULE.findall(text))
        for master, _ in INSTANCE.findall(text):
            if master not in KEYWORDS:
                used.add(master)
    return used, defined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--model", nargs="*", default=[], type=pathlib.Path,
                        help="model files of the macros and of cells that the kit lacks")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    for path in args.netlist + args.model:
        if not path.is_file():
            sys.exit(f"FAIL cell models: {path} is missing")

    modules, primitives = kit_blocks(args.kit)
    used, defined = netlist_cells(args.netlist)
    for path in args.model:
        defined.update(MODULE.findall(path.read_text()))

    missing = []
    written = []
    for cell in sorted(used - defined):
        match = CELL_NAME.match(cell)
        twin = f"{match.group(1)}_ASAP7_75t_{KIT_FLAVOUR}" if match else None
        if twin not in modules:
            missing.append(cell)
            continue
        body = untimed(modules[twin])
        if cell != twin:
            body = re.sub(rf"^module\s+{twin}\b", f"module {cell}", body, count=1, flags=re.MULTILINE)
        written.append(body)

    if missing:
        for cell in missing:
            print(f"FAIL cell models: no model for {cell}")
        sys.exit(1)

    lines = ["// generated by sim/cell_models.py from the kit's RVT cell models", "`timescale 1ps/1ps"]
    lines += list(primitives.values()) + written
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n\n".join(lines) + "\n")
    print(f"cell models: {len(written)} cell types, {len(used & defined)} defined by the netlists or models")


if __name__ == "__main__":
    main()
