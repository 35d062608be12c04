#!/usr/bin/env python3
"""Copies a netlist, a SPEF or the kit's sequential Liberty in the form that
the flat sessions read.

In a netlist or a SPEF, '/' inside flat instance and net names is replaced
by '__'. sta splits such names at the '/' when it resolves the SPEF against
a Verilog netlist, so none of them would be annotated.

In the Liberty, each clock gate's falling arc from CLK to GCLK loses its
condition, as in sign-off's copy of the kit. With the condition, sta drops
the gate's unconditional arc, the only one that passes a rising edge,
whenever ENA or SE is held at 1."""

import re
import sys

ESCAPED = re.compile(r"\\\S+")
CELL = re.compile(r"^  cell \((\S+)\)", re.M)
GATE_ARC = re.compile(r"(timing_type : combinational_fall;\n)( *)when : \"\(ENA\) \+ \(!ENA \* SE\)\";\n")


def netlist(source, target):
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            out.write(ESCAPED.sub(lambda m: m.group(0).replace("/", "__"), line))


def spef(source, target):
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*DIVIDER"):
                out.write(line)
                continue
            out.write(line.replace("\\/", "__").replace("/", "__"))


def liberty(source, target):
    with open(source) as inp:
        text = inp.read()
    starts = [match.start() for match in CELL.finditer(text)] + [len(text)]
    parts = [text[:starts[0]]]
    gates = 0
    for start, end in zip(starts, starts[1:]):
        cell = text[start:end]
        if "clock_gating_integrated_cell" in cell:
            cell, count = GATE_ARC.subn(r"\1\2\n", cell)
            if count != 1:
                sys.exit(f"{source}: {CELL.match(cell).group(1)} has {count} conditioned falling arcs from CLK to GCLK, not 1")
            gates += 1
        parts.append(cell)
    if not gates:
        sys.exit(f"{source}: no clock gate")
    with open(target, "w") as out:
        out.write("".join(parts))
    print(f"{target}: {gates} clock gates")


if __name__ == "__main__":
    kind, source, target = sys.argv[1:4]
    {"netlist": netlist, "spef": spef, "liberty": liberty}[kind](source, target)
