#!/usr/bin/env bash
# ============================================================================
# run.sh : value unit bench at two, four and eight lanes
# ============================================================================
# Usage: run.sh [lane count ...]   (RTL_DIR selects another RTL folder)
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/value
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/value}
lane_counts=${*:-2 4 8}
cases="full128 full64 mixed reuse steady"

sources=(
    "$rtl/asu_value.v"
    "$rtl/asu_value_lane.v"
    "$rtl/asu_drain.v"
    "$rtl/asu_drain_buffer.v"
    "$rtl/asu_accum_ram.v"
    "$rtl/models/fakeregfile_128x64.v"
    "$rtl/asu_fp_add.v"
    "$rtl/asu_fp_mul.v"
    "$rtl/asu_fp_mul_e4m3.v"
    "$rtl/asu_e4m3_decode.v"
)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
mkdir -p "$work"
if ! python3 "$bench/value_cases.py" "$work/cases" $cases; then
    echo "run.sh: case generation failed" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Build and run per lane count
# ----------------------------------------------------------------------------
# Verilator runs two-state; Icarus runs the same cases four-state, where an
# unknown control output or partial beat fails.
passed=0
failed=0

run_case() {
    local label=$1
    local log=$2
    shift 2
    timeout 120 "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -v "^- \|\$finish called" "$log" | tail -n 1 | grep -qx "BENCH PASS" \
            && ! grep -q "%Error\|^ERROR\|BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        echo "$label: $(grep "^case " "$log" | cut -d: -f2-)"
    else
        failed=$((failed + 1))
        echo "$label: FAIL (exit $status), see $log"
        grep -v "^- \|^ *Time:" "$log" | tail -n 14
    fi
}

for lanes in $lane_counts; do
    object=$work/lanes$lanes
    mkdir -p "$object"
    if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
            -I"$rtl" -DASU_VALUE_LANES="$lanes" --top-module asu_value_tb \
            -Mdir "$object/verilator" "${sources[@]}" "$bench/asu_value_tb.sv" > "$object/verilator.log" 2>&1; then
        for name in $cases; do
            run_case "verilator lanes $lanes $name" "$object/$name.verilator.log" \
                "$object/verilator/Vasu_value_tb" +case="$work/cases/$name"
        done
    else
        echo "lanes $lanes: Verilator build failed, see $object/verilator.log"
        failed=$((failed + 1))
    fi

    if iverilog -g2012 -I"$rtl" -DASU_VALUE_LANES="$lanes" -s asu_value_tb -o "$object/icarus.vvp" \
            "${sources[@]}" "$bench/asu_value_tb.sv" > "$object/icarus.log" 2>&1; then
        for name in $cases; do
            run_case "icarus    lanes $lanes $name" "$object/$name.icarus.log" \
                vvp -n "$object/icarus.vvp" +case="$work/cases/$name"
        done
    else
        echo "lanes $lanes: Icarus build failed, see $object/icarus.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
