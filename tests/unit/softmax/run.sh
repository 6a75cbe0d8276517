#!/usr/bin/env bash
# ============================================================================
# run.sh : asu_softmax unit bench, cases and broken copies
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/softmax
work=$root/build/softmax
sources="$root/rtl/asu_fp_add.v $root/rtl/asu_fp_mul.v $root/rtl/asu_fp_exp.v $root/rtl/asu_fp_greater.v"
status=0

build() {
    local name=$1
    local design=$2
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 4 \
        --top-module softmax_tb -Mdir "$work/obj_$name" -o softmax_tb \
        "$design" $sources "$bench/softmax_tb.sv" > "$work/build_$name.log" 2>&1 || {
        echo "build $name failed, see $work/build_$name.log"
        exit 1
    }
}

# run NAME CASE EXPECT: EXPECT is PASS or a message that the run must print
run() {
    local binary=$1
    local case_name=$2
    local expect=$3
    local log=$work/run_${binary}_$case_name.log
    "$work/obj_$binary/softmax_tb" +case="$work/cases/$case_name" +verilator+quiet > "$log" 2>&1 || true
    # the simulator's own closing lines start with a dash
    local last
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$expect" = PASS ]; then
        if [ "$last" = "BENCH PASS" ] && ! grep -q "%Error\|ERROR" "$log"; then
            printf "%-10s %-14s pass   %s\n" "$binary" "$case_name" "$(grep '^checked' "$log")"
        else
            printf "%-10s %-14s FAIL   see %s\n" "$binary" "$case_name" "$log"
            status=1
        fi
    else
        if grep -q "$expect" "$log" && [ "$last" != "BENCH PASS" ]; then
            printf "%-10s %-14s fails as expected: %s\n" "$binary" "$case_name" "$expect"
        else
            printf "%-10s %-14s MISSED, expected a failure with '%s', see %s\n" "$binary" "$case_name" "$expect" "$log"
            status=1
        fi
    fi
}

mkdir -p "$work/cases"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
python3 "$bench/softmax_cases.py" --case directed --out "$work/cases/directed"
for seed in 1 2 3 4; do
    python3 "$bench/softmax_cases.py" --case random --seed $seed --out "$work/cases/random$seed"
done
for case_name in early_close early_row no_setup setup_closing setup_next setup_pending store_in_use; do
    python3 "$bench/softmax_cases.py" --case $case_name --out "$work/cases/$case_name"
done

# ----------------------------------------------------------------------------
# Unit as written
# ----------------------------------------------------------------------------
build unit "$root/rtl/asu_softmax.v"
for case_name in directed random1 random2 random3 random4; do
    run unit $case_name PASS
done
# each assertion of the unit, seen to fire on traffic that breaks its rule
run unit early_close "block closes before the previous update is complete"
run unit early_row "score overwrites a row before its subtraction"
run unit no_setup "first block of a slot that was not set up"
run unit setup_closing "setup of a slot whose block is arriving"
run unit setup_next "setup of a slot whose update is pending"
run unit setup_pending "setup of a slot whose update is pending"
run unit store_in_use "weights start while the weight store is in use"

# four-state run, so that an unknown weight or partial shows as a miss
iverilog -g2012 -o "$work/icarus_tb" $root/rtl/asu_softmax.v $sources "$bench/softmax_tb.sv" > "$work/build_icarus.log" 2>&1 || {
    echo "icarus build failed, see $work/build_icarus.log"
    exit 1
}
for case_name in directed random1; do
    log=$work/run_icarus_$case_name.log
    vvp -n "$work/icarus_tb" +case="$work/cases/$case_name" > "$log" 2>&1 || true
    if grep -qx "BENCH PASS" "$log" && ! grep -q "ERROR\|BENCH FAIL" "$log"; then
        printf "%-10s %-14s pass   %s\n" icarus "$case_name" "$(grep '^checked' "$log")"
    else
        printf "%-10s %-14s FAIL   see %s\n" icarus "$case_name" "$log"
        status=1
    fi
done

# ----------------------------------------------------------------------------
# Broken copies, each must fail
# ----------------------------------------------------------------------------
mkdir -p "$work/broken"
python3 "$bench/break_copy.py" padding "$root/rtl/asu_softmax.v" "$work/broken/padding/asu_softmax.v"
python3 "$bench/break_copy.py" tie "$root/rtl/asu_softmax.v" "$work/broken/tie/asu_softmax.v"
build padding "$work/broken/padding/asu_softmax.v"
build tie "$work/broken/tie/asu_softmax.v"
run padding random1 "BENCH FAIL"
run tie random1 "BENCH FAIL"

exit $status
