#!/usr/bin/env python3
"""Flow's final timing against the sign-off run's, per mode and corner."""
import argparse
import json
import os
import re
import sys

TOLERANCE_PS = 2.0


def fail(message):
    print(f"FAIL timing correlation: {message}")
    sys.exit(1)


def worst_endpoint(report):
    if not os.path.isfile(report):
        fail(f"no sign-off report {report}")
    worst = None
    endpoint = None
    with open(report) as lines:
        for line in lines:
            match = re.match(r"^Endpoint: (\S+)", line)
            if match:
                endpoint = match.group(1)
            match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if endpoint is None:
                    fail(f"slack without an endpoint in {report}")
                slack = float(match.group(1)) * 1000.0
                if worst is None or slack < worst[0]:
                    worst = (slack, endpoint)
                endpoint = None
    if worst is None:
        fail(f"no path in {report}")
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="folder of the whole sign-off run")
parser.add_argument("flow", nargs="+", help="logs of the flow's timer, named MODE_CORNER.log")
parser.add_argument("--table", help="reStructuredText table to write")
arguments = parser.parse_args()

report_file = os.path.join(arguments.signoff, "report.json")
if not os.path.isfile(report_file):
    fail(f"no {report_file}")
figures = json.load(open(report_file)).get("figures", {})

rows = []
failures = 0
for log in arguments.flow:
    name = os.path.basename(log)
    match = re.match(r"^(\w+)_(SS|FF)\.log$", name)
    if not match or not os.path.isfile(log):
        fail(f"no flow log {log}")
    mode, corner = match.groups()
    flow = {}
    for line in open(log):
        parts = line.split()
        if parts[:1] == ["CORRELATION"]:
            if len(parts) != 5 or parts[1] != mode:
                fail(f"unparsed line in {log}: {line.strip()}")
            flow[parts[2]] = (float(parts[3]), parts[4])
    for side, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
        figure = f"{side}_slack_{mode}_{corner}_ns"
        if side not in flow:
            fail(f"{log} has no {side} line")
        if figure not in figures:
            fail(f"the sign-off report has no {figure}")
        signoff = figures[figure] * 1000.0
        signoff_end = worst_endpoint(os.path.join(arguments.signoff, "timing", mode, corner, report))
        difference = flow[side][0] - signoff
        verdict = "ok" if abs(difference) <= TOLERANCE_PS else "OFF"
        failures += verdict != "ok"
        rows.append((mode, corner, side, flow[side][0], signoff, difference, flow[side][1], signoff_end[1], verdict))

table = [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Mode", "     - Corner", "     - Check", "     - Flow (ps)", "     - Sign-off (ps)",
    "     - Difference (ps)", "     - Flow's worst endpoint", "     - Sign-off's worst endpoint",
]
for mode, corner, side, flow_slack, signoff, difference, flow_end, signoff_end, verdict in rows:
    table += [f"   * - {mode}", f"     - {corner}", f"     - {side}", f"     - {flow_slack:+.1f}",
              f"     - {signoff:+.1f}", f"     - {difference:+.1f}", f"     - ``{flow_end}``",
              f"     - ``{signoff_end}``"]
    print(f"{mode} {corner} {side}: flow {flow_slack:+.2f} ps, sign-off {signoff:+.2f} ps, "
          f"difference {difference:+.2f} ps {verdict} ({flow_end} / {signoff_end})")
if arguments.table:
    with open(arguments.table, "w") as output:
        output.write("\n".join(table) + "\n")

if failures:
    fail(f"{failures} figures differ by more than {TOLERANCE_PS} ps")
print(f"PASS timing correlation: {len(rows)} figures within {TOLERANCE_PS} ps")
