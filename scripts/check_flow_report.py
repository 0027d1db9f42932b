#!/usr/bin/env python3
"""Holds the flow's last reports to zero router violations, no unrouted net,
no negative slack and no slew, capacitance or fanout miss, unless
signoff/pending lists the miss."""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^Slack: (.+?)\s+setup\s+(\S+) ns, total\s+(\S+) ns; hold\s+(\S+) ns, total\s+(\S+) ns$")
UNROUTED = re.compile(r"^Route: (\d+) unrouted nets$")
VIOLATIONS = re.compile(r"^(?:Route|ECO): (\d+) router violations$")
ELECTRICAL = "Report: slew, capacitance and fanout misses with scan_mode free"
# Stages that route, in flow order: the first layout, or the change made on
# an earlier layout, and the repair after either
ROUTE_LOGS = ("5_route.log", "5_change.log", "5_eco.log")


def listed(pending, key):
    return any(line.split()[0] == key for line in pending if line.strip() and not line.startswith("#"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    logs = Path(args.logs)
    pending_file = Path(args.pending)
    pending = pending_file.read_text().splitlines() if pending_file.exists() else []
    finish = (logs / "6_finish.log").read_text().splitlines()
    route_logs = [logs / name for name in ROUTE_LOGS if (logs / name).exists()]

    # Slack per path group at the final stage
    failures = []
    groups = 0
    for line in finish:
        match = SLACK.match(line)
        if not match:
            continue
        groups += 1
        group, setup, _, hold, _ = match.groups()
        for kind, value in (("setup", setup), ("hold", hold)):
            if value == "-":
                continue
            if float(value) < 0:
                key = f"kalij_bridge:slack:{kind}"
                if listed(pending, key) or listed(pending, "kalij_bridge:slack"):
                    print(f"OPEN {kind} slack of {group}: {value} ns (listed in {pending_file})")
                else:
                    failures.append(f"{kind} slack of {group}: {value} ns")
            else:
                print(f"PASS {kind} slack of {group}: {value} ns")
    if groups == 0:
        failures.append("no slack lines in 6_finish.log")

    # Routing: every routing stage must end without violations
    found = [int(match.group(1)) for match in map(UNROUTED.match, finish) if match]
    if not found:
        failures.append("no 'unrouted nets' line in 6_finish.log")
    elif found[-1] > 0 and not listed(pending, "kalij_bridge:routing"):
        failures.append(f"{found[-1]} unrouted nets")
    else:
        print(f"PASS {found[-1]} unrouted nets")
    if not route_logs:
        failures.append(f"no routing log ({', '.join(ROUTE_LOGS)}) in {logs}")
    for path in route_logs:
        found = [int(match.group(1)) for match in map(VIOLATIONS.match, path.read_text().splitlines()) if match]
        if not found:
            failures.append(f"no 'router violations' line in {path.name}")
        elif found[-1] > 0 and not listed(pending, "kalij_bridge:routing"):
            failures.append(f"{found[-1]} router violations in {path.name}")
        else:
            print(f"PASS {found[-1]} router violations in {path.name}")

    # Slew, capacitance and fanout: the violator listing after its heading
    # runs up to the next tool message or table
    if ELECTRICAL not in finish:
        failures.append("no slew, capacitance and fanout report in 6_finish.log")
    else:
        misses = []
        for line in finish[finish.index(ELECTRICAL) + 1:]:
            if line.startswith("[") or line.startswith("Layer") or line.startswith("Slack:"):
                break
            if "VIOLATED" in line:
                misses.append(line.split()[0])
        if misses and not listed(pending, "kalij_bridge:electrical"):
            failures.append(f"{len(misses)} slew, capacitance or fanout misses, first {misses[0]}")
        else:
            print(f"PASS {len(misses)} slew, capacitance or fanout misses")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flow report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
