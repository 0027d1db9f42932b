#!/bin/bash
# Equivalence of a netlist with the RTL, by eqcheck against a gatesyn reference

set -u

if [ $# -ne 11 ]; then
    echo "equivalence: usage: $0 WORK NETLIST TOP RTL_LIST PARAMETERS LIBRARIES CLOCKS HELD REMOVED BUDGET_S THREADS" >&2
    exit 2
fi
work=$1
netlist=$2
top=$3
rtl_list=$4
parameters=$5
libraries=$6
clocks=$7
held=$8
removed=$9
budget=${10}
threads=${11}

fail() {
    echo "equivalence: FAIL ($*)"
    exit 2
}

for file in "$netlist" "$rtl_list" $libraries; do
    [ -f "$file" ] || fail "missing $file"
done

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the resolved folder with every input one level below.
mkdir -p "$work" || fail "cannot make $work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference
ref_options=()
for parameter in $parameters; do
    ref_options+=(-G "$parameter")
done
for port in $removed; do
    ref_options+=(--remove-port "$port")
done
lib_options=()
lib_list=""
for library in $libraries; do
    real=$(realpath "$library")
    lib_options+=(--lib "$real")
    lib_list="$lib_list${lib_list:+, }'$real'"
done
mapfile -t sources < "$rtl_list"
gatesyn ref --top "$top" "${lib_options[@]}" "${ref_options[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "reference not written"; }
if grep -q '^stop' "$work/in/ref.findings"; then
    fail "reference stopped: $(grep '^stop' "$work/in/ref.findings" | head -1)"
fi

# Netlist copy without the removed outputs
python3 - "$netlist" "$work/in/net.v" "$top" $removed <<'EOF' || fail "netlist copy"
import re
import sys

source, target, top, *removed = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
missing = [port for port in removed if port not in ports]
if missing:
    sys.exit(f"no port {' '.join(missing)} on {top}")
kept = [port for port in ports if port not in removed]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for port in removed:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"no single output declaration of {port}")

# Clock gates copied by region
# The layout copies a local clock gate for each region of its flops. A copy
# whose clock, enable and test enable trace through buffers and inverter
# pairs to the same nets as its original's is folded back onto the original,
# so that the proof sees the gates of the RTL. A copy that differs stays and
# fails the proof.
instance = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\n", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
buffers = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|bufbuf|clkdlybuf4s\d+)_\d+$")
inverters = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+$")
cells = {}
driver = {}
for match in instance.finditer(text):
    master, name = match.group(1), match.group(2).strip().lstrip("\\")
    pins = dict(connection.findall(match.group(3)))
    cells[name] = (master, pins, match)
    if buffers.match(master) and "A" in pins and "X" in pins:
        driver[pins["X"]] = (pins["A"], 0)
    elif inverters.match(master) and "A" in pins and "Y" in pins:
        driver[pins["Y"]] = (pins["A"], 1)


def root(net):
    seen = set()
    inverted = 0
    while net in driver and net not in seen:
        seen.add(net)
        net, inversion = driver[net]
        inverted ^= inversion
    return net, inverted


renames = {}
folded = []
for name, (master, pins, match) in cells.items():
    original = re.match(r"(.*)_region\d+$", name)
    if "sdlclkp" not in master or not original or original.group(1) not in cells:
        continue
    original_pins = cells[original.group(1)][1]
    if all(root(pins.get(pin)) == root(original_pins.get(pin)) for pin in ("CLK", "GATE", "SCE")):
        renames[pins["GCLK"]] = original_pins["GCLK"]
        folded.append(match)
for match in sorted(folded, key=lambda match: match.start(), reverse=True):
    text = text[:match.start()] + text[match.end():]


def rename(match):
    net = renames.get(match.group(2))
    if net is None:
        return match.group(0)
    return f".{match.group(1)}({net}{' ' if net.startswith(chr(92)) else ''})"


text = connection.sub(rename, text)
print(f"equivalence: {len(folded)} clock-gate copies folded onto their originals", file=sys.stderr)
open(target, "w").write(text)
EOF

# Job
clock_list=$(printf "%s, " $clocks)
held_list=""
for pair in $held; do
    held_list="$held_list${held_list:+, }${pair%%=*}: ${pair#*=}"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {$held_list}
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

# Proof
# Only exit 0 is a pass. A time-out, a refused input or a crash fails.
start=$(date +%s%N)
(cd "$work" && timeout $((budget + 120)) eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
milliseconds=$((($(date +%s%N) - start) / 1000000))
echo "equivalence: run time $((milliseconds / 1000)).$((milliseconds % 1000 / 100)) s"
grep -h 'Verdict:' "$work/run.log" | sed 's/^.*\] //'
python3 - "$work/report.json" <<'EOF'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(0)
points = report.get("comparison", {})
counted = report.get("counted", {})
print(f"equivalence: {points.get('compare_points_compared')} of {points.get('compare_points_comparable')} compare points, "
      f"{counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} macro pins, "
      f"registers {counted.get('stores')}")
for difference in points.get("differences", [])[:8]:
    print(f"equivalence: differs: {difference.get('golden')} against {difference.get('candidate')}, "
          f"after {difference.get('frames')} frames")
EOF
# Exit 0 equal, 1 different, 2 no answer
case $status in
    0) echo "equivalence: PASS"; exit 0 ;;
    1) echo "equivalence: FAIL (not equivalent)"; exit 1 ;;
    124) fail "time-out after $((budget + 120)) s" ;;
    *) tail -5 "$work/run.log"; fail "exit $status, no answer" ;;
esac
