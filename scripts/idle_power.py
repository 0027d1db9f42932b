#!/usr/bin/env python3
"""Idle power: standard-cell power in self-refresh against full load."""

import argparse
import json
import os
import re
import subprocess
import sys

WINDOWS = {"full": "full load", "idle": "self-refresh"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MACROS = 12
ANNOTATED_PCT = 95.0
CLOCK_TOLERANCE = 0.01
BUDGET_TOLERANCE = 0.005


BUDGET = (
    ("core_clk tree, its local gates and the trees below them", 2.0),
    ("live input: its tree above and below its gates, receiver, configuration FIFO", 3.0),
    ("panel timing, phase lock and compares", 0.8),
    ("configuration, sequencer and sideband", 1.0),
    ("everything else (link tree above its gate, synchronizers, the other input, gated trees, leakage)", 2.2),
)


class CheckError(Exception):
    pass


def read_windows(path):
    """Figures and verdict of the workload run, one printed line each."""
    if not os.path.isfile(path):
        raise CheckError(f"no window file {path}")
    figures = {}
    verdict = None
    for line in open(path).read().splitlines():
        figure = re.fullmatch(r"FIGURE ([a-z_]+) ([0-9]+(?:\.[0-9]+)?)", line)
        bench = re.fullmatch(r"BENCH (PASS|FAIL.*)", line)
        if figure:
            figures[figure[1]] = float(figure[2])
        elif bench:
            verdict = bench[1]
        else:
            raise CheckError(f"unparsed line in {path}: '{line}'")
    for window in WINDOWS:
        for bound in ("start", "end"):
            if f"{window}_{bound}_ns" not in figures:
                raise CheckError(f"the workload run printed no {window}_{bound}_ns")
        if figures[f"{window}_end_ns"] <= figures[f"{window}_start_ns"]:
            raise CheckError(f"the {window} window ends before it starts")
    if verdict is None:
        raise CheckError("the workload run printed no verdict")
    return figures, verdict


def read_clocks(log, window, start_ns, end_ns, periods):
    """Clocks that stood still in a dump run's window.

    Every clock must run at its constrained period or stand still, because
    the power analysis takes a running tree at that period.
    """
    if not os.path.isfile(log):
        raise CheckError(f"no log {log}")
    edges = {}
    bounds = None
    for line in open(log, errors="replace"):
        if not line.startswith("POWER "):
            continue
        line = line.rstrip("\n")
        window_line = re.fullmatch(r"POWER window ([0-9]+) ([0-9]+)", line)
        clock_line = re.fullmatch(r"POWER clock ([a-z0-9_]+) ([0-9]+)", line)
        if window_line:
            bounds = (float(window_line[1]), float(window_line[2]))
        elif clock_line:
            edges[clock_line[1]] = int(clock_line[2])
        else:
            raise CheckError(f"unparsed line in {log}: '{line}'")
    if bounds != (start_ns, end_ns):
        raise CheckError(f"{log} does not end its dump at the {window} window")
    stopped = []
    for clock, period in periods.items():
        if clock not in edges:
            raise CheckError(f"{log} counts no edges of {clock}")
        expected = (end_ns - start_ns) / period
        if edges[clock] == 0:
            stopped.append(clock)
        elif abs(edges[clock] - expected) > CLOCK_TOLERANCE * expected + 1:
            raise CheckError(f"{clock} has {edges[clock]} edges in the {window} window, "
                             f"{expected:.0f} at its constrained period")
    return stopped


def check_dump(vcd, start_ns, end_ns):
    """The dump must begin and end exactly at its window."""
    if not os.path.isfile(vcd):
        raise CheckError(f"no dump {vcd}")
    first = None
    with open(vcd, "rb") as stream:
        for line in stream:
            if re.fullmatch(rb"#([0-9]+)\s*", line):
                first = int(line[1:])
                break
        stream.seek(max(0, os.path.getsize(vcd) - 4096))
        times = re.findall(rb"^#([0-9]+)\s*$", stream.read(), re.M)
    if first is None or not times:
        raise CheckError(f"no time in {vcd}")
    for name, time, bound in (("start", first, start_ns), ("end", int(times[-1]), end_ns)):
        if time != round(bound * 1000):
            raise CheckError(f"{vcd} has its {name} at {time} ps, its window at {round(bound * 1000)} ps")


def read_power(reports, log):
    """Standard-cell and clock-tree power of one window, in W."""
    macros = re.search(r"^macros ([0-9]+)$", open(log).read(), re.M)
    if not macros:
        raise CheckError(f"the power analysis ended early, see {log}")
    if int(macros[1]) != MACROS:
        raise CheckError(f"{macros[1]} SRAM instances in the netlist, expected {MACROS}")

    counts = {}
    for line in open(os.path.join(reports, "annotation.txt")).read().splitlines():
        row = re.fullmatch(r"\s*([a-z_]+)\s+([0-9]+)\s*", line)
        if row:
            counts[row[1]] = int(row[2])
        elif line.strip():
            raise CheckError(f"unparsed line in {reports}/annotation.txt: '{line}'")
    if "vcd" not in counts:
        raise CheckError(f"no pins annotated from the dump in {reports}/annotation.txt")
    annotated_pct = 100.0 * counts["vcd"] / sum(counts.values())
    if annotated_pct < ANNOTATED_PCT:
        raise CheckError(f"the dump annotates {annotated_pct:.1f}% of the pins, below {ANNOTATED_PCT}%")

    rows = {}
    number = r"([0-9.]+e[-+][0-9]+)"
    for line in open(os.path.join(reports, "power.txt")).read().splitlines():
        row = re.fullmatch(rf"([A-Z][a-z]+)\s+{number}\s+{number}\s+{number}\s+{number}\s+[0-9.]+%", line)
        if row and row[1] in GROUPS:
            rows[row[1]] = float(row[5])
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise CheckError(f"no {', '.join(missing)} row in {reports}/power.txt")

    # A misread column would show as groups that miss the total by far.
    cells = rows["Sequential"] + rows["Combinational"] + rows["Clock"]
    if abs(rows["Total"] - cells - rows["Macro"] - rows["Pad"]) > 1e-3 * rows["Total"]:
        raise CheckError(f"the groups of {reports}/power.txt do not add up to its total")
    return cells, rows["Clock"], annotated_pct


def read_budget(path, live):
    """Self-refresh power by the plan's budget lines, in W."""
    tags = {}
    lines = [0.0] * len(BUDGET)
    number = r"(-?[0-9.]+(?:e[-+][0-9]+)?)"
    rows = 0
    for line in open(path).read().splitlines():
        tree = re.fullmatch(r"tree (\S+) (\S+) (\S+)", line)
        if tree:
            tags[tree[1]] = (tree[2], tree[3])
            continue
        row = re.fullmatch(rf"\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S+)", line)
        if not row:
            continue
        rows += 1
        name = row[5]
        if name.endswith("u_sram.u_macro"):
            continue
        unit = name.split(".")[0]
        port, root = tags.get(name, (None, None))
        if port == "core_clk" and root == "-":
            index = 0
        elif port == f"rx{live}_clk" or unit in (f"u_rx{live}", f"u_rx{live}_cfg_fifo"):
            index = 1
        elif port is None and unit in ("u_panel", "u_lock", "u_compare0", "u_compare1"):
            index = 2
        elif port is None and unit in ("u_config", "u_sequencer", "u_sideband"):
            index = 3
        else:
            index = 4
        lines[index] += float(row[4])
    if rows == 0 or not tags:
        raise CheckError(f"no instance rows or no clock trees in {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder with the windows, dump logs and dumps")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", required=True, help="the design's scope in the dumps")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--budget", action="store_true", help="split self-refresh by the plan's budget lines")
    args = parser.parse_args()

    design = json.load(open("design.json"))
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    try:
        for path in (args.netlist, args.spef, args.cell_lib, args.sram_lib, args.sdc):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        figures, verdict = read_windows(os.path.join(args.run, "windows.txt"))

        windows = {}
        for window in WINDOWS:
            start_ns = figures[f"{window}_start_ns"]
            end_ns = figures[f"{window}_end_ns"]
            vcd = os.path.join(args.run, f"{window}.vcd")
            stopped = read_clocks(os.path.join(args.run, f"{window}.log"), window, start_ns, end_ns, periods)
            check_dump(vcd, start_ns, end_ns)
            windows[window] = (vcd, stopped)

        # Both windows at once, each in a session of its own
        sessions = {}
        for window, (vcd, stopped) in windows.items():
            reports = os.path.join(args.run, "reports", window)
            os.makedirs(reports, exist_ok=True)
            environment = dict(os.environ, DESIGN=design["top"], CELL_LIB=args.cell_lib, SRAM_LIB=args.sram_lib,
                               SDC_FILE=args.sdc, POWER_NETLIST=args.netlist, POWER_SPEF=args.spef, VCD=vcd,
                               VCD_SCOPE=args.scope, STOPPED_CLOCKS=" ".join(stopped), REPORTS=reports)
            if args.budget and window == "idle":
                environment["BUDGET_REPORT"] = os.path.join(reports, "instances.txt")
            log = os.path.join(reports, "sta.log")
            with open(log, "w") as output:
                sessions[window] = subprocess.Popen(["sta", "-no_splash", "-exit", "scripts/idle_power.tcl"],
                                                    env=environment, stdout=output, stderr=subprocess.STDOUT)
        for process in sessions.values():
            process.wait()
        results = {}
        for window, (vcd, stopped) in windows.items():
            reports = os.path.join(args.run, "reports", window)
            results[window] = read_power(reports, os.path.join(reports, "sta.log")) + (stopped,)
    except CheckError as error:
        print(f"FAIL idle power: {error}")
        return 1

    print(f"netlist {args.netlist}")
    print(f"parasitics {args.spef}")
    for window, name in WINDOWS.items():
        cells, clock, annotated_pct, stopped = results[window]
        print(f"{name:<13} {figures[window + '_start_ns']:.0f} to {figures[window + '_end_ns']:.0f} ns, "
              f"{cells * 1e3:.3f} mW standard cells, clock tree {100.0 * clock / cells:.1f}%, "
              f"{annotated_pct:.1f}% of pins annotated, stopped clocks: {' '.join(stopped) or 'none'}")
    percent = 100.0 * results["idle"][0] / results["full"][0]
    print(f"idle_power_pct = {percent:.2f}")

    if args.budget:
        stopped = results["idle"][3]
        live = [index for index in (0, 1) if f"rx{index}_clk" not in stopped]
        if len(live) != 1:
            print(f"FAIL idle power: no single live input in self-refresh (stopped: {' '.join(stopped)})")
            return 1
        try:
            lines = read_budget(os.path.join(args.run, "reports", "idle", "instances.txt"), live[0])
        except CheckError as error:
            print(f"FAIL idle power: {error}")
            return 1
        # A misread or missing instance shows as lines that miss the total
        if abs(sum(lines) - results["idle"][0]) > BUDGET_TOLERANCE * results["idle"][0]:
            print(f"FAIL idle power: the budget lines add up to {sum(lines) * 1e3:.3f} mW, "
                  f"the self-refresh total is {results['idle'][0] * 1e3:.3f} mW")
            return 1
        print(f"budget, self-refresh with input {live[0]} live (mW): plan, measured")
        for (name, plan), measured in zip(BUDGET, lines):
            print(f"  {name}: {plan:.1f}, {measured * 1e3:.2f}")
        print(f"  sum: {sum(plan for _, plan in BUDGET):.1f}, {sum(lines) * 1e3:.2f}")

    passed = True
    if verdict != "PASS":
        print(f"FAIL idle power: the workload run on the netlist ended in BENCH {verdict}")
        passed = False
    if percent >= args.limit_pct:
        print(f"FAIL idle power: {percent:.2f}% of full load, limit {args.limit_pct:g}%")
        passed = False
    if passed:
        print(f"PASS idle power: {percent:.2f}% of full load, limit {args.limit_pct:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
