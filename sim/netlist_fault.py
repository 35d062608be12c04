#!/usr/bin/env python3
"""Copy a netlist with one planted fault, for the runs that must fail."""

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"FAIL fault: {message}")
    sys.exit(1)


def cell_block(text, name):
    """Span of an instance, from its master to the closing ');'."""
    match = re.search(rf"^\s*\S+\s+\\?{re.escape(name)}\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no instance {name}")
    return match


def bypass(text, report, chain, position):
    """The flop after the position takes the position's scan input, so the chain loses a flop."""
    names = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == str(chain) and fields[1].isdigit():
            names[int(fields[1])] = fields[2].replace("\\", "")
    if position not in names or position + 1 not in names:
        fail(f"chain {chain} has no positions {position} and {position + 1}")
    skipped = cell_block(text, names[position]).group(0)
    scan_in = re.search(r"\.SI\(([^()]*)\)", skipped)
    after = cell_block(text, names[position + 1])
    changed = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({scan_in.group(1)})", after.group(0), count=1)
    print(f"fault: chain {chain} bypasses {names[position]}")
    return text[:after.start()] + changed + text[after.end():]


def late(text, instance, port, low, high):
    """One more register on some bits of an instance's port."""
    block = cell_block(text, instance)
    connection = re.search(rf"\.{port}\(\{{(.*?)\}}\)", block.group(0), re.DOTALL)
    if not connection:
        fail(f"{instance} has no concatenated {port}")
    nets = [net.strip() for net in connection.group(1).split(",")]
    width = len(nets)
    wires = []
    cells = []
    for bit in range(low, high + 1):
        index = width - 1 - bit
        wires += [f" wire late_qn_{bit};", f" wire late_bit_{bit};"]
        cells.append(f" DFFHQNx1_ASAP7_75t_R late_register_{bit} (.CLK(clk), .D({nets[index]} ), .QN(late_qn_{bit}));")
        cells.append(f" INVx1_ASAP7_75t_R late_inverter_{bit} (.A(late_qn_{bit}), .Y(late_bit_{bit}));")
        nets[index] = f"late_bit_{bit}"
    # an escaped name ends at white space
    changed = block.group(0).replace(connection.group(0), f".{port}({{{', '.join(net + ' ' for net in nets)}}})")
    text = text[:block.start()] + changed + text[block.end():]
    first_wire = re.search(r"^ wire ", text, re.MULTILINE)
    text = text[:first_wire.start()] + "\n".join(wires) + "\n" + text[first_wire.start():]
    end = text.rindex("endmodule")
    print(f"fault: {instance}.{port}[{high}:{low}] one register later")
    return text[:end] + "\n".join(cells) + "\n" + text[end:]


def pin_net(block, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", block)
    return match.group(1).strip() if match else None


def unreset(text, gates):
    """The clock-gate enables lose the term of the reset register, as if the RTL left ~reset_n out."""
    # the reset register stores !D, so its QN is ~reset_n, maybe behind buffers
    reset = cell_block(text, re.search(r"\\(reset_n\$\S*)", text).group(1))
    inverted = {pin_net(reset.group(0), "QN")}
    grown = True
    while grown:
        grown = False
        for match in re.finditer(r"^\s*BUF\w+\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
            if pin_net(match.group(1), "A") in inverted and pin_net(match.group(1), "Y") not in inverted:
                inverted.add(pin_net(match.group(1), "Y"))
                grown = True
    for gate in gates:
        enable = pin_net(cell_block(text, gate).group(0), "ENA")
        driver = re.search(rf"^\s*\w+\s+\S+\s*\([^;]*?\.Y\({re.escape(enable)}\s*\)[^;]*?\);", text,
                           re.MULTILINE | re.DOTALL)
        if not driver:
            fail(f"no cell drives the enable of {gate}")
        changed = driver.group(0)
        for net in inverted:
            changed = re.sub(rf"\.(\w+)\({re.escape(net)}\s*\)", r".\1(1'b0)", changed)
        if changed == driver.group(0):
            fail(f"the enable of {gate} takes no term of the reset register")
        text = text[:driver.start()] + changed + text[driver.end():]
        print(f"fault: the enable of {gate} loses its reset term")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["bypass", "late", "unreset"])
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--instance", default="u_fold2")
    parser.add_argument("--port", default="win_data")
    parser.add_argument("--bits", default="96:127")
    parser.add_argument("--gates", nargs="+", default=["u_resample_gate.u_icg"])
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"{args.netlist} is missing")
    text = args.netlist.read_text()
    if args.kind == "bypass":
        if args.report is None or not args.report.is_file():
            fail("bypass needs the chain report")
        changed = bypass(text, args.report, args.chain, args.position)
    elif args.kind == "late":
        low, high = (int(value) for value in args.bits.split(":"))
        changed = late(text, args.instance, args.port, low, high)
    else:
        changed = unreset(text, args.gates)
    if changed == text:
        fail("the netlist is unchanged")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(changed)


if __name__ == "__main__":
    main()
