#!/usr/bin/env bash
# ============================================================================
# run_lanes.sh : hd 64 and offset runs at 2 and 8 value lanes
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
for lanes in 2 8; do
    echo "value lanes $lanes"
    tests/run_bench.sh --lanes "$lanes" "$@" hd64_back_to_back offset || status=1
done
exit $status
