#!/usr/bin/env python3
"""Port timing of the block's Liberty views against its flat routed timing."""
import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

TOLERANCE_PS = 2.0
GROUPS = ["in_*", "out_*", "err_*", "scan_*", "rst_n"]
ARCS = [
    ("setup", "setup", max),
    ("hold", "hold", max),
    ("output_max", "clock to output, latest", max),
    ("output_min", "clock to output, earliest", min),
]


def fail(message):
    print(f"FAIL port timing: {message}")
    sys.exit(1)


def read_log(path, side):
    """Arcs {(port, check): (ps, memory)} and the other records of a session log."""
    if not os.path.isfile(path):
        fail(f"no log {path}")
    arcs = {}
    bounds = {}
    insertion = {}
    for line in open(path):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "FAIL":
            fail(f"{path}: {line.strip()}")
        if parts[0] == "PORT":
            if len(parts) == 5 and parts[4] == "none" and parts[1] == side:
                arcs[(parts[2], parts[3])] = None
            elif len(parts) == 6 and parts[1] == side:
                arcs[(parts[2], parts[3])] = (float(parts[4]), parts[5] == "1")
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
        elif parts[0] == "BOUND":
            bounds[parts[1]] = float(parts[2])
        elif parts[0] == "INSERTION":
            if len(parts) != 5:
                fail(f"unparsed line in {path}: {line.strip()}")
            insertion[parts[1]] = (float(parts[2]), parts[3], parts[4] == "1")
    if not arcs:
        fail(f"{path} has no port lines")
    return arcs, bounds, insertion


def clock_tree_paths(view):
    """Rising clock insertion of a view at zero slew, {'min': ps, 'max': ps}."""
    if not os.path.isfile(view):
        fail(f"no view {view}")
    text = open(view).read()
    templates = dict(re.findall(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*"([^"]*)"', text))
    found = {}
    for side in ("min", "max"):
        match = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;.*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"" % side,
                          text, re.S)
        if not match:
            fail(f"{view} has no {side}_clock_tree_path")
        template, values = match.groups()
        if float(templates.get(template, "1").split(",")[0]) != 0.0:
            fail(f"{view}: the {side}_clock_tree_path table does not start at zero slew")
        found[side] = float(values.split(",")[0])
    return found


def derates(sdc):
    """The global early and late cell derates of the views' constraints."""
    found = {}
    for line in open(sdc):
        match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        fail(f"{sdc} has no global early and late cell derates")
    return found


def group_of(port):
    base = port.split("[")[0]
    matches = [group for group in GROUPS if fnmatch.fnmatchcase(base, group)]
    if len(matches) != 1:
        fail(f"port {port} falls in {len(matches)} groups of {GROUPS}")
    return matches[0]


def source_label(layout, commit_name):
    digest = hashlib.sha256()
    with open(layout, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    if not commit_name:
        commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                                capture_output=True, text=True)
        if commit.returncode != 0:
            fail(f"git describe failed: {commit.stderr.strip()}")
        commit_name = commit.stdout.strip()
    return f"layout {os.path.basename(layout)} sha256 {digest.hexdigest()[:12]}, commit {commit_name}"


def signed(value):
    text = f"{value:+.1f}"
    return "+0.0" if text == "-0.0" else text


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


parser = argparse.ArgumentParser()
parser.add_argument("--case", nargs=5, action="append", required=True, metavar=("MODE", "CORNER", "FLAT", "VIEW_LOG", "VIEW"),
                    help="mode, corner, flat session log, view session log, Liberty view")
parser.add_argument("--sdc", required=True, help="constraints of the views")
parser.add_argument("--layout", required=True, help="routed database the views come from")
parser.add_argument("--table", required=True, help="reStructuredText to write")
parser.add_argument("--commit", help="commit whose flow built the layout (default: git describe of the checkout)")
arguments = parser.parse_args()

derate = derates(arguments.sdc)
port_rows = []
insertion_rows = []
bound_notes = []
flagged = []
compared = 0

