"""Reads the assembled GDS in KLayout and finds the routed partitions in it."""

import os
import sys

import klayout.db as db

TOP = "oronsay_vu"
PARTITION = "vu_fold"
PARTITIONS = 4
# register files of the partition and cube banks of the top, as placed
FOLD_MACROS = {"fakeregfile_128x64": 2, "fakeregfile_64x64": 1, "fakeregfile_32x46": 1}
TOP_MACROS = {"fakeregfile_128x64": 8}
KIT_CELL = "_ASAP7_75t_"


def fail(text):
    print(f"CHECK FAIL input {text}")
    sys.exit(1)


def figure(name, value):
    print(f"FIGURE {name} {value:.2f}")


def required(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    if not os.path.isfile(value):
        fail(f"no file {value}")
    return value


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    return layout


def children(layout, cell):
    """{child cell name: instance count}, arrays counted element by element."""
    found = {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        count = inst.na * inst.nb if inst.is_regular_array() else 1
        found[name] = found.get(name, 0) + count
    return found


def kit_cells(layout, placed):
    """Instances of the kit's standard cells, and the masters among them that hold no shape."""
    count = sum(number for name, number in placed.items() if KIT_CELL in name)
    empty = sorted(name for name in placed if KIT_CELL in name and layout.cell(layout.cell_by_name(name)).bbox().empty())
    return count, empty


def main():
    path = required("READBACK_GDS")
    layout = load(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"{path} has the top cells {tops}, not {TOP} alone")
    top = layout.cell(layout.cell_by_name(TOP))
    if not layout.has_cell(PARTITION):
        fail(f"{path} holds no cell {PARTITION}")
    fold = layout.cell(layout.cell_by_name(PARTITION))

    placed_top = children(layout, top)
    if placed_top.get(PARTITION, 0) != PARTITIONS:
        fail(f"{path}: {TOP} places {placed_top.get(PARTITION, 0)} {PARTITION}, not {PARTITIONS}")
    placed_fold = children(layout, fold)
    for level, placed, macros in ((TOP, placed_top, TOP_MACROS), (PARTITION, placed_fold, FOLD_MACROS)):
        for name, number in macros.items():
            if placed.get(name, 0) != number:
                fail(f"{path}: {level} places {placed.get(name, 0)} {name}, not {number}")

    # the partition's cells, standard cells with their shapes among them
    fold_cells, fold_empty = kit_cells(layout, placed_fold)
    top_cells, top_empty = kit_cells(layout, placed_top)
    if not fold_cells:
        fail(f"{path}: {PARTITION} holds no standard cell")
    if fold_empty or top_empty:
        fail(f"{path}: standard cells without shapes, such as {(fold_empty + top_empty)[:3]}")
    if fold.bbox().empty() or not any(not fold.shapes(layer).is_empty() for layer in layout.layer_indexes()):
        fail(f"{path}: {PARTITION} holds no routing of its own")

    # the same partition layout as the routed one
    reference_path = required("READBACK_FOLD_GDS")
    reference = load(reference_path)
    if not reference.has_cell(PARTITION):
        fail(f"{reference_path} holds no cell {PARTITION}")
    placed_reference = children(reference, reference.cell(reference.cell_by_name(PARTITION)))
    if placed_reference != placed_fold:
        differ = sorted(name for name in set(placed_reference) | set(placed_fold)
                        if placed_reference.get(name) != placed_fold.get(name))
        fail(f"{path}: {PARTITION} differs from {reference_path} in {len(differ)} masters, such as {differ[:3]}")

    figure(f"gds_instances_{PARTITION}", sum(placed_fold.values()))
    figure(f"gds_standard_cells_{PARTITION}", fold_cells)
    figure(f"gds_standard_cells_{TOP}", top_cells)
    figure(f"gds_partitions_{TOP}", placed_top[PARTITION])
    box = top.dbbox()
    print(f"CHECK PASS gds_{TOP} read {path}: top cell {TOP} ({box.width():.3f} x {box.height():.3f} um) "
          f"places {PARTITIONS} {PARTITION} and {top_cells} standard cells of its own")
    print(f"CHECK PASS gds_{PARTITION} {PARTITION} in {path} holds {fold_cells} standard cells and its "
          f"{sum(FOLD_MACROS.values())} register files, cell for cell as {reference_path}")
    print("FIGURES COMPLETE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
