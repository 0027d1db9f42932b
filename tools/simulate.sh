#!/bin/bash
# Four-state simulation with Poppy, compiled and run in one call

set -u

if [ $# -lt 6 ]; then
    echo "simulate: usage: $0 LOG TOP SOURCES MODELS TIMEOUT_S THREADS [NAME=VALUE | +PLUSARG]..." >&2
    exit 2
fi
log=$1
top=$2
sources=$3
models=$4
limit=$5
threads=$6
shift 6

for list in "$sources" "$models"; do
    [ -f "$list" ] || { echo "simulate: FAIL (missing $list)"; exit 2; }
    while read -r file; do
        [ -f "$file" ] || { echo "simulate: FAIL (missing $file)"; exit 2; }
    done < "$list"
done

# Plusargs for the run, parameters of the top, and models (kit cells and
# macros), whose modules are never tops
options=()
for word in "$@"; do
    case $word in
        +*) options+=("$word") ;;
        *=*) options+=(-G "$word") ;;
        *) echo "simulate: FAIL (unknown word $word)"; exit 2 ;;
    esac
done
while read -r file; do
    options+=(-v "$file")
done < "$models"

# Kit cell models
# FUNCTIONAL takes the models without timing. UNIT_DELAY gives every
# flip-flop 1 ns from clock to output while gates stay at zero delay, so
# clock gates and clock buffers never race the data that they clock.
mkdir -p "$(dirname "$log")"
start=$(date +%s%N)
timeout "$limit" poppy sim --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
    --timescale 1ns/1ps -nospecify -DFUNCTIONAL '-DUNIT_DELAY=#1' \
    "${options[@]}" $(cat "$sources") > "$log" 2>&1
status=$?
milliseconds=$((($(date +%s%N) - start) / 1000000))
echo "simulate: $top, run time $((milliseconds / 1000)).$((milliseconds % 1000 / 100)) s, log $log"

case $status in
    0) exit 0 ;;
    124) echo "simulate: FAIL (time-out after $limit s)"; exit 1 ;;
    *) tail -3 "$log"; echo "simulate: FAIL (exit $status)"; exit 1 ;;
esac
