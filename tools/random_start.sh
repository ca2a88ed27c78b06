#!/usr/bin/env bash
# Testbench runs from random register start values

set -u
folder=$1
jobs=$2
seeds=$3
runs=$4
shift 4

# Check the simulator and every source before the first run
command -v poppy > /dev/null || { echo "random-start: poppy is not on PATH"; echo FAIL; exit 1; }
for file in "$@"; do
    [ -f "$file" ] || { echo "random-start: $file is missing"; echo FAIL; exit 1; }
done
rm -rf "$folder"
mkdir -p "$folder"
printf '%s\n' "$@" > "$folder/files.f"

# Take the tops and the core clock period from the design description
read -r design bench period < <(python3 -c 'import json; d = json.load(open("design.json")); print(d["top"], d["bench"]["top"], d["clocks"][0]["period_ns"])') \
    || { echo "random-start: design.json cannot be read"; echo FAIL; exit 1; }

# Run one seed and one run of the bench. Every register of the design starts
# at a value drawn from the seed, while the bench itself starts in four states.
# A bench failure is only printed, so the log is judged and not the exit code.
run_one() {
    local seed=$1 run=$2
    local name="${run//,/_}_$seed"
    local log="$folder/$name.log"
    local start=$SECONDS
    timeout 900 poppy sim -f "$folder/files.f" --top "$bench" --seed 1 --threads 1 --build-threads 1 \
        -nospecify +notimingchecks --timescale 1ns/1ps \
        --two-state=random:"$seed" --two-state-module "$design" \
        $(printf '+%s ' ${run//,/ }) +period_ns="$period" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "random-start: seed $seed, $run passed in $((SECONDS - start)) s"
        return
    fi

    # Print the verdict and its first errors at once, so that runs side by side don't mix lines
    {
        echo "random-start: seed $seed, $run FAILED (exit $status, log $log)"
        grep -m 3 -E '^(ERROR|poppy: error)' "$log" | sed 's/^/random-start:   /'
    } > "$folder/$name.failed"
    cat "$folder/$name.failed"
}

# Keep at most $jobs runs going
for seed in $seeds; do
    for run in $runs; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$seed" "$run" &
    done
done
wait

# Judge every run, also one whose log is missing
total=0
failed=0
for seed in $seeds; do
    for run in $runs; do
        name="${run//,/_}_$seed"
        total=$((total + 1))
        if [ -e "$folder/$name.failed" ] || [ ! -s "$folder/$name.log" ]; then
            failed=$((failed + 1))
        fi
    done
done
echo "random-start: $((total - failed)) passed, $failed failed"
if [ "$total" -eq 0 ] || [ "$failed" -ne 0 ]; then
    echo FAIL
    exit 1
fi
echo PASS
