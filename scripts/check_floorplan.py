#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
ASPECT_RATIO = 1.4
UTILIZATION = (53.0, 57.0)
MACRO_SPACING = 60.0
LEAST_CHANNEL = 14.0
BANK_ORIENTATIONS = ["N", "FS", "N", "FS"]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
CHAINS = {"rx0_clk": range(0, 2), "rx1_clk": range(2, 4), "link_clk": range(4, 6), "core_clk": range(6, 16)}

# Pin sides: patterns, edge, and the share of that edge that holds them
PIN_SIDES = [
    (["hdmi0_*", "rx0_clk", "rx0_rst_n"], "west", (0.0, 1.0)),
    (["hdmi1_*", "rx1_clk", "rx1_rst_n"], "south", (0.0, 0.5)),
    (["core_clk", "core_rst_n"], "south", (0.4, 0.6)),
    (["edp_*", "link_clk", "link_rst_n"], "east", (0.0, 1.0)),
    (["sb_*", "scan_*"], "north", (0.0, 1.0)),
]

# Cells that pass a clock or a scan bit from one pin to another
THROUGH = {"clkbuf": ("A", "X"), "buf": ("A", "X"), "bufbuf": ("A", "X"), "dlygate": ("A", "X"),
           "dlymetal": ("A", "X"), "clkdlybuf": ("A", "X"), "clkinv": ("A", "Y"), "clkinvlp": ("A", "Y"), "inv": ("A", "Y"),
           "bufinv": ("A", "Y"), "dlclkp": ("CLK", "GCLK"), "sdlclkp": ("CLK", "GCLK")}


