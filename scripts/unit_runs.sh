#!/usr/bin/env bash
# Builds and runs unit testbenches side by side, each judged by its own
# verdict line
set -u

if [ $# -lt 5 ]; then
    echo "unit_runs: usage: $0 FOLDER JOBS TIMEOUT_S SOURCES LIST:TOP..." >&2
    echo "unit_runs: the build command is taken from UNIT_VERILATE" >&2
    exit 2
fi
folder=$1
jobs=$2
limit=$3
sources=$4
shift 4

if [ -z "${UNIT_VERILATE:-}" ]; then
    echo "unit_runs: FAIL (UNIT_VERILATE is not set)"
    exit 1
fi

# File lists name their sources from the repository root. A patched copy
# replaces the RTL and the testbenches, so those lines take its folder.
one() {
    local list=$1
    local top=$2
    local out=$folder/$top
    local start
    rm -rf "$out" && mkdir -p "$out"
    echo 0 > "$out/ms"
    if [ ! -f "${sources}tests/unit/$list.f" ]; then
        echo "no file list" > "$out/status"
        return
    fi
    sed -e "s#^rtl/#${sources}rtl/#" -e "s#^tests/#${sources}tests/#" \
        "${sources}tests/unit/$list.f" > "$out/sources.f"
    if ! timeout "$limit" $UNIT_VERILATE -j 1 --top-module "$top" --Mdir "$out/obj" \
        -f "$out/sources.f" > "$out/build.log" 2>&1; then
        echo "build" > "$out/status"
    else
        # Every failed check is printed, not only the first
        start=$(date +%s%N)
        timeout "$limit" "$out/obj/V$top" +verilator+seed+1 +verilator+error+limit+1000 \
            > "$out/run.log" 2>&1
        echo $? > "$out/status"
        echo $((($(date +%s%N) - start) / 1000000)) > "$out/ms"
    fi
}

mkdir -p "$folder"
for entry in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    one "${entry%%:*}" "${entry#*:}" &
done
wait

# A run passes when it exits 0 in time with no error line, and its last line
# that names the testbench with PASS or FAIL says PASS
failed=0
for entry in "$@"; do
    top=${entry#*:}
    out=$folder/$top
    log=$out/run.log
    status=$(cat "$out/status" 2> /dev/null || echo none)
    milliseconds=$(cat "$out/ms" 2> /dev/null || echo 0)
    wall="$((milliseconds / 1000)).$((milliseconds % 1000 / 100)) s"
    verdict=$(grep -E "$top" "$log" 2> /dev/null | grep -E '\b(PASS|FAIL)(ED)?\b' | tail -1)
    finish=$(grep -o '\$finish at [0-9]*' "$log" 2> /dev/null | tail -1)
    if [ "$status" = "no file list" ]; then
        result="FAIL (no file list ${sources}tests/unit/${entry%%:*}.f)"
    elif [ "$status" = build ]; then
        result="FAIL (build, log $out/build.log)"
    elif [ "$status" = 124 ]; then
        result="FAIL (time-out after $limit s)"
    elif grep -q '%Error' "$log"; then
        result="FAIL ($(grep -c '%Error' "$log") error lines, ${verdict:-no verdict})"
    elif [ "$status" != 0 ]; then
        result="FAIL (exit $status, ${verdict:-no verdict})"
    elif [ -z "$verdict" ] || echo "$verdict" | grep -q FAIL; then
        result="FAIL (${verdict:-no verdict})"
    else
        result=PASS
    fi
    echo "unit_runs: $top $result, $wall wall for the run, ${finish:-no \$finish}, log $log"
    [ "$result" = PASS ] || failed=$((failed + 1))
done

echo "unit_runs: $(($# - failed)) of $# testbenches passed"
[ "$failed" -eq 0 ]
