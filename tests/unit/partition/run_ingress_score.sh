#!/bin/sh
# ============================================================================
# run_ingress_score.sh : build and run the ingress and score bench
# ============================================================================
# Usage: tests/unit/partition/run_ingress_score.sh [RTL_DIR]
# RTL_DIR defaults to rtl/; a patched copy can be given to see the bench fail.
set -e
cd "$(dirname "$0")/../../.."
rtl=${1:-rtl}
build=build/partition/ingress_score
mkdir -p $build
status=0

for lanes in 4 2 8; do
    object=$build/obj_$lanes
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -DASU_VALUE_LANES=$lanes -I$rtl --top-module ingress_score_tb \
        -Mdir $object -o ingress_score_tb \
        tests/unit/partition/ingress_score_tb.v \
        $rtl/asu_ingress.v $rtl/asu_beat_buffer.v $rtl/asu_score.v $rtl/asu_query_ram.v \
        $rtl/asu_clock_gate.v $rtl/asu_e4m3_decode.v $rtl/asu_fp_from_sum.v $rtl/asu_fp_mul.v \
        $rtl/models/fakeregfile_64x64.v tests/models/ICGx1_ASAP7_75t_R.v > $build.build_$lanes.log 2>&1 \
        || { echo "build failed at $lanes lanes, see $build.build_$lanes.log"; exit 1; }
    for case in normal errors full random flood; do
        vectors=$build/vectors_${case}_$lanes
        python3 tests/unit/partition/ingress_vectors.py $case $lanes 1 $vectors > /dev/null
        log=$build/run_${case}_$lanes.log
        $object/ingress_score_tb +vectors=$vectors > $log 2>&1 || true
        verdict=$(grep -E "^BENCH" $log | tail -n 1)
        verdict=${verdict:-"no BENCH line (assertion, crash or time-out)"}
        echo "lanes $lanes case $case: $verdict"
        case "$verdict" in
            "BENCH PASS") ;;
            *) status=1; grep -m 5 -E "FAIL|Error" $log || true ;;
        esac
    done
done
exit $status