for mode, corner, flat_log, view_log, view in arguments.case:
    flat, bounds, insertion = read_log(flat_log, "flat")
    model, _, _ = read_log(view_log, "model")
    if set(flat) != set(model):
        fail(f"{mode} {corner}: the flat and view sessions time different ports")
    ports = sorted({port for port, _ in flat})
    for group in GROUPS:
        members = [port for port in ports if group_of(port) == group]
        if not members:
            fail(f"{mode} {corner}: no port in group {group}")
        for check, label, worst in ARCS:
            pairs = [(port, flat[(port, check)], model[(port, check)]) for port in members if (port, check) in flat]
            pairs = [pair for pair in pairs if pair[1] is not None or pair[2] is not None]
            if not pairs:
                continue
            notes = []
            one_sided = [port for port, flat_arc, model_arc in pairs if flat_arc is None or model_arc is None]
            if one_sided:
                notes.append(f"flagged: {len(one_sided)} arcs on one side only ({one_sided[0]})")
                flagged.append(f"{mode} {corner} {group} {label}: {len(one_sided)} arcs on one side only")
            both = [(port, flat_arc, model_arc) for port, flat_arc, model_arc in pairs
                    if flat_arc is not None and model_arc is not None]
            compared += len(both)
            if not both:
                port_rows.append([mode, corner, f"``{group}``", label, "", "", "", "; ".join(notes)])
                continue
            flat_worst = worst(both, key=lambda pair: pair[1][0])
            model_worst = worst(both, key=lambda pair: pair[2][0])
            port, flat_arc, model_arc = max(both, key=lambda pair: abs(pair[2][0] - pair[1][0]))
            difference = model_arc[0] - flat_arc[0]
            over = [pair for pair in both if abs(pair[2][0] - pair[1][0]) > TOLERANCE_PS]
            optimistic = [pair for pair in over if (pair[2][0] < pair[1][0]) == (worst is max)]
            for flagged_pairs in (optimistic, over):
                if flagged_pairs:
                    focus = max(flagged_pairs, key=lambda pair: abs(pair[2][0] - pair[1][0]))
                    focus_port, focus_difference = focus[0], focus[2][0] - focus[1][0]
                    break
            if over:
                kind = "optimistic" if optimistic else "pessimistic"
                count = len(optimistic) if optimistic else len(over)
                notes.append(f"flagged: {count} ports {kind} by over {TOLERANCE_PS:g} ps, most ``{focus_port}``")
                flagged.append(f"{mode} {corner} {group} {label}: {count} ports where the view is {kind} by "
                               f"more than {TOLERANCE_PS:g} ps, most {focus_port} ({focus_difference:+.2f} ps)")
            memory = [pair[0] for pair in both if pair[1][1]]
            if memory:
                notes.append(f"estimate: {len(memory)} paths at a memory")
            if group == "rst_n" and check == "setup":
                notes.insert(0, "recovery")
            port_rows.append([mode, corner, f"``{group}``", label, f"{model_worst[2][0]:.1f}", f"{flat_worst[1][0]:.1f}",
                              signed(difference), "; ".join(notes)])
    for name, used in sorted(bounds.items()):
        bound_notes.append((mode, corner, name, used))

    if set(insertion) != {"min", "max"}:
        fail(f"{flat_log} has no clock insertion")
    tree = clock_tree_paths(view)
    view_min = tree["min"] * derate["early"]
    view_max = tree["max"] * derate["late"]
    differences = [view_min - insertion["min"][0], view_max - insertion["max"][0]]
    largest = max(differences, key=abs)
    notes = [f"``{insertion['min'][1]}`` to ``{insertion['max'][1]}``"]
    if any(memory for _, _, memory in insertion.values()):
        notes.append("estimate: a memory sink")
    if abs(largest) > TOLERANCE_PS:
        notes.append("flagged")
        flagged.append(f"{mode} {corner} clock insertion: view and flat differ by {largest:+.2f} ps")
    insertion_rows.append([mode, corner, f"{insertion['min'][0]:.1f}", f"{insertion['max'][0]:.1f}", f"{view_min:.1f}",
                           f"{view_max:.1f}", signed(largest), "; ".join(notes)])

modes = list(dict.fromkeys(mode for mode, *_ in arguments.case))
lines = [
    f".. Generated by scripts/port_timing.py (make views) from {source_label(arguments.layout, arguments.commit)}",
    "",
    "Each time is taken from the clock edge at the block's ``clk`` pin, with the block's own derates",
    "and without clock uncertainty, which the top adds. The flat figures come from the routed netlist",
    "and the open extractor's SPEF, the view figures from the Liberty view timed as an instance of the",
    "block. The views' delay arcs and clock insertion leave the cell derate to the top, which must apply",
    f"the block's {derate['early']:g} and {derate['late']:g}; their setup and hold arcs already hold it.",
    f"The modes are {' and '.join(modes)}, timed on the same view of each corner. In shift, ``scan_en`` is held",
    "high and has no arc. A port that differs by more than "
    f"{TOLERANCE_PS:g} ps either way fails the check and is flagged.",
    "The memories have typical views only, so a figure whose path reaches one is an estimate.",
    "",
]
lines += list_table("Port timing, worst port of each group", [
    "Mode", "Corner", "Ports", "Arc", "View (ps)", "Flat (ps)", "Largest difference (ps)", "Note"], port_rows)
lines += [
    "The top balances its own tree against the clock insertion below, from the ``clk`` pin to the",
    "block's sinks. The view columns are the views' clock tree arcs at zero slew, with the derate applied.",
    "",
]
lines += list_table("Clock insertion", [
    "Mode", "Corner", "Min (ps)", "Max (ps)", "View min (ps)", "View max (ps)", "Largest difference (ps)", "Sinks"],
    insertion_rows)
for mode, corner, name, used in bound_notes:
    lines.append(f"In {mode} at {corner}, ``{name}`` uses {used:.1f} ps of its bound, which ignores the clock latency.")
if bound_notes:
    lines += [
        "The view gives that input as a recovery arc against the clock, with the clock insertion counted",
        "in, so the top keeps the bound on its own path to the pin.",
        "",
    ]

with open(arguments.table, "w") as output:
    output.write("\n".join(lines))

for row in port_rows:
    print(f"{row[0]:5} {row[1]} {row[2].strip('`'):7} {row[3]:26} view {row[4]:>7} flat {row[5]:>7} largest {row[6]:>6} {row[7]}")
for row in insertion_rows:
    print(f"{row[0]:5} {row[1]} clock insertion: flat {row[2]} to {row[3]} ps, view {row[4]} to {row[5]} ps ({row[6]}) {row[7]}")
for mode, corner, name, used in bound_notes:
    print(f"{mode:5} {corner} {name}: {used:.2f} ps of the bound used")
if flagged:
    for item in flagged:
        print(f"flagged {item}")
    fail(f"{len(flagged)} figures where the view and the flat timing differ by more than {TOLERANCE_PS:g} ps or have no match")
print(f"PASS port timing: {compared} arcs, none more than {TOLERANCE_PS:g} ps from the flat timing")
