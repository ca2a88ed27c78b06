#!/bin/sh
# Status race case in Poppy

set -eu
log=$1
list=$2
shift 2

# Build the bench with the race model, which reaches inside the design, and
# run the core reset cases
echo "race: poppy sim --top quilotoa_rtx_tb +define+QRTX_STATUS_RACE, log $log"
exec poppy sim --top quilotoa_rtx_tb --seed 1 --threads 2 --build-threads 2 \
    --timescale 1ns/1ps +define+QRTX_STATUS_RACE -f "$list" "$@" >"$log" 2>&1
