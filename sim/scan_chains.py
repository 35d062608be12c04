#!/usr/bin/env python3
"""Expected scan chains of the top from the chain reports, held against a shift trace.

The trace holds one line per rising edge: edge number, scan_in as driven for
that edge, and scan_out as read just before it (binary, bit 8 first). A bit
taken at edge e into a chain of n flops is read at scan_out just before edge
e + n.
An unknown or floating scan_out bit matches nothing.
"""

import argparse
import pathlib
import sys

WINDOW = 256
MARGIN = 64
MINIMUM_ONES = 8


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


def read_report(path):
    """Segments of a report: chain -> dict(flops, last polarity, end cell, blocks)."""
    if not path.is_file():
        fail(f"{path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain = int(fields[0])
        entry = chains.setdefault(chain, {"flops": 0, "polarity": None, "end": None, "blocks": []})
        if fields[1] == "block" and len(fields) == 4 and fields[3] in "+-":
            entry["blocks"].append((fields[2], fields[3]))
        elif fields[1] == "end" and len(fields) == 4:
            entry["end"] = fields[3]
        elif fields[1].isdigit() and len(fields) == 6 and fields[3] in "+-":
            if int(fields[1]) != entry["flops"]:
                fail(f"{path}:{number}: position {fields[1]} out of order")
            expected = "-" if entry["flops"] % 2 == 0 else "+"
            if fields[3] != expected:
                fail(f"{path}:{number}: polarity {fields[3]} where the QN chain gives {expected}")
            entry["flops"] += 1
            entry["polarity"] = fields[3]
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    for chain, entry in chains.items():
        if entry["flops"] == 0 or entry["end"] is None:
            fail(f"{path}: chain {chain} has no flops or no end cell")
    return chains


def segment_polarity(entry):
    """+ when the segment's output equals its input, - when inverted."""
    inverted = entry["polarity"] == "-"
    if entry["end"].startswith("INV"):
        inverted = not inverted
    elif not entry["end"].startswith("BUF"):
        fail(f"end cell {entry['end']} is neither a buffer nor an inverter")
    return "-" if inverted else "+"


def expected_chains(top_reports, block_report):
    top = {}
    for path in top_reports:
        for chain, entry in read_report(path).items():
            if chain in top:
                fail(f"chain {chain} appears in two top reports")
            top[chain] = entry
    block = read_report(block_report)
    expected = {}
    for chain in sorted(top):
        entry = top[chain]
        length = entry["flops"]
        inverted = segment_polarity(entry) == "-"
        parts = [f"top {entry['flops']}"]
        for name, polarity in entry["blocks"]:
            if chain not in block:
                fail(f"top chain {chain} threads {name}, whose report has no chain {chain}")
            inner = segment_polarity(block[chain])
            if inner != polarity:
                fail(f"top report gives {name} chain {chain} polarity {polarity}, its own report {inner}")
            length += block[chain]["flops"]
            inverted ^= inner == "-"
            parts.append(f"{name} {block[chain]['flops']}")
        expected[chain] = (length, "-" if inverted else "+", ", ".join(parts))
    return expected


def read_trace(path):
    if not path.is_file():
        fail(f"{path} is missing")
    scan_in = []
    scan_out = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 3 or int(fields[0]) != len(scan_in):
                raise ValueError
            scan_in.append(int(fields[1], 2))
            scan_out.append(fields[2].lower())
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    return scan_in, scan_out


def bit_of(word, bit):
    """Bit of a binary word that may hold x or z, None when not 0 or 1."""
    if bit >= len(word) or word[len(word) - 1 - bit] not in "01":
        return None
    return int(word[len(word) - 1 - bit])


def measure(scan_in, scan_out, chain):
    """Every delay and polarity that the last WINDOW edges of the trace fit."""
    bits_in = [(word >> chain) & 1 for word in scan_in]
    bits_out = [bit_of(word, chain) for word in scan_out]
    edges = len(bits_in)
    fits = []
    for delay in range(1, edges - WINDOW + 1):
        for flip, polarity in ((0, "+"), (1, "-")):
            if all(bits_out[e] == bits_in[e - delay] ^ flip for e in range(edges - WINDOW, edges)):
                fits.append((delay, polarity))
    return fits


def mismatches(scan_in, scan_out, chain, delay, polarity):
    """Bits read after the chain has filled that differ from the fit or are unknown."""
    flip = 1 if polarity == "-" else 0
    return sum(1 for e in range(delay, len(scan_in))
               if bit_of(scan_out[e], chain) != ((scan_in[e - delay] >> chain) & 1) ^ flip)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--block-report", required=True, type=pathlib.Path)
    parser.add_argument("--trace", type=pathlib.Path)
    parser.add_argument("--cycles", action="store_true", help="print the edges that the trace needs, and stop")
    args = parser.parse_args()

    expected = expected_chains(args.top_report, args.block_report)
    longest = max(length for length, _, _ in expected.values())
    if args.cycles:
        print(longest + MARGIN + WINDOW)
        return
    if args.trace is None:
        fail("--trace is required")

    scan_in, scan_out = read_trace(args.trace)
    if len(scan_in) < longest + MARGIN + WINDOW:
        fail(f"trace holds {len(scan_in)} edges, {longest + MARGIN + WINDOW} are needed")

    misses = 0
    for chain, (length, polarity, parts) in expected.items():
        fits = measure(scan_in, scan_out, chain)
        if len(fits) == 1:
            delay = fits[0][0]
            ones = sum((word >> chain) & 1 for word in scan_in[len(scan_in) - WINDOW - delay:len(scan_in) - delay])
            if ones < MINIMUM_ONES:
                fail(f"chain {chain}: {ones} ones in the bits that fit, too few to tell delays apart")
            print(f"FIGURE scan_chain_length chain{chain} = {delay}")
        if fits == [(length, polarity)]:
            wrong = mismatches(scan_in, scan_out, chain, length, polarity)
            if wrong == 0:
                print(f"chain {chain}: {length} flops ({parts}), polarity {polarity}, pass")
                continue
            misses += 1
            print(f"FAIL scan: chain {chain} fits {length} {polarity} at the end of the trace, "
                  f"but {wrong} earlier bits after the fill differ or are unknown")
            continue
        misses += 1
        found = ", ".join(f"{delay} {sign}" for delay, sign in fits) or "no delay fits"
        print(f"FAIL scan: chain {chain} expected {length} flops with polarity {polarity} ({parts}), measured {found}")

    if misses:
        print(f"FAIL scan: {misses} of {len(expected)} chains")
        sys.exit(1)
    print(f"PASS scan: {len(expected)} chains")


if __name__ == "__main__":
    main()
