#!/usr/bin/env bash
# ============================================================================
# check_lanes.sh : value lane counts accepted at elaboration
# ============================================================================
# Elaborates asu_top with Verilator and with Yosys (read_slang) at 2, 4, 6
# and 8 lanes. Six lanes must stop both tools with a message that names the
# lanes, and 2, 4 and 8 must elaborate cleanly.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/tb/lanes_check
mkdir -p "$build"
files=(rtl/models/*.v rtl/*.v)
if [ -f designs/asu_top.json ]; then
    mapfile -t files < <(python3 -c '
import json
print("\n".join(json.load(open("designs/asu_top.json"))["files"]))')
fi
export TMPDIR=/tmp

misses=0
for lanes in 2 4 6 8; do
    [ "$lanes" = 6 ] && want=fail || want=pass
    for tool in verilator yosys; do
        log="$build/$tool.lanes$lanes.log"
        if [ "$tool" = verilator ]; then
            verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module asu_top -Irtl \
                -DASU_VALUE_LANES=$lanes tests/models/ICGx1_ASAP7_75t_R.v "${files[@]}" > "$log" 2>&1
        else
            yosys -q -l "$log" -p "read_slang -Irtl -DASU_VALUE_LANES=$lanes --top asu_top \
                tests/models/ICGx1_ASAP7_75t_R.v ${files[*]}; hierarchy -check -top asu_top" > /dev/null 2>&1
        fi
        status=$?
        if [ $status -eq 0 ]; then
            got=pass
        elif grep -qi "error.*lanes" "$log"; then
            got=fail
        else
            got="fail for another reason"
        fi
        if [ "$got" = "$want" ]; then
            echo "ok    $tool $lanes lanes: $got"
        else
            echo "MISS  $tool $lanes lanes: $got, expected $want (see $log)"
            misses=$((misses + 1))
        fi
    done
done
echo "$misses expectations not met"
[ $misses -eq 0 ]
