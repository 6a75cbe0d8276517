#!/usr/bin/env bash
# ============================================================================
# run.sh : spine unit testbenches, build and runs
# ============================================================================
# Usage: run.sh [RTL_DIR]   (default rtl/ of this checkout)
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/spine/$(echo "$rtl" | md5sum | cut -c1-8)
vectors=$work/vectors
jobs=${NUM_CORES:-4}
mkdir -p "$work"

spine_files="asu_spine.v asu_notch_pins.v asu_scan_pins.v asu_command_pins.v asu_packet_parser.v asu_slot_table.v
             asu_skid_buffer.v asu_merge.v asu_result_output.v asu_error_merge.v asu_fp_add.v asu_fp_mul.v
             asu_fp_exp.v asu_fp_div.v asu_fp_greater.v asu_fp_to_bf16.v"
sources=()
for file in $spine_files; do
    sources+=("$rtl/$file")
done
# the clock gate wrapper and the project's model of the kit's gate cell
sources+=("$rtl/asu_clock_gate.v" "$root/tests/models/ICGx1_ASAP7_75t_R.v")

# ----------------------------------------------------------------------------
# Vectors and builds
# ----------------------------------------------------------------------------
python3 "$root/tests/unit/spine/gen_spine_vectors.py" --out "$vectors" || { echo "vector generation failed"; exit 1; }

build() {
    local top=$1
    shift
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -I"$rtl" --top-module "$top" -Mdir "$work/$top" -o "$top" -j "$jobs" "$@" \
        > "$work/$top.build.log" 2>&1
}

build spine_tb "${sources[@]}" "$root/tests/unit/spine/spine_tb.sv" || { echo "spine_tb build failed, see $work/spine_tb.build.log"; exit 1; }
build error_merge_tb "$rtl/asu_error_merge.v" "$root/tests/unit/spine/error_merge_tb.sv" || { echo "error_merge_tb build failed, see $work/error_merge_tb.build.log"; exit 1; }
build packet_parser_tb "$rtl/asu_packet_parser.v" "$rtl/asu_clock_gate.v" "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
    "$root/tests/unit/spine/packet_parser_tb.sv" || { echo "packet_parser_tb build failed, see $work/packet_parser_tb.build.log"; exit 1; }

# four-state run in Icarus, every register starting unknown
mkdir -p "$work/spine_xcheck_tb"
iverilog -g2012 -I"$rtl" -s spine_xcheck_tb -o "$work/spine_xcheck_tb/spine_xcheck_tb.vvp" \
    "$root/tests/unit/spine/spine_xcheck_tb.v" "${sources[@]}" > "$work/spine_xcheck_tb.build.log" 2>&1 \
    || { echo "spine_xcheck_tb build failed, see $work/spine_xcheck_tb.build.log"; exit 1; }
printf '#!/bin/sh\nexec vvp -n "%s" "$@"\n' "$work/spine_xcheck_tb/spine_xcheck_tb.vvp" > "$work/spine_xcheck_tb/spine_xcheck_tb"
chmod +x "$work/spine_xcheck_tb/spine_xcheck_tb"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
runs=(
    "spine_tb merge          +vectors=$vectors/merge +seed=1"
    "spine_tb merge_random   +vectors=$vectors/merge +ready_percent=60 +gap_percent=30 +valid_percent=70 +seed=2"
    "spine_tb busy_wait      +vectors=$vectors/busy +ready_percent=80 +valid_percent=90 +seed=3"
    "spine_tb pressure       +vectors=$vectors/pressure +ready_percent=15 +expect_full +seed=4"
    "spine_tb slow_sender    +vectors=$vectors/stall +valid_percent=20 +expect_stall +seed=11"
    "spine_tb full_rate      +vectors=$vectors/order +full_rate +seed=12"
    "spine_tb queue_held     +vectors=$vectors/busy +min_queue_peak=4 +ready_percent=80 +seed=13"
    "spine_tb ready_pulse    +vectors=$vectors/merge +ready_period=16 +gap_percent=20 +seed=14"
    "spine_tb boundary       +vectors=$vectors/busy +ready_period=16 +boundary +seed=17"
    "spine_tb drain_order    +vectors=$vectors/order +ready_percent=90 +seed=5"
    "spine_tb framing        +vectors=$vectors/framing +framing +seed=6"
    "spine_tb resets         +vectors=$vectors/merge +resets=8 +ready_percent=70 +gap_percent=20 +seed=7"
    "spine_tb busy_resets    +vectors=$vectors/busy +resets=6 +ready_percent=50 +seed=9"
    "spine_tb min_reset      +vectors=$vectors/merge +resets=8 +reset_cycles=4 +ready_percent=70 +gap_percent=20 +verilator+rand+reset+2 +verilator+seed+15 +seed=15"
    "spine_tb busy_min       +vectors=$vectors/busy +resets=6 +reset_cycles=4 +ready_percent=50 +verilator+rand+reset+2 +verilator+seed+16 +seed=16"
    "spine_tb errors         +vectors=$vectors/busy +errors +seed=8"
    "packet_parser_tb full_grant +requests=200 +busy_cycles=40 +seed=1"
    "packet_parser_tb low_grant  +requests=200 +grant_percent=30 +min_queue_peak=6 +seed=2"
    "packet_parser_tb busy_slots +requests=100 +slot_span=2 +busy_cycles=200 +grant_percent=70 +valid_percent=60 +seed=3"
    "error_merge_tb overflow +report_percent=60 +open_percent=20 +expect_overflow +seed=2"
    "error_merge_tb sparse   +report_percent=5 +open_percent=1 +slot_span=2 +seed=3"
    "error_merge_tb dense    +report_percent=30 +open_percent=3 +slot_span=3 +seed=4"
    "spine_xcheck_tb four_state"
)

passed=0
failed=0
for run in "${runs[@]}"; do
    read -r top name arguments <<< "$run"
    log=$work/$top.$name.log
    # shellcheck disable=SC2086
    timeout 120 "$work/$top/$top" $arguments > "$log" 2>&1
    status=$?
    last=$(grep -v -e '^- ' -e 'finish called' "$log" | tail -n 1)
    summary=$(grep -E '^(spine_tb|error_merge_tb|packet_parser_tb):' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        printf "PASS %-16s %-12s %s\n" "$top" "$name" "$summary"
    else
        failed=$((failed + 1))
        printf "FAIL %-16s %-12s %s (exit %d, %s)\n" "$top" "$name" "$summary" "$status" "$log"
        grep -E 'FAIL|Error|Assertion' "$log" | head -n 5 | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
