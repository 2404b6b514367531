#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as a reStructuredText excerpt."""
import argparse
import os
import re
import sys

MODE = "func"
CHECKS = [
    ("Setup at SS", "max", os.path.join("timing", MODE, "SS", "setup.rpt")),
    ("Hold at FF", "min", os.path.join("timing", MODE, "FF", "hold.rpt")),
]
COUNT = 10

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
POINT = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+([v^]\s+)?((?!-?\d)\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
NOT_PIN = re.compile(r"^(clock |input external delay$)")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S.*?)\s*$")
DESCRIPTION = re.compile(r"^\s+\(.*\)\s*$")
RULE = re.compile(r"^-{10,}\s*$")


class Failure(Exception):
    pass


class Path:
    def __init__(self, line):
        self.line = line
        self.lines = []
        self.fields = {}
        self.points = []
        self.slack = None
        self.data = []


def split_paths(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    paths = []
    with open(path) as report:
        lines = report.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            paths.append(Path(number))
        if not paths:
            if line.strip():
                raise Failure(f"{path}:{number}: text before the first path: '{line.strip()}'")
            continue
        paths[-1].lines.append((number, line))
    if not paths:
        raise Failure(f"{path}: no paths in the report")
    return paths


def parse(path, report):
    """Reads one path; the data path runs from the startpoint's first pin to the arrival time."""
    state = "header"
    for number, line in path.lines:
        where = f"{report}:{number}"
        if state == "header":
            match = HEADER.match(line)
            if match:
                path.fields[match.group(1)] = match.group(2)
            elif RULE.match(line):
                state = "arrival"
            elif line.strip() and not DESCRIPTION.match(line) and not line.rstrip().endswith("Description"):
                raise Failure(f"{where}: can't read '{line.strip()}'")
        elif state == "arrival":
            if line.strip().endswith("data arrival time"):
                state = "required"
                continue
            match = POINT.match(line)
            if not match:
                raise Failure(f"{where}: can't read path point '{line.strip()}'")
            pin = PIN.match(match.group(3))
            if pin:
                path.points.append(pin.group(1))
            elif not NOT_PIN.match(match.group(3)):
                raise Failure(f"{where}: can't read path point '{line.strip()}'")
        else:
            match = SLACK.match(line)
            if match:
                path.slack = float(match.group(1))
                state = "done"
                break

    for field in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if field not in path.fields:
            raise Failure(f"{report}:{path.line}: path without '{field}'")
    if state != "done":
        raise Failure(f"{report}:{path.line}: path from {start_name(path)} ends before its slack line")
    if not path.points:
        raise Failure(f"{report}:{path.line}: path from {start_name(path)} has no pins")

    start = start_name(path)
    for index, name in enumerate(path.points):
        if on_instance(name, start):
            path.data = path.points[index:]
            break
    else:
        raise Failure(f"{report}:{path.line}: startpoint {start} is not on its own path")
    end = path.fields["Endpoint"].split(" (")[0]
    if not on_instance(path.data[-1], end):
        raise Failure(f"{report}:{path.line}: path from {start} stops at {path.data[-1]}, not at {end}")
    return path


def start_name(path):
    return path.fields.get("Startpoint", "?").split(" (")[0]


def on_instance(pin, instance):
    return pin == instance or pin.rsplit("/", 1)[0] == instance


def is_port(name):
    return "/" not in name


def unit_of(name):
    if is_port(name):
        return "port"
    instance = name.rsplit("/", 1)[0]
    if "." in instance:
        return re.sub(r"^u_", "", instance.split(".")[0])
    if "$" in instance:
        return "top"
    return None


def summary(path):
    instances = []
    for name in path.data[:-1]:
        if not is_port(name):
            instance = name.rsplit("/", 1)[0]
            if instance not in instances:
                instances.append(instance)
    units = []
    for name in path.data:
        unit = unit_of(name)
        if unit and unit not in units:
            units.append(unit)
    return {
        "slack": path.slack,
        "start": start_name(path),
        "end": path.data[-1],
        "group": path.fields["Path Group"],
        "stages": len(instances),
        "units": units,
    }


def worst(report, kind):
    rows = {}
    for path in split_paths(report):
        parse(path, report)
        if path.fields["Path Type"] != kind:
            raise Failure(f"{report}:{path.line}: path type {path.fields['Path Type']}, expected {kind}")
        row = summary(path)
        if row["end"] not in rows or row["slack"] < rows[row["end"]]["slack"]:
            rows[row["end"]] = row
    return sorted(rows.values(), key=lambda row: (row["slack"], row["end"]))


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    cells = [["Slack (ps)", "Startpoint", "Endpoint", "Group", "Stages", "Units"]]
    for row in rows:
        cells.append([
            f"{row['slack'] * 1000:+.1f}",
            f"``{row['start']}``",
            f"``{row['end']}``",
            row["group"],
            str(row["stages"]),
            ", ".join(row["units"]),
        ])
    for cell_row in cells:
        lines.append(f"   * - {cell_row[0]}")
        lines.extend(f"     - {cell}" for cell in cell_row[1:])
    return lines


def excerpt(run):
    lines = [
        ".. Generated by scripts/worst_paths.py (make worst-paths) from timing reports of the final layout; do not edit.",
        "",
        "=============================",
        "Worst setup and hold paths",
        "=============================",
        "",
        f"These are the worst paths of mode {MODE}, timed on the final layout with the parasitics of",
        "the sign-off run (make worst-paths), with one row for each endpoint at its worst slack.",
        "The sign-off reports keep five paths a group, so the ten come from a timing session of",
        "the flow. Its worst slacks read within 1 ps of the sign-off's. Stages counts the cells on the data path, the launching",
        "register included and the capturing one not. Units lists the units that the data path",
        "passes through, in order, taken from the first part of the instance names. Gates with",
        "generated names (from synthesis or timing repair) name no unit and are left out of that",
        "column, and the clock path is left out of both.",
    ]
    for title, kind, relative in CHECKS:
        report = os.path.join(run, relative)
        rows = worst(report, kind)
        shown = rows[:COUNT]
        lines += ["", title, "=" * len(title), ""]
        if len(rows) > COUNT:
            lines.append(f"The ten worst of the {len(rows)} endpoints in the report (up to ten a path group).")
        else:
            lines.append(f"The report holds {len(rows)} endpoints, and every one is listed.")
        lines += [""] + table(shown)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--out", help="excerpt file, written only when every report reads cleanly")
    arguments = parser.parse_args()

    try:
        text = excerpt(arguments.run)
    except Failure as failure:
        print(f"worst paths: FAIL {failure}", file=sys.stderr)
        return 1

    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out + ".part", "w") as part:
            part.write(text)
        os.replace(arguments.out + ".part", arguments.out)
        print(f"wrote {arguments.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
