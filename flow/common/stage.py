#!/usr/bin/env python3
"""Runs a flow stage when the content of its inputs has changed.

The stamp holds a digest of every input file, of the named groups of the
flow configuration and of the keys (settings given on make's command line).
A stage is skipped when the digest matches and its outputs exist.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def config_groups(path, names):
    # a group is a paragraph whose first line is "# NAME"
    groups = {}
    with open(path) as handle:
        for paragraph in handle.read().split("\n\n"):
            lines = paragraph.strip().splitlines()
            if lines and lines[0].startswith("# "):
                groups[lines[0][2:].strip()] = paragraph.strip()
    missing = [name for name in names if name not in groups]
    if missing:
        sys.exit(f"stage: {path} has no group {', '.join(missing)}")
    return [groups[name] for name in names]


def digest(args):
    total = hashlib.sha256()
    for path in args.input:
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        with open(path, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        total.update(f"file {path} {content}\n".encode())
    if args.config:
        path, names = args.config.split(":", 1)
        for group in config_groups(path, names.split(",")):
            total.update(f"config {group}\n".encode())
    for key in args.key:
        total.update(f"key {key}\n".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("stamp")
    parser.add_argument("--input", nargs="*", default=[])
    parser.add_argument("--config", help="FILE:GROUP,GROUP,...")
    parser.add_argument("--key", nargs="*", default=[])
    parser.add_argument("--output", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    wanted = digest(args)
    outputs = all(os.path.exists(path) for path in args.output)
    if outputs and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: inputs unchanged, stage kept")
                return 0

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode != 0:
        print(f"{args.name}: failed after {elapsed:.0f} s", file=sys.stderr)
        return result.returncode
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: no {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(os.path.join(os.path.dirname(args.stamp), "elapsed_s"), "w") as handle:
        handle.write(f"{elapsed:.0f}\n")
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
