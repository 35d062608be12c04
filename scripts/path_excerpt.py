#!/usr/bin/env python3
"""Worst setup and hold path of each mode, cut from the timing reports of a sign-off run or of flat timing."""

import argparse
import json
import pathlib
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?$")
HEADER = re.compile(r"(Startpoint|Endpoint|Path Group|Path Type|Corner): (.+)$")
PIN = re.compile(r"[\^v] (\S+) \((.+)\)$")
SLACK = re.compile(r"slack \((MET|VIOLATED)\)$")
DATA_LINES = 14
CHECKS = {"setup": "max", "hold": "min"}
CORNERS = ["SS", "TT", "FF"]


class Unreadable(Exception):
    pass


class Row:
    def __init__(self, text, where):
        self.text = text.rstrip()
        words = self.text.split()
        numbers = []
        while words and NUMBER.match(words[0]):
            numbers.append(float(words.pop(0)))
        self.description = " ".join(words)
        if not self.description:
            raise Unreadable(f"{where}: no description in '{self.text.strip()}'")
        self.net = self.description.endswith(" (net)")
        if not numbers and not self.net:
            raise Unreadable(f"{where}: no time in '{self.text.strip()}'")
        self.time = None if self.net else numbers[-1]
        self.delay = numbers[-2] if len(numbers) >= 2 and not self.net else 0.0
        match = PIN.match(self.description)
        self.pin = match.group(1).replace("\\", "") if match else None


class Path:
    """One path of report_checks -format full_clock_expanded."""

    def __init__(self, where):
        self.where = where
        self.header = {}
        self.header_lines = []
        self.columns = []
        self.launch = []
        self.capture = []
        self.slack_row = None

    @property
    def slack(self):
        return self.slack_row.time


def parse_paths(lines, start, where, stop_at_text):
    """Paths from line index start on; stops at the end, or at text outside a path when stop_at_text."""
    paths = []
    index = start
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        # the timer's warnings ahead of the paths, such as STA-1010 on
        # clocks with no common period, are not paths and are passed over
        if re.match(r"\[WARNING STA-\d+\] ", line.strip()):
            index += 1
            continue
        if line.strip() == "No paths found.":
            raise Unreadable(f"{where}:{index + 1}: no path (No paths found.)")
        if not line.startswith("Startpoint: "):
            if stop_at_text:
                break
            raise Unreadable(f"{where}:{index + 1}: not part of a path: '{line.strip()}'")
        path, index = parse_path(lines, index, where)
        paths.append(path)
    return paths, index


def parse_path(lines, index, where):
    path = Path(f"{where}:{index + 1}")

    # header, column titles and the rule under them
    while index < len(lines) and lines[index].strip():
        # a long start or end name puts its description on a line of its own
        if lines[index][0].isspace() and path.header_lines and lines[index].strip().startswith("("):
            key = HEADER.match(path.header_lines[-1].strip()).group(1)
            path.header[key] += " " + lines[index].strip()
            path.header_lines.append(lines[index].rstrip())
            index += 1
            continue
        match = HEADER.match(lines[index].strip())
        if not match or match.group(1) in path.header:
            raise Unreadable(f"{where}:{index + 1}: unexpected line in a path's header: '{lines[index].strip()}'")
        path.header[match.group(1)] = match.group(2)
        path.header_lines.append(lines[index].rstrip())
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in path.header:
            raise Unreadable(f"{path.where}: the path has no {key}")
    while index < len(lines) and not lines[index].strip():
        index += 1
    if index + 1 >= len(lines) or "Time" not in lines[index] or "Description" not in lines[index] \
            or not set(lines[index + 1].strip()) == {"-"}:
        raise Unreadable(f"{path.where}: no column titles (the path may be unconstrained)")
    path.columns = [lines[index].rstrip(), lines[index + 1].rstrip()]
    index += 2

    # launch clock and data, up to the data arrival
    while True:
        if index >= len(lines) or not lines[index].strip():
            raise Unreadable(f"{path.where}: the data path ends without its arrival time")
        row = Row(lines[index], f"{where}:{index + 1}")
        path.launch.append(row)
        index += 1
        if row.description == "data arrival time":
            break
    while index < len(lines) and not lines[index].strip():
        index += 1

    # capture clock, up to the required time
    while True:
        if index >= len(lines) or not lines[index].strip():
            raise Unreadable(f"{path.where}: the capture side ends without its required time")
        row = Row(lines[index], f"{where}:{index + 1}")
        path.capture.append(row)
        index += 1
        if row.description == "data required time":
            break

    # summary: required, arrival, slack between rules
    summary = []
    while index < len(lines) and lines[index].strip():
        text = lines[index].strip()
        index += 1
        if set(text) == {"-"}:
            continue
        row = Row(lines[index - 1], f"{where}:{index}")
        summary.append(row.description)
        if SLACK.match(row.description):
            path.slack_row = row
            break
    if path.slack_row is None or summary[:2] != ["data required time", "data arrival time"]:
        raise Unreadable(f"{path.where}: no slack after the required and arrival times")
    return path, index


