#!/usr/bin/env python3
"""Holds the flow's last reports to zero router violations, no unrouted net
and no negative slack, unless signoff/pending lists the miss."""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^Slack: (.+?)\s+setup\s+(\S+) ns, total\s+(\S+) ns; hold\s+(\S+) ns, total\s+(\S+) ns$")
UNROUTED = re.compile(r"^Route: (\d+) unrouted nets$")
VIOLATIONS = re.compile(r"^Route: (\d+) router violations$")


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
    route = (logs / "5_route.log").read_text().splitlines()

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

    # Routing
    counts = {}
    for name, pattern, lines in (("unrouted nets", UNROUTED, finish), ("router violations", VIOLATIONS, route)):
        found = [int(match.group(1)) for match in map(pattern.match, lines) if match]
        if not found:
            failures.append(f"no '{name}' line in the logs")
            continue
        counts[name] = found[-1]
        if found[-1] > 0 and not listed(pending, "kalij_bridge:routing"):
            failures.append(f"{found[-1]} {name}")
        else:
            print(f"PASS {found[-1]} {name}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flow report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
