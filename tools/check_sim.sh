#!/usr/bin/env bash
# Simulator for the checks
set -euo pipefail

# Take the testbench top, the seed and a file list
top=$1
seed=$2
file_list=$3

# Run four-state on one thread, with cell timing off
exec poppy sim --top "$top" --seed "$seed" --threads 1 --build-threads 2 -nospecify -f "$file_list"