def clock_pin(rows, name):
    """Index of the first row at a pin of the named instance or port, or None."""
    name = name.replace("\\", "")
    for position, row in enumerate(rows):
        if row.pin and (row.pin == name or row.pin.startswith(name + "/")):
            return position
    return None


def left_out(count, delay):
    noun = "line" if count == 1 else "lines"
    return f"{'':>40}({count} {noun} left out, {delay:g} of delay)"


def network_left_out(count):
    return f"{'':>40}({count} clock network lines left out)"


def main_stages(rows):
    """The first two and last two data rows and the largest delays between them, with a note for each gap."""
    if len(rows) <= DATA_LINES:
        return [row.text for row in rows]
    middle = sorted(range(2, len(rows) - 2), key=lambda position: -abs(rows[position].delay))
    for count in range(len(middle), -1, -1):
        kept = sorted(set([0, 1, len(rows) - 2, len(rows) - 1] + middle[:count]))
        gaps = sum(1 for before, after in zip(kept, kept[1:]) if after - before > 1)
        if len(kept) + gaps <= DATA_LINES:
            break
    lines = []
    for before, after in zip(kept, kept[1:] + [None]):
        lines.append(rows[before].text)
        if after is not None and after - before > 1:
            skipped = rows[before + 1:after]
            lines.append(left_out(len(skipped), round(sum(row.delay for row in skipped), 4)))
    return lines


def excerpt(path):
    """The path in the tool's own lines, with its clock networks folded to the arrival at each flop."""
    start = path.header["Startpoint"].split()[0]
    lines = list(path.header_lines) + [""] + path.columns

    # launch clock up to the launching pin, then the data path
    data = path.launch[:-1]
    if "input port" not in path.header["Startpoint"]:
        found = clock_pin(data, start)
        if found is not None:
            lines.append(data[0].text)
            if found > 1:
                lines.append(network_left_out(found - 1))
            lines.append(data[found].text)
            data = data[found + 1:]
    lines += main_stages(data)
    lines.append(path.launch[-1].text)
    lines.append("")

    # capture clock: its last pin is the capturing one
    pins = [position for position, row in enumerate(path.capture) if row.pin]
    capture = [row.text for row in path.capture]
    if pins and pins[-1] > 1:
        capture = [capture[0], network_left_out(pins[-1] - 1)] + capture[pins[-1]:]
    lines += capture
    lines.append(path.columns[1])
    lines.append(path.slack_row.text)
    return lines


def corner_order(name):
    return (CORNERS.index(name) if name in CORNERS else len(CORNERS), name)


def worst(paths, where):
    if not paths:
        raise Unreadable(f"{where}: no path")
    return min(paths, key=lambda path: path.slack)


