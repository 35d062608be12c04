#!/usr/bin/env python3
"""Write the probes of the gate edge test, on the RTL or on the netlists.

Every clock gate of the design is listed here with the rule that the bench
applies to it. On the netlists each gate must appear as exactly one ICG cell,
and an ICG cell that the list does not name fails as well.
"""

import argparse
import pathlib
import re
import sys

PARTITIONS = 4
SLOTS = 16
BANKS = 8

# register delay lines with a clock gate per row: stage and depth
ROW_STAGES = [(3, 16), (4, 8), (5, 4)]

# rule numbers, as the bench reads them
RULES = {
    "resample": 0, "fft": 1, "score": 2, "spectrum": 3, "row": 4,
    "window": 5, "write": 6, "slot": 7, "dist": 8,
    "mouth_score": 9, "mouth_spec": 10, "select_score": 11, "select_spec": 12, "east": 13,
    "total": 14,
}


def fail(message):
    print(f"FAIL gate edges: {message}")
    sys.exit(1)


def gate_list():
    """(instance under dut, rule, partition, row, rows) for every gate."""
    gates = [
        ("u_reader.u_window_gate", "window", 0, 0, 0),
        ("u_writer.u_write_gate", "write", 0, 0, 0),
        ("u_select.u_east_gate", "east", 0, 0, 0),
    ]
    gates += [(f"u_writer.g_slot[{slot}].u_slot_gate", "slot", 0, slot, 0) for slot in range(SLOTS)]
    for index in range(PARTITIONS):
        gates += [
            (f"g_fold[{index}].u_dist.u_dist_gate", "dist", index, 0, 0),
            (f"g_fold[{index}].u_mouth.u_score_gate", "mouth_score", index, 0, 0),
            (f"g_fold[{index}].u_mouth.u_spec_gate", "mouth_spec", index, 0, 0),
            (f"g_fold[{index}].u_select_input.u_score_gate", "select_score", index, 0, 0),
            (f"g_fold[{index}].u_select_input.u_spec_gate", "select_spec", index, 0, 0),
        ]
    for index in range(PARTITIONS):
        # the FFT gate of each partition comes first, the row gates take their clock from it
        fold = f"u_fold{index}"
        gates += [
            (f"{fold}.u_fft_gate", "fft", index, 0, 0),
            (f"{fold}.u_resample_gate", "resample", index, 0, 0),
            (f"{fold}.u_score_gate", "score", index, 0, 0),
            (f"{fold}.u_spectrum_gate", "spectrum", index, 0, 0),
            (f"{fold}.u_scorer.u_total_gate", "total", index, 0, 0),
        ]
        for stage, depth in ROW_STAGES:
            for row in range(depth - 1):
                name = f"{fold}.u_fft.u_stage{stage}.g_register.u_delay.g_ring.g_row[{row}].u_row_gate"
                gates.append((name, "row", index, row, depth - 1))
    return gates


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def plain(name):
    """Instance name as the RTL spells it, from a netlist name."""
    return name.lstrip("\\").replace("/", ".")


def icg_cells(text):
    return [name for _, name in re.findall(r"^\s*(ICG\w+)\s+(\S+)\s*\(", text, re.MULTILINE)]


def netlist_paths(top, fold, gates):
    """Hierarchical path of the GCLK pin of each listed gate, and of the bank pins."""
    found = {}
    for name in icg_cells(top):
        found.setdefault(plain(name).removesuffix(".u_icg"), []).append(f"dut.{name} ")
    inner = {}
    for name in icg_cells(fold):
        inner.setdefault(plain(name).removesuffix(".u_icg"), []).append(name)
    for index in range(PARTITIONS):
        for key, names in inner.items():
            found.setdefault(f"u_fold{index}.{key}", []).extend(f"dut.u_fold{index}.{name} " for name in names)

    listed = {name for name, *_ in gates}
    problems = []
    for name, *_ in gates:
        count = len(found.get(name, []))
        if count != 1:
            problems.append(f"{count} ICG cells for {name}, one expected")
    for name in sorted(set(found) - listed):
        problems.append(f"ICG cell {name} is not in the gate list")
    if problems:
        for problem in problems:
            print(f"FAIL gate edges: {problem}")
        sys.exit(1)
    clocks = {name: f"{found[name][0]}.GCLK" for name, *_ in gates}

    banks = []
    for bank in range(BANKS):
        pattern = rf"^\s*fakeregfile_128x64\s+(\\g_bank\[{bank}\]\.u_bank\S*)\s*\("
        names = re.findall(pattern, top, re.MULTILINE)
        if len(names) != 1:
            fail(f"{len(names)} macros for cube bank {bank}, one expected")
        banks.append(f"dut.{names[0]} ")
    return clocks, banks


def rtl_paths(gates):
    clocks = {name: f"dut.{name}.gated_clk" for name, *_ in gates}
    banks = [f"dut.g_bank[{bank}].u_bank.u_macro" for bank in range(BANKS)]
    return clocks, banks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=pathlib.Path, help="top netlist, none for the RTL")
    parser.add_argument("--fold", type=pathlib.Path, help="partition netlist, none for the RTL")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    gates = gate_list()
    if args.top or args.fold:
        if not (args.top and args.fold):
            fail("the netlist probes need both --top and --fold")
        clocks, banks = netlist_paths(read(args.top), read(args.fold), gates)
        source = f"{args.top} and {args.fold}"
    else:
        clocks, banks = rtl_paths(gates)
        source = "the RTL"

    lines = [
        f"// generated by sim/gate_edges.py from {source}",
        f"localparam int GATES = {len(gates)};",
        "wire [GATES-1:0] gate_clock;",
        "string gate_name [GATES];",
        "int gate_rule [GATES];",
        "int gate_fold [GATES];",
        "int gate_row [GATES];",
        "int gate_rows [GATES];",
        f"wire [{BANKS - 1}:0] bank_write;",
        f"wire [{BANKS - 1}:0][6:0] bank_address;",
        f"wire [{BANKS - 1}:0] bank_upper;",
    ]
    for index, (name, *_) in enumerate(gates):
        lines.append(f"assign gate_clock[{index}] = {clocks[name]};")
    for bank, path in enumerate(banks):
        lines += [
            f"assign bank_write[{bank}] = {path}.wen_in;",
            f"assign bank_address[{bank}] = {path}.waddr_in;",
            f"assign bank_upper[{bank}] = {path}.wmask_in[63];",
        ]
    lines.append("initial begin")
    for index, (name, rule, fold, row, rows) in enumerate(gates):
        lines.append(f'  gate_name[{index}] = "{name}"; gate_rule[{index}] = {RULES[rule]}; '
                     f"gate_fold[{index}] = {fold}; gate_row[{index}] = {row}; gate_rows[{index}] = {rows};")
    lines.append("end")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"gate edges: {len(gates)} clock gates from {source}")


if __name__ == "__main__":
    main()
