#!/usr/bin/env python3
"""Copies a netlist or a SPEF with '/' inside flat instance and net names
replaced by '__'. sta splits such names at the '/' when it resolves the
SPEF against a Verilog netlist, so none of them would be annotated."""

import re
import sys

ESCAPED = re.compile(r"\\\S+")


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


if __name__ == "__main__":
    kind, source, target = sys.argv[1:4]
    {"netlist": netlist, "spef": spef}[kind](source, target)