def read_text(path):
    try:
        return pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def signoff_paths(folder, level):
    """{mode: {check: (corner, report, path)}} from sign-off's timing reports."""
    folder = pathlib.Path(folder)
    report = folder / "report.json"
    try:
        top = json.loads(report.read_text()).get("top")
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {report}: {error}")
    if top != level:
        raise Unreadable(f"{report} is a run of {top}, not of {level}")
    modes = sorted(entry for entry in (folder / "timing").glob("*") if entry.is_dir())
    if not modes:
        raise Unreadable(f"{folder}/timing holds no mode")
    found = {}
    for mode in modes:
        corners = sorted((entry for entry in mode.glob("*") if entry.is_dir()), key=lambda entry: corner_order(entry.name))
        if not corners:
            raise Unreadable(f"{mode} holds no corner")
        for check in CHECKS:
            candidates = []
            for corner in corners:
                file = corner / f"{check}.rpt"
                paths, _ = parse_paths(read_text(file), 0, file, False)
                for path in paths:
                    if path.header["Path Type"] != CHECKS[check]:
                        raise Unreadable(f"{path.where}: path type {path.header['Path Type']} in a {check} report")
                    candidates.append((corner.name, file, path))
                if not paths:
                    raise Unreadable(f"{file}: no path")
            found.setdefault(mode.name, {})[check] = min(candidates, key=lambda entry: entry[2].slack)
    return found


def flat_paths(folder):
    """The same from flat timing's session logs, where each session reports its worst paths under a title line."""
    folder = pathlib.Path(folder)
    logs = sorted(folder.glob("*_*.log"), key=lambda log: (log.stem.split("_")[0], corner_order(log.stem.split("_", 1)[-1])))
    if not logs:
        raise Unreadable(f"{folder} holds no session log")
    found = {}
    for log in logs:
        mode, corner = log.stem.split("_", 1)
        lines = read_text(log)
        if "FIGURES COMPLETE" not in (line.strip() for line in lines):
            raise Unreadable(f"{log}: the session did not finish")
        for check in CHECKS:
            title = f"worst {check} path, {mode}_{corner}"
            starts = [position for position, line in enumerate(lines) if line.strip() == title]
            if len(starts) != 1:
                raise Unreadable(f"{log}: {len(starts)} sections '{title}', not one")
            paths, _ = parse_paths(lines, starts[0] + 1, log, True)
            for path in paths:
                if path.header["Path Type"] != CHECKS[check]:
                    raise Unreadable(f"{path.where}: path type {path.header['Path Type']} under '{title}'")
            best = worst(paths, f"{log}: section '{title}'")
            current = found.setdefault(mode, {}).get(check)
            if current is None or best.slack < current[2].slack:
                found[mode][check] = (corner, log, best)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["signoff", "flat"])
    parser.add_argument("folder", help="sign-off's output folder, or flat timing's")
    parser.add_argument("--level", help="the design that the sign-off run judged")
    parser.add_argument("--run", required=True, help="the run's name, for the title")
    parser.add_argument("--out", required=True, help="text file to write")
    args = parser.parse_args()

    try:
        if args.kind == "signoff":
            if not args.level:
                parser.error("--level is needed for a sign-off run")
            found = signoff_paths(args.folder, args.level)
            title = f"{args.run}: worst paths of {args.level} in sign-off ({args.folder}), written by scripts/path_excerpt.py"
        else:
            found = flat_paths(args.folder)
            title = f"{args.run}: worst paths of flat timing ({args.folder}), written by scripts/path_excerpt.py"
    except Unreadable as error:
        print(f"CHECK FAIL input {error}")
        return 1

    lines = [title]
    for mode in sorted(found, key=lambda name: (name != "func", name)):
        for check in CHECKS:
            corner, source, path = found[mode][check]
            lines += ["", "", f"{check}, mode {mode}, corner {corner}, from {source}", ""]
            lines += excerpt(path)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    for mode in found:
        for check in CHECKS:
            corner, source, path = found[mode][check]
            print(f"worst {check} path, {mode} {corner}: {path.slack_row.text.strip()}, "
                  f"{path.header['Startpoint'].split()[0]} to {path.header['Endpoint'].split()[0]}")
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
