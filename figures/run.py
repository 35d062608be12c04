#!/usr/bin/env python3
"""Runs a figure script once a session and collects its FIGURE and CHECK lines."""

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import time

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
CHECK = re.compile(r"^CHECK (PASS|FAIL) (\S+)(?: (.*))?$")
ERROR = re.compile(r"^(Error|\[ERROR|ERROR)\b")
COMPLETE = "FIGURES COMPLETE"


def run_session(name, command, env, log_path, timeout):
    """The session's figures and checks, and the reasons it could not run."""
    problems = []
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            if result.returncode:
                problems.append(f"{name}: exit status {result.returncode}")
        except subprocess.TimeoutExpired:
            problems.append(f"{name}: no result within {timeout} s")
        except OSError as error:
            problems.append(f"{name}: cannot start {command[0]}: {error}")
    seconds = time.monotonic() - start

    figures, checks, complete = [], [], False
    for line in pathlib.Path(log_path).read_text(errors="replace").splitlines():
        if line.strip() == COMPLETE:
            complete = True
        elif line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                problems.append(f"{name}: unreadable line '{line}'")
                continue
            try:
                value = float(match.group(2))
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                problems.append(f"{name}: {match.group(1)} is not a number ({match.group(2)})")
            figures.append((match.group(1), match.group(2)))
        elif line.startswith("CHECK"):
            match = CHECK.match(line)
            if not match:
                problems.append(f"{name}: unreadable line '{line}'")
                continue
            checks.append(match.groups())
        elif ERROR.match(line):
            problems.append(f"{name}: {line.strip()}")
    if not complete:
        problems.append(f"{name}: the script did not finish (no '{COMPLETE}')")
    if not figures:
        problems.append(f"{name}: no figure")
    return figures, checks, problems, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the logs and figures.txt")
    parser.add_argument("--session", action="append", default=[],
                        help="MODE:CORNER, given to the script as FLAT_MODE and FLAT_CORNER")
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines, failed = [], []
    for session in args.session or ["single"]:
        env = dict(os.environ)
        if ":" in session:
            env["FLAT_MODE"], env["FLAT_CORNER"] = session.split(":", 1)
        name = session.replace(":", "_")
        figures, checks, problems, seconds = run_session(name, command, env, out / f"{name}.log", args.timeout)
        lines.append(f"# session {name}, {seconds:.0f} s, log {out / (name + '.log')}")
        lines += [f"FIGURE {figure} {value}" for figure, value in figures]
        lines += [f"CHECK {status} {check} {text or ''}".rstrip() for status, check, text in checks]
        lines += [f"ERROR {problem}" for problem in problems]
        failed += problems + [f"{name}: {check} {text or ''}" for status, check, text in checks if status == "FAIL"]

    text = "\n".join(lines) + "\n"
    (out / "figures.txt").write_text(text)
    sys.stdout.write(text)
    if failed:
        print(f"{len(failed)} failed:", *failed, sep="\n  ")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