class Results:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failed += not passed

    def note(self, name, text):
        print(f"NOTE {name}: {text}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    """Die, rows, components, pins, special net layers and net connections of a DEF."""
    design = {"rows": [], "components": {}, "pins": {}, "special_layers": Counter(), "nets": {}, "units": 1000}
    section = None
    statement = []
    for line in open(path):
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = [value / design["units"] for value in numbers[:4]]
            elif text.startswith("ROW "):
                words = text.split()
                design["rows"].append((float(words[3]) / design["units"], float(words[4]) / design["units"],
                                       int(words[7]), float(words[11]) / design["units"], words[2]))
            elif text.split()[:1] and text.split()[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = text.split()[0]
            continue
        if text.startswith("END " + section):
            section = None
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        whole = " ".join(statement)
        statement = []
        words = whole.split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", whole)
            location = (int(place[2]) / design["units"], int(place[3]) / design["units"], place[4]) if place else None
            design["components"][words[1]] = (words[2], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", whole)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", whole)
            use = re.search(r"\+ USE (\w+)", whole)
            design["pins"][words[1]] = {
                "layer": layer[1] if layer else None,
                "at": (int(place[2]) / design["units"], int(place[3]) / design["units"]) if place else None,
                "use": use[1] if use else "SIGNAL"}
        elif section == "SPECIALNETS":
            for layer, width in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN|RING)", whole):
                if int(width):
                    design["special_layers"][layer] += 1
        elif section == "NETS":
            pins = re.findall(r"\( (\S+) (\S+) \)", whole)
            design["nets"][words[1]] = [pin for pin in pins if not re.fullmatch(r"[-\d*]+", pin[0])]
    return design


def check_outline(design, sizes, results, final):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    results.item("aspect_ratio", abs(ratio / ASPECT_RATIO - 1) <= 0.02, f"die {width:.1f} x {height:.1f} um, {ratio:.3f}:1")

    rows = design["rows"]
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows)]
    row_height = sizes.get("sky130_fd_sc_hd__fill_1", (0.46, 2.72))[1]
    core[3] += row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
               if master in sizes and not re.search(r"__(fill|decap)", master))
    utilization = 100 * used / core_area
    text = f"{used / 1e6:.3f} mm2 of cells, taps and SRAMs in a core of {core_area / 1e6:.3f} mm2: {utilization:.1f}%"
    if final:
        results.item("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1], text + f" (plan {UTILIZATION[0]:g} to {UTILIZATION[1]:g}%)")
    else:
        results.note("utilization", text + ", judged only on the final placement")
    return core


def check_macros(design, sizes, core, results):
    width, height = sizes[SRAM]
    macros = sorted(((location[1], location[0], name, location[2]) for name, (master, location) in design["components"].items()
                     if master == SRAM and location), key=lambda one: (one[0], one[1]))
    results.item("macros", len(macros) == 12, f"{len(macros)} SRAMs placed, 12 planned")
    if not macros:
        return

    banks = []
    for y, x, name, orientation in macros:
        if banks and abs(banks[-1][0][0] - y) < 1.0:
            banks[-1].append((y, x, name, orientation))
        else:
            banks.append([(y, x, name, orientation)])
    results.item("banks", [len(bank) for bank in banks] == [3, 3, 3, 3],
                 f"rows of {', '.join(str(len(bank)) for bank in banks)} SRAMs from south to north")

    wrong = [f"{name} {orientation}" for index, bank in enumerate(banks) for _, _, name, orientation in bank
             if index >= len(BANK_ORIENTATIONS) or orientation != BANK_ORIENTATIONS[index]]
    results.item("orientation", not wrong, "banks alternate N and FS from bank 0 (MX is FS in DEF)"
                 + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))

    gaps = [bank[index + 1][1] - (bank[index][1] + width) for bank in banks for index in range(len(bank) - 1)]
    ends = [row[0][1] - core[0] for row in banks] + [core[2] - (row[-1][1] + width) for row in banks]
    results.item("macro_spacing", min(gaps) >= MACRO_SPACING and min(ends) >= MACRO_SPACING,
                 f"least gap {min(gaps):.1f} um between SRAMs, least {min(ends):.1f} um to a row end")

    # The south strip holds bank 0's write channel, so five gaps are expected.
    edges = [core[1]] + [edge for bank in banks for edge in (bank[0][0], bank[0][0] + height)] + [core[3]]
    channels = [edges[index + 1] - edges[index] for index in range(0, len(edges), 2)]
    results.item("channels", len(channels) == 5 and min(channels) >= LEAST_CHANNEL,
                 f"{len(channels)} channels from south to north: " + ", ".join(f"{channel:.1f}" for channel in channels)
                 + f" um, the first with the south strip; at least {LEAST_CHANNEL:g} um each")


def side_of(point, die):
    distances = {"west": point[0] - die[0], "east": die[2] - point[0], "south": point[1] - die[1], "north": die[3] - point[1]}
    return min(distances, key=distances.get)


def check_pins(design, results):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong, unplaced, claimed = [], [], set()
    for patterns, side, (start, end) in PIN_SIDES:
        for name, pin in signal.items():
            base = name.split("[")[0]
            if not any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                continue
            claimed.add(name)
            if not pin["at"]:
                unplaced.append(name)
                continue
            along = (pin["at"][0] - die[0]) / (die[2] - die[0]) if side in ("north", "south") else (pin["at"][1] - die[1]) / (die[3] - die[1])
            if side_of(pin["at"], die) != side or not start <= along <= end:
                wrong.append(f"{name} ({side_of(pin['at'], die)} {along:.2f})")
    stray = sorted(set(signal) - claimed)
    results.item("pin_sides", not wrong and not unplaced and not stray,
                 f"{len(claimed)} interface pins checked"
                 + (f"; off their side: {', '.join(wrong[:4])}" if wrong else "")
                 + (f"; unplaced: {', '.join(unplaced[:4])}" if unplaced else "")
                 + (f"; in no interface: {', '.join(stray[:4])}" if stray else ""))

    order = []
    buses = defaultdict(list)
    for name, pin in signal.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and pin["at"]:
            buses[match[1]].append((int(match[2]), pin["at"]))
    for bus, bits in buses.items():
        bits.sort()
        side = side_of(bits[0][1], die)
        along = [at[0] if side in ("north", "south") else at[1] for _, at in bits]
        if along != sorted(along) and along != sorted(along, reverse=True):
            order.append(bus)
    results.item("bus_order", not order, f"{len(buses)} buses with their bits in order" + (f"; out of order: {', '.join(order[:4])}" if order else ""))


def check_layers(design, flow_dir, results):
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    supply = set(design["special_layers"])
    flow_text = "\n".join(path.read_text() for path in sorted(Path(flow_dir).glob("*.tcl")))
    setting = re.findall(r"set_routing_layers\s.*-signal\s+(\w+)-(\w+)", flow_text)
    results.item("signal_layers", pin_layers <= SIGNAL_LAYERS and setting == [("met1", "met4")] * len(setting) and bool(setting),
                 f"pins on {', '.join(sorted(pin_layers))}; flow routes signals on "
                 + (", ".join(f"{low}-{high}" for low, high in setting) or "no stated layers"))
    straps = supply - {"met1"}
    results.item("supply_layers", supply <= SUPPLY_LAYERS and straps == {"met4", "met5"},
                 f"supply wires on {', '.join(sorted(supply)) or 'no layer'}, straps on met4 and met5 planned")


def falling_edge(master):
    """A flop that clocks on the falling edge, by its kit cell."""
    return re.search(r"__s?df[a-z]*n_\d+$", master) is not None


def trace_chains(design):
    """Chains from each scan_in port, through scan flops by their SCD pins, to a scan_out port."""
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            loads[net].append((instance, pin))
    net_of = {(instance, pin): net for net, pins in design["nets"].items() for instance, pin in pins}
    masters = {name: master for name, (master, _) in design["components"].items()}

    def through(master):
        kind = re.match(r"sky130_fd_sc_hd__([a-z]+)", master)
        return THROUGH.get(kind[1]) if kind else None

    def clock_root(instance, pin="CLK", depth=0):
        net = net_of.get((instance, pin))
        if not net or depth > 40:
            return None
        for other, other_pin in design["nets"][net]:
            if other == "PIN":
                return other_pin
            passing = through(masters.get(other, ""))
            if passing and other_pin == passing[1]:
                return clock_root(other, passing[0], depth + 1)
        return None

    def next_flop(net):
        """The scan flop whose SCD the net reaches, directly or through buffers."""
        waiting, seen = [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                passing = through(masters.get(instance, ""))
                if pin == "SCD":
                    return instance
                if passing and pin == passing[0] and net_of.get((instance, passing[1])):
                    waiting.append(net_of[(instance, passing[1])])
        return None

    chains = {}
    for port in design["pins"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        flops, seen = [], set()
        flop = next_flop(net_of.get(("PIN", port)))
        while flop and flop not in seen:
            seen.add(flop)
            flops.append(flop)
            flop = next_flop(net_of.get((flop, "Q")) or net_of.get((flop, "Q_N")))
        chains[int(match[1])] = [(flop, clock_root(flop)) for flop in flops]
    return chains


def check_scan(design, results, need_chains):
    scan_flops = [name for name, (master, _) in design["components"].items() if re.search(r"__s(e)?df", master)]
    plain_flops = [name for name, (master, _) in design["components"].items() if re.search(r"__(e)?df[a-z]+_\d", master)]
    results.item("scan_flops", not plain_flops and bool(scan_flops),
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
    chains = trace_chains(design)
    stitched = {index: chain for index, chain in chains.items() if chain}
    if not stitched and not need_chains:
        results.note("chains", "not stitched yet")
        return
    problems = []
    for clock, indexes in CHAINS.items():
        for index in indexes:
            chain = stitched.get(index, [])
            domains = {root for _, root in chain}
            if not chain or domains != {clock}:
                problems.append(f"chain {index}: {len(chain)} flops on {', '.join(sorted(str(one) for one in domains)) or 'nothing'}")
            elif "stage1" in chain[-1][0]:
                problems.append(f"chain {index} ends on the synchronizer stage {chain[-1][0]}")
            edges = [falling_edge(design["components"][flop][0]) for flop, _ in chain]
            behind = [flop for position, (flop, _) in enumerate(chain) if edges[position] and False in edges[:position]]
            if behind:
                problems.append(f"chain {index} has the falling-edge flop {behind[0]} behind a rising-edge flop")
    falling = sum(falling_edge(design["components"][flop][0]) for chain in stitched.values() for flop, _ in chain)
    counted = sum(len(chain) for chain in stitched.values())
    results.item("chains", not problems and counted == len(scan_flops),
                 f"{len(stitched)} chains hold {counted} of {len(scan_flops)} scan flops, {falling} of them on the falling edge"
                 + (f"; {'; '.join(problems[:4])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--final", action="store_true", help="judge utilization, as on the final placement")
    parser.add_argument("--chains", action="store_true", help="require the 16 stitched chains")
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent.parent / "flow"))
    parser.add_argument("--lef", action="append", help="LEF files for cell and SRAM sizes")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"
    sram_lef = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "lef" / f"{SRAM}.lef"
    sizes = read_lef_sizes(args.lef or [platform / "sky130_fd_sc_hd_merged.lef", sram_lef])
    design = read_def(args.def_file)

    results = Results()
    core = check_outline(design, sizes, results, args.final)
    check_macros(design, sizes, core, results)
    check_pins(design, results)
    check_layers(design, args.flow, results)
    check_scan(design, results, args.chains)
    print(f"floorplan check: {'FAIL' if results.failed else 'PASS'} ({results.failed} failed)")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
