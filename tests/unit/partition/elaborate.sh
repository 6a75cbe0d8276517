#!/bin/sh
# ============================================================================
# elaborate.sh : partition lint and elaboration at 2, 4 and 8 lanes
# ============================================================================
# Verilator lint with -Wall, then Yosys elaboration with the kit's clock gate
# and the two register file macros read from Liberty as black boxes. The
# partition's RTL files are listed in partition_files.txt.
cd "$(dirname "$0")/../../.."
build=build/partition/elaborate
mkdir -p $build
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
sources=$(tr '\n' ' ' < tests/unit/partition/partition_files.txt)
status=0

for lanes in 2 4 8; do
    if verilator --lint-only -Wall -DASU_VALUE_LANES=$lanes -Irtl --top-module asu_partition \
        $sources rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_128x64.v \
        tests/models/ICGx1_ASAP7_75t_R.v > $build/verilator_$lanes.log 2>&1; then
        echo "lanes $lanes verilator: clean"
    else
        status=1
        echo "lanes $lanes verilator: warnings in $build/verilator_$lanes.log"
        grep '^%Warning' $build/verilator_$lanes.log | sed 's/^%Warning-\([A-Z]*\): \([^:]*\):.*/    \2 \1/' | sort | uniq -c
    fi

    if TMPDIR=/tmp yosys -q -l $build/yosys_$lanes.log -p "
        read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
        read_liberty -lib $lib/fakeregfile_64x64.lib
        read_liberty -lib $lib/fakeregfile_128x64.lib
        read_slang -Irtl -DASU_VALUE_LANES=$lanes $sources --top asu_partition
        hierarchy -check -top asu_partition
        stat" > /dev/null 2>&1; then
        echo "lanes $lanes yosys: elaborated"
    else
        status=1
        echo "lanes $lanes yosys: failed, $build/yosys_$lanes.log"
    fi
done
exit $status
