#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

import numpy

PARTITION = "u_fold1"
FOLDS = ("u_fold0", "u_fold1", "u_fold2", "u_fold3")
CANDIDATE_SHARE = 0.10
THREADS = 3

MONITOR_TOP = "activity_top"
BENCH_INSTANCE = "tb"


class ActivityError(Exception):
    pass


def fail(message):
    raise ActivityError(message)


def run(command, log, cwd=None, timeout=1800):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def tree_files(tree, patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(tree, pattern)))
        if not found:
            fail(f"{pattern} matches no file in {tree}")
        files.extend(found)
    return files


def design_files(tree):
    path = os.path.join(tree, "designs", "oronsay_vu.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        design = json.load(handle)
    rtl = tree_files(tree, design["files"])
    models = tree_files(tree, [f"models/{name}.sv" for name in design["macros"]
                               if name not in ("vu_fold",)])
    bench = tree_files(tree, design["bench"]["files"])
    period = design["clocks"][0]["period_ns"]
    return design, rtl, models, bench, period


# register list from yosys

def yosys_netlist(tree, out):
    design, rtl, models, _, _ = design_files(tree)
    script = os.path.join(out, "registers.ys")
    netlist = os.path.join(out, "registers.json")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv -lib {' '.join(models)}\n")
        handle.write(f"read_slang --top {design['top']} --keep-hierarchy {' '.join(rtl)}\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        handle.write("proc\n")
        handle.write("flatten\n")
        # assertion-only $past flops go with the formal cells
        handle.write("chformal -remove\n")
        handle.write("opt_clean\n")
        handle.write("memory_collect\n")
        handle.write(f"write_json {netlist}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "yosys.log"))
    with open(netlist) as handle:
        return json.load(handle)["modules"][design["top"]]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, position))
    return names


def net_label(net, position):
    offset = net.get("offset", 0)
    if net.get("upto"):
        return offset + len(net["bits"]) - 1 - position
    return offset + position


def scope_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def clock_name(names, bit, register):
    if not isinstance(bit, int) or bit not in names:
        fail(f"register {register}: clock is a constant or unnamed net")
    scope = scope_of(register).split(".")

    def rank(candidate):
        parts = candidate[0].split(".")[:-1]
        shared = 0
        while shared < min(len(parts), len(scope)) and parts[shared] == scope[shared]:
            shared += 1
        return (-shared, len(parts), candidate[0])

    return min(names[bit], key=rank)[0]


def flop_cell_register(cell_name):
    match = re.fullmatch(r"(?:\$flatten(.*)\.)?\$driver\$(.+)", cell_name)
    if not match:
        fail(f"flip-flop cell {cell_name}: name not understood")
    scope = (match.group(1) or "").replace("\\", "")
    return f"{scope}.{match.group(2)}" if scope else match.group(2)


def flop_registers(module):
    names = bit_names(module)
    nets = module["netnames"]
    registers = []
    latches = 0
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "$dlatch":
            latches += 1
            continue
        if kind == "$mem_v2":
            registers.extend(memory_registers(cell, names))
            continue
        if not kind.startswith("$") or "dff" not in kind:
            continue
        register = flop_cell_register(cell_name)
        # a driver name may end in a select of a packed element
        while register not in nets and register.endswith("]"):
            register = register[:register.rindex("[")]
        if register not in nets:
            fail(f"flip-flop cell {cell_name}: no net named {register}")
        net = nets[register]
        positions = []
        for bit in connections["Q"]:
            if bit not in net["bits"]:
                fail(f"flip-flop cell {cell_name}: Q bit {bit} is not part of {register}")
            positions.append(net["bits"].index(bit))
        clock = clock_name(names, connections["CLK"][0], register)
        # a register split over several cells gives one entry per run of bits
        start = positions[0]
        previous = start
        for position in positions[1:] + [None]:
            if position is not None and position == previous + 1:
                previous = position
                continue
            registers.append({"register": register, "first": start, "width": previous - start + 1,
                              "label": net_label(net, start), "clock": clock,
                              "kind": kind.strip("$")})
            if position is not None:
                start = previous = position
    return registers, latches


def memory_registers(cell, names):
    parameters = cell["parameters"]
    connections = cell["connections"]
    ports = int(parameters["WR_PORTS"], 2)
    if ports == 0:
        return []
    memory = parameters["MEMID"].lstrip("\\")
    size = int(parameters["SIZE"], 2)
    offset = int(parameters["OFFSET"], 2)
    width = int(parameters["WIDTH"], 2)
    address_bits = int(parameters["ABITS"], 2)
    if int(parameters.get("RD_CLK_ENABLE", "0") or "0", 2):
        fail(f"memory {memory}: clocked read port")
    clock_bits = connections["WR_CLK"]
    address = connections["WR_ADDR"]
    words = {}
    for port in range(ports):
        clock = clock_name(names, clock_bits[port], memory)
        port_address = address[port * address_bits:(port + 1) * address_bits]
        if all(bit in ("0", "1") for bit in port_address):
            word = int("".join(reversed(port_address)), 2) - offset
            words.setdefault(word, set()).add(clock)
        else:
            for word in range(size):
                words.setdefault(word, set()).add(clock)
    registers = []
    for word in range(size):
        clocks = words.get(word)
        if not clocks:
            fail(f"memory {memory}: word {word + offset} has no write port")
        if len(clocks) > 1:
            fail(f"memory {memory}: word {word + offset} written on clocks {', '.join(sorted(clocks))}")
        registers.append({"register": f"{memory}[{word + offset}]", "first": 0, "width": width,
                          "label": 0, "clock": clocks.pop(), "kind": "memory"})
    return registers


def measured(register):
    name = register["register"]
    return not any(name.startswith(fold + ".") for fold in FOLDS if fold != PARTITION)


def write_register_list(registers, path):
    with open(path, "w") as handle:
        handle.write("register\tfirst\twidth\tlabel\tclock\tkind\n")
        for register in registers:
            handle.write("{register}\t{first}\t{width}\t{label}\t{clock}\t{kind}\n".format(**register))


def read_register_list(path):
    if not os.path.isfile(path):
        fail(f"register list {path} is missing")
    registers = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["register", "first", "width", "label", "clock", "kind"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, 6 expected")
            try:
                registers.append({"register": fields[0], "first": int(fields[1]),
                                  "width": int(fields[2]), "label": int(fields[3]),
                                  "clock": fields[4], "kind": fields[5]})
            except ValueError:
                fail(f"{path} line {number}: not understood")
    if not registers:
        fail(f"{path} lists no register")
    return registers


# workload simulation with a value-change trace of the registers and their clocks

def trace_signals(registers):
    signals = ["clk", "west_valid", "west_ready", "east_valid"]
    for register in registers:
        for name in (register["register"], register["clock"]):
            if name not in signals:
                signals.append(name)
    return signals


# Verilator stops with an internal error when $dumpvars traces the bench, so a
# monitor beside the bench writes the value changes of the listed signals.
def write_monitor(signals, path):
    lines = [f"module {MONITOR_TOP};", "  timeunit 1ps;", "  timeprecision 1ps;", "",
             f"  oronsay_vu_tb {BENCH_INSTANCE} ();", "", "  integer trace;", "  string trace_file;", "",
             "  initial begin",
             '    if (!$value$plusargs("activity_trace=%s", trace_file)) begin',
             '      $fatal(1, "+activity_trace is not given");', "    end",
             '    trace = $fopen(trace_file, "w");', "    if (trace == 0) begin",
             '      $fatal(1, "cannot write %s", trace_file);', "    end"]
    for index, name in enumerate(signals):
        lines.append(f'    $fwrite(trace, "# {index} {name}\\n");')
    # values at time 0 once the bench's initial blocks have run
    lines.append("    #0;")
    for index, name in enumerate(signals):
        lines.append(f'    $fwrite(trace, "0 {index} %h\\n", {BENCH_INSTANCE}.dut.{name});')
    lines.append("  end")
    lines.append("")
    for index, name in enumerate(signals):
        path_name = f"{BENCH_INSTANCE}.dut.{name}"
        lines.append(f'  always @({path_name}) $fwrite(trace, "%0d {index} %h\\n", $time, {path_name});')
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(tree, out, signals):
    design, rtl, models, bench, period = design_files(tree)
    monitor = os.path.join(out, "activity_top.sv")
    write_monitor(signals, monitor)
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    timescale = design["bench"]["timescale"]
    command = ["verilator", "--cc", "--main", "--exe", "--build", "--timing", "-j", str(THREADS),
               "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", MONITOR_TOP, "--Mdir", objects, "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [os.path.abspath(path) for path in models + rtl + bench] + [os.path.abspath(monitor)]
    run(command, os.path.join(out, "verilator.log"))

    # the bench reads its cases relative to the tree
    workload = design["bench"]["plusargs"][0].split()
    if workload[0] != "+test=workload":
        fail(f"the first bench run in designs/oronsay_vu.json is {workload[0]}, not +test=workload")
    trace = os.path.join(out, "registers.trace")
    log = os.path.join(out, "workload.log")
    run([os.path.join(os.path.abspath(objects), "bench"), "+verilator+seed+1", *workload,
         f"+period_ns={period}", f"+activity_trace={os.path.abspath(trace)}"], log, cwd=tree,
        timeout=600)
    with open(log) as handle:
        if not any(line.startswith("BENCH PASS") for line in handle):
            fail(f"the workload run did not pass, see {log}")
    return trace


# trace reading

def read_trace(path):
    if not os.path.isfile(path):
        fail(f"trace {path} is missing")
    names = {}
    changes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[0] == "#":
                if len(fields) != 3:
                    fail(f"{path} line {number}: not understood")
                names[fields[2]] = int(fields[1])
                changes[int(fields[1])] = []
                continue
            try:
                stamp, index, value = int(fields[0]), int(fields[1]), int(fields[2], 16)
            except (ValueError, IndexError):
                fail(f"{path} line {number}: not understood")
            if index not in changes:
                fail(f"{path} line {number}: signal {index} is not declared")
            changes[index].append((stamp, value))
    if not names:
        fail(f"trace {path} declares no signal")
    return names, changes


def rising_times(changes):
    times = []
    previous = None
    for stamp, value in changes:
        if previous is not None and value & 1 and not previous & 1:
            times.append(stamp)
        previous = value
    return times


def cycle_values(changes, edges):
    # value at the end of each cycle, a cycle running from one core edge up to the next
    ends = numpy.searchsorted(edges, [stamp for stamp, _ in changes], side="right") - 1
    values = []
    current = changes[0][1] if changes else 0
    position = 0
    for cycle in range(len(edges)):
        while position < len(changes) and ends[position] <= cycle:
            current = changes[position][1]
            position += 1
        values.append(current)
    return values


def steady_window(names, changes, edges):
    def values(name):
        if name not in names:
            fail(f"{name} is not in the trace")
        return cycle_values(changes[names[name]], edges)

    east = values("east_valid")
    west_valid = values("west_valid")
    west_ready = values("west_ready")
    first_east = next((cycle for cycle, value in enumerate(east) if value & 1), None)
    # a sample is taken on the edge that opens cycle n when valid and ready closed cycle n - 1
    taken = [cycle for cycle in range(1, len(edges)) if west_valid[cycle - 1] & west_ready[cycle - 1] & 1]
    if first_east is None or not taken:
        fail("the trace has no east word or no accepted sample")
    last_sample = taken[-1]
    if last_sample <= first_east:
        fail(f"no steady state: last sample in cycle {last_sample}, first east word in cycle {first_east}")
    return first_east, last_sample


def bit_counts(masks, width):
    if not masks:
        return numpy.zeros(width, dtype=numpy.int64)
    size = (width + 7) // 8
    data = numpy.frombuffer(b"".join(mask.to_bytes(size, "little") for mask in masks), dtype=numpy.uint8)
    bits = numpy.unpackbits(data.reshape(len(masks), size), axis=1, bitorder="little")
    return bits[:, :width].sum(axis=0, dtype=numpy.int64)


def measure(registers, names, changes):
    if "clk" not in names:
        fail("the core clock clk is not in the trace")
    edges = numpy.array(rising_times(changes[names["clk"]]), dtype=numpy.int64)
    if len(edges) < 2:
        fail("the core clock has no edges in the trace")
    first_east, last_sample = steady_window(names, changes, edges)
    windows = {"run": (0, len(edges) - 1), "steady": (first_east, last_sample)}

    clocks = {}
    for register in registers:
        if register["register"] not in names:
            fail(f"register {register['register']} is not in the trace")
        if register["clock"] not in names:
            fail(f"clock {register['clock']} of register {register['register']} is not in the trace")
        clock = register["clock"]
        if clock not in clocks:
            stamps = rising_times(changes[names[clock]])
            cycles = numpy.searchsorted(edges, stamps, side="right") - 1
            cycles = cycles[cycles >= 0]
            clocked = numpy.zeros(len(edges), dtype=bool)
            clocked[cycles] = True
            clocks[clock] = (cycles, clocked)

    values_of = {}
    results = []
    for register in registers:
        name = register["register"]
        if name not in values_of:
            values_of[name] = cycle_values(changes[names[name]], edges)
        values = values_of[name]
        mask = (1 << register["width"]) - 1
        cycles, clocked = clocks[register["clock"]]
        result = dict(register)
        for window, (first, last) in windows.items():
            changed = []
            idle = []
            for cycle in range(max(first, 1), last + 1):
                difference = ((values[cycle] ^ values[cycle - 1]) >> register["first"]) & mask
                if difference:
                    changed.append(difference)
                    if clocked[cycle]:
                        idle.append(difference)
            inside = (cycles >= first) & (cycles <= last)
            clocked_cycles = int(clocked[first:last + 1].sum())
            result[window] = {
                "cycles": last - first + 1,
                "edges": int(inside.sum()),
                "clocked": clocked_cycles,
                "changed": bit_counts(changed, register["width"]),
                "idle": clocked_cycles - bit_counts(idle, register["width"]),
            }
        results.append(result)
    return results, windows, len(edges)


# grouping

def group_of(name):
    if name.startswith(PARTITION + "."):
        local = name[len(PARTITION) + 1:]
        if local in ("reset_n", "valid_e3", "chirp_e3", "walk_e3", "data_e3", "fold"):
            return "partition", "port registers (E3, reset)"
        if local in ("fft_frames", "sample_index"):
            return "partition", "partition control"
        if local.startswith("u_resampler."):
            return "partition", "resampler"
        match = re.match(r"u_fft\.u_stage(\d)\.(.*)", local)
        if match:
            part = "delay line" if re.match(r"g_(register|memory)\.u_delay\.", match.group(2)) else "rest"
            return "partition", f"FFT stage {match.group(1)} {part}"
        match = re.match(r"u_fft\.(u_twiddle\d)\.", local)
        if match:
            return "partition", f"FFT {match.group(1)}"
        if re.match(r"u_fft\.[^.]+$", local):
            return "partition", "FFT input register"
        if local.startswith("u_scorer."):
            return "partition", "scorer"
        if local.startswith("u_spectrum_buffer."):
            return "partition", "spectrum buffer"
        return None
    if name.startswith(("u_skid.", "u_writer.")):
        return "top", "input skid and writer"
    if name.startswith("u_reader."):
        return "top", "reader and window bus"
    match = re.match(r"g_fold\[(\d)\]\.(u_dist|u_mouth|u_select_input)\.", name)
    if match:
        if match.group(2) == "u_select_input":
            return "top", "selector and east port"
        part = "distribution" if match.group(2) == "u_dist" else "capture"
        return "top", f"mouth {match.group(1)} {part}"
    if name.startswith("u_select."):
        return "top", "selector and east port"
    if name.startswith(("u_config_ring.", "u_config_core.")):
        return "top", "configuration ring and core"
    if name.startswith("u_reset."):
        return "top", "reset"
    return None


def group_order(level, group):
    match = re.match(r"FFT stage (\d) (delay line|rest)", group)
    fixed = ["port registers (E3, reset)", "resampler", "FFT input register"]
    tail = ["scorer", "spectrum buffer", "partition control", "input skid and writer",
            "reader and window bus"]
    last = ["selector and east port", "configuration ring and core", "reset"]
    if group in fixed:
        return (0, fixed.index(group), group)
    if match:
        return (1, int(match.group(1)), group)
    if group.startswith("FFT u_twiddle"):
        return (2, 0, group)
    if group in tail:
        return (3, tail.index(group), group)
    if group.startswith("mouth"):
        return (4, 0, group)
    return (5, last.index(group) if group in last else 9, group)


# reports

def share(numerator, denominator):
    return numerator / denominator if denominator else 0.0


def write_reports(results, windows, total, out, latches, registers_file):
    # registers split over several cells are joined again, bit by bit
    joined = {}
    for result in results:
        key = (result["register"], result["clock"])
        if key not in joined:
            joined[key] = dict(result, labels=[])
        else:
            entry = joined[key]
            entry["width"] += result["width"]
            for window in windows:
                for field in ("changed", "idle"):
                    entry[window][field] = numpy.concatenate((entry[window][field], result[window][field]))
        joined[key]["labels"].extend(range(result["label"], result["label"] + result["width"]))

    groups = {}
    for result in joined.values():
        found = group_of(result["register"])
        if found is None:
            fail(f"register {result['register']} belongs to no group")
        groups.setdefault(found, []).append(result)

    for level in ("partition", "top"):
        bits = open(os.path.join(out, f"{level}_bits.tsv"), "w")
        lines = open(os.path.join(out, f"{level}_registers.tsv"), "w")
        table = open(os.path.join(out, f"{level}_groups.tsv"), "w")
        bits.write("group\tregister\tbit\tclock\t" + "\t".join(
            f"{window}_{field}" for window in windows for field in ("edges", "clocked", "changed")) + "\n")
        lines.write("group\tregister\tbits\tclock\t" + "\t".join(
            f"{window}_{field}" for window in windows
            for field in ("edges", "clocked", "changed", "clocked_unchanged", "candidates")) + "\n")
        table.write("group\tflops\t" + "\t".join(
            f"{window}_{field}" for window in windows
            for field in ("clocked", "changed", "candidates")) + "\n")
        for key in sorted((key for key in groups if key[0] == level), key=lambda key: group_order(*key)):
            members = groups[key]
            flops = sum(member["width"] for member in members)
            row = [key[1], str(flops)]
            for window in windows:
                cycles = members[0][window]["cycles"]
                clocked = sum(member[window]["clocked"] * member["width"] for member in members)
                changed = sum(int(member[window]["changed"].sum()) for member in members)
                candidates = sum(int((member[window]["changed"] <
                                      CANDIDATE_SHARE * member[window]["clocked"]).sum())
                                 for member in members if member[window]["clocked"])
                row += [f"{share(clocked, flops * cycles):.4f}", f"{share(changed, flops * cycles):.4f}",
                        str(candidates)]
            table.write("\t".join(row) + "\n")
            for member in members:
                cells = [key[1], member["register"], str(member["width"]), member["clock"]]
                for window in windows:
                    figures = member[window]
                    candidates = int((figures["changed"] < CANDIDATE_SHARE * figures["clocked"]).sum()) \
                        if figures["clocked"] else 0
                    cells += [str(figures["edges"]), str(figures["clocked"]), str(int(figures["changed"].sum())),
                              str(int(figures["idle"].sum())), str(candidates)]
                lines.write("\t".join(cells) + "\n")
                for position, label in enumerate(member["labels"]):
                    cells = [key[1], member["register"], str(label), member["clock"]]
                    for window in windows:
                        figures = member[window]
                        cells += [str(figures["edges"]), str(figures["clocked"]),
                                  str(int(figures["changed"][position]))]
                    bits.write("\t".join(cells) + "\n")
        for handle in (bits, lines, table):
            handle.close()

    flops = sum(result["width"] for result in results)
    first, last = windows["steady"]
    text = [f"registers from {registers_file}: {len(joined)} registers, {flops} flip-flops "
            f"({latches} clock-gate latches of the whole design not counted)",
            f"run: {total} core cycles",
            f"steady state: cycles {first} to {last} ({last - first + 1} cycles), "
            "from the first east word to the last accepted west sample"]
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    return text


def rst_table(paths, window):
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            columns = [f"{window}_clocked", f"{window}_changed", f"{window}_candidates"]
            for column in ["group", "flops"] + columns:
                if column not in header:
                    fail(f"{path}: no column {column}")
            for line in handle:
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                lines.append((fields["group"], fields["flops"],
                              f"{100 * float(fields[columns[0]]):.1f}",
                              f"{100 * float(fields[columns[1]]):.1f}", fields[columns[2]]))
    if not lines:
        fail("no group lines")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("Group", "Flip-flops", "Clocked (%)", "Data changed (%)", "Changed in under 10 %")] + lines:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", default=".")
    parser.add_argument("--out")
    parser.add_argument("--registers")
    parser.add_argument("--trace")
    parser.add_argument("--rst", nargs="+")
    parser.add_argument("--window", choices=("run", "steady"), default="steady")
    arguments = parser.parse_args()

    try:
        if arguments.rst:
            rst_table(arguments.rst, arguments.window)
            return 0
        if not arguments.out:
            fail("--out is not given")
        os.makedirs(arguments.out, exist_ok=True)
        started = time.time()
        tree = os.path.abspath(arguments.tree)
        latches = 0
        if arguments.registers:
            registers = read_register_list(arguments.registers)
            registers_file = arguments.registers
        else:
            module = yosys_netlist(tree, arguments.out)
            registers, latches = flop_registers(module)
            registers = [register for register in registers if measured(register)]
            registers_file = os.path.join(arguments.out, "registers.list")
            write_register_list(registers, registers_file)
        trace = arguments.trace or simulate(tree, arguments.out, trace_signals(registers))
        names, changes = read_trace(trace)
        results, windows, total = measure(registers, names, changes)
        text = write_reports(results, windows, total, arguments.out, latches, registers_file)
        text.append(f"time: {time.time() - started:.0f} s")
        print("\n".join(text))
        print(f"PASS activity: {arguments.out}")
        return 0
    except ActivityError as error:
        print(f"FAIL activity: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
