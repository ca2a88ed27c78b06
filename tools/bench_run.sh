#!/bin/sh
# One run of the testbench in Poppy, for the random sweep and the slot trace
#
# bench_run.sh LOG LIST [EXTRA_TOP] -- +plusarg ...
#   LOG        the run's log, written whole
#   LIST       a file list: the RTL, the kit's sequential cell models, the
#              SRAM models and the bench, one path a line
#   EXTRA_TOP  a second top module compiled beside the bench (the issue
#              trace), or nothing
# BENCH_CACHE names a folder where compiled work is kept between runs.
# The bench's verdict is judged from the log (BENCH PASS / BENCH FAIL), not
# from the exit code.

set -eu
log=$1
list=$2
shift 2
tops="--top quilotoa_rtx_tb"
if [ "${1:-}" != "--" ] && [ -n "${1:-}" ]; then
    tops="$tops --top $1"
    shift
fi
[ "${1:-}" = "--" ] && shift
command -v poppy > /dev/null || { echo "bench-run: poppy is not on PATH" > "$log"; exit 2; }
cache=${BENCH_CACHE:-build/bench_cache}
mkdir -p "$cache"
exec timeout 900 poppy sim $tops --seed 1 --threads 1 --build-threads 1 --cache "$cache" \
    --timescale 1ns/1ps -f "$list" "$@" > "$log" 2>&1
