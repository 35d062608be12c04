"""Writes a copy of a GDS without one cell, its instances and what only it used."""

import sys

import klayout.db as db

source, target, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
if not layout.has_cell(name):
    sys.exit(f"drop_cell: {source} holds no cell {name}")
layout.prune_cell(layout.cell_by_name(name), -1)
layout.write(target)
