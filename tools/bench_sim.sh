#!/bin/bash
set -u

list=$1
log=$2
shift 2

# One run of the top-level testbench in Poppy, four-state. The cache beside the file
# list keeps the elaborated design for the next run with the same sources.
timeout 900 poppy sim -f "$list" --top cowfish_tcu_tb --seed 1 --threads 1 --build-threads 1 \
    --cache "$(dirname "$list")/cache" "$@" > "$log" 2>&1
