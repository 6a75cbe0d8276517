#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the top-level testbench and run every run
# ============================================================================
# Usage: tests/run_bench.sh [--lanes N] [--cases DIR] [--seed N] [RUN ...]
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=""
cases="tests/cases"
seed=""
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --lanes) lanes="$2"; shift 2 ;;
        --cases) cases="$2"; shift 2 ;;
        --seed)  seed="$2"; shift 2 ;;
        -*) echo "unknown option $1"; exit 2 ;;
        *) runs+=("$1"); shift ;;
    esac
done

# ----------------------------------------------------------------------------
# Runs and seed
# ----------------------------------------------------------------------------
# The runs and their plusargs come from designs/asu_top.json, as sign-off runs
# them. One seed sets the start state and the bench's own random choices.
declare -A run_args=()
all_runs=(workload hd64_back_to_back offset errors reset_reopen padding error_merge basic
          framing backpressure reset_length)
if [ -f designs/asu_top.json ]; then
    all_runs=()
    while read -r name arguments; do
        all_runs+=("$name")
        run_args[$name]="$arguments"
    done < <(python3 -c '
import json
design = json.load(open("designs/asu_top.json"))
for entry in design["bench"]["plusargs"]:
    words = entry.split()
    print(words[0].split("=", 1)[1], " ".join(words[1:]))')
fi
[ ${#runs[@]} -gt 0 ] || runs=("${all_runs[@]}")
[ -n "$seed" ] || seed=$(( $(od -An -N4 -tu4 /dev/urandom) % 2147483646 + 1 ))
echo "seed $seed"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The design's file list comes from designs/asu_top.json when it exists.
files=()
if [ -f designs/asu_top.json ]; then
    mapfile -t files < <(python3 -c '
import json
design = json.load(open("designs/asu_top.json"))
print("\n".join(design["files"]))')
else
    files=(rtl/models/*.v rtl/*.v)
fi
for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "missing source $file"; exit 1; }
done
cell_models=(tests/models/ICGx1_ASAP7_75t_R.v)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
variant="lanes${lanes:-default}"
build="build/tb/$variant"
mkdir -p "$build"
defines=()
[ -n "$lanes" ] && defines=("-DASU_VALUE_LANES=$lanes")

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -O1 -j 4 --top-module asu_tb --Mdir "$build/obj" -o bench -Irtl "${defines[@]}" \
        "${cell_models[@]}" "${files[@]}" tb/asu_tb.sv > "$build/build.log" 2>&1; then
    grep -m 5 "%Error" "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
for run in "${runs[@]}"; do
    log="$build/run.$run.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+seed+"$seed" +test="$run" ${run_args[$run]:-} +cases="$cases" +period_ns=1 \
        > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v '^- \|^FIGURE \|^note ' "$log" | sed '/^\s*$/d' | tail -n 1)
    figure=$(grep '^FIGURE ' "$log" | tr '\n' ' ')
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Warning.*readmem" "$log"; then
        passed=$((passed + 1))
        printf "PASS  %-18s %6.2f s  %s\n" "$run" "$seconds" "$figure"
    else
        failed=$((failed + 1))
        printf "FAIL  %-18s %6.2f s  %s\n" "$run" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
