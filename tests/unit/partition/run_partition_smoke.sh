#!/bin/sh
# ============================================================================
# run_partition_smoke.sh : build and run the partition smoke bench
# ============================================================================
# Usage: tests/unit/partition/run_partition_smoke.sh [RTL_DIR]
set -e
cd "$(dirname "$0")/../../.."
rtl=${1:-rtl}
build=build/partition/smoke
mkdir -p $build
status=0

for lanes in 4 2 8; do
    object=$build/obj_$lanes
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -DASU_VALUE_LANES=$lanes -I$rtl --top-module partition_smoke_tb \
        -Mdir $object -o partition_smoke_tb \
        tests/unit/partition/partition_smoke_tb.v \
        $(sed "s|^rtl/|$rtl/|" tests/unit/partition/partition_files.txt) \
        $rtl/models/fakeregfile_64x64.v $rtl/models/fakeregfile_128x64.v \
        tests/models/ICGx1_ASAP7_75t_R.v > $build/build_$lanes.log 2>&1 \
        || { echo "build failed at $lanes lanes, see $build/build_$lanes.log"; exit 1; }
    for run in smoke:1 smoke:2 errors:3; do
        case=${run%:*}
        seed=${run#*:}
        vectors=$build/vectors_${case}_${lanes}_$seed
        python3 tests/unit/partition/partition_vectors.py $case $lanes $seed $vectors > /dev/null
        log=$build/run_${case}_${lanes}_$seed.log
        $object/partition_smoke_tb +vectors=$vectors > $log 2>&1 || true
        verdict=$(grep -E "^BENCH" $log | tail -n 1)
        verdict=${verdict:-"no BENCH line (assertion, crash or time-out)"}
        echo "lanes $lanes $case seed $seed: $verdict"
        case "$verdict" in
            "BENCH PASS") ;;
            *) status=1; grep -m 8 -E "FAIL|Error" $log || true ;;
        esac
    done
done
exit $status
