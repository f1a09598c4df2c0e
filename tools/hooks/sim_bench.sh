#!/usr/bin/env bash
# One bench run in the simulator: sim_bench.sh FILES.f TOP CACHE_DIR [+PLUSARG ...]
# Four-state, a fixed seed and four threads, so that a run repeats exactly.
set -u
files=$1
top=$2
cache=$3
shift 3
mkdir -p "$cache"
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed 1 --threads 4 --cache "$cache" "$@"
