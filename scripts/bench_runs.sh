#!/usr/bin/env bash
# Testbench runs side by side, each to its own log, judged by their last
# verdict line
set -u

if [ $# -lt 5 ]; then
    echo "bench_runs: usage: $0 BINARY FOLDER JOBS TIMEOUT_S RUN..." >&2
    exit 2
fi
binary=$1
folder=$2
jobs=$3
limit=$4
shift 4

if [ ! -x "$binary" ]; then
    echo "bench_runs: FAIL (no testbench binary $binary)"
    exit 1
fi

run() {
    local name=$1
    local start
    start=$(date +%s%N)
    timeout "$limit" "$binary" +verilator+seed+1 +test="$name" +period_ns=10 > "$folder/$name.log" 2>&1
    echo $? > "$folder/$name.status"
    echo $((($(date +%s%N) - start) / 1000000)) > "$folder/$name.ms"
}

# At most JOBS runs at a time, one thread each
rm -f "$folder"/*.status "$folder"/*.ms
for name in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run "$name" &
done
wait

# The simulator prints its own report after $finish, so a log passes when
# its last BENCH line is BENCH PASS and the run exited 0 in time
failed=0
for name in "$@"; do
    log=$folder/$name.log
    status=$(cat "$folder/$name.status" 2> /dev/null || echo none)
    milliseconds=$(cat "$folder/$name.ms" 2> /dev/null || echo 0)
    wall="$((milliseconds / 1000)).$((milliseconds % 1000 / 100)) s"
    finish=$(grep -o '\$finish at .*' "$log" 2> /dev/null | tail -1 | sed 's/;.*//')
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2> /dev/null | tail -1)
    if [ ! -s "$log" ]; then
        result="FAIL (no log)"
    elif [ "$status" = 124 ]; then
        result="FAIL (time-out after $limit s)"
    elif [ "$status" != 0 ]; then
        result="FAIL (exit $status)"
    elif [ "$verdict" != "BENCH PASS" ]; then
        result="FAIL (${verdict:-no verdict})"
    else
        result=PASS
    fi
    echo "bench_runs: $name $result, $wall wall, ${finish:-no \$finish}, log $log"
    [ "$result" = PASS ] || failed=$((failed + 1))
done

echo "bench_runs: $(($# - failed)) of $# runs passed"
[ "$failed" -eq 0 ]
