#!/usr/bin/env bash
# ============================================================================
# stage_timing.sh : asu_softmax cells and SS stage delays
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
# Usage: stage_timing.sh [RVT|RVT_LVT] [abc delay target in ps]
threshold=${1:-RVT}
delay_target=${2:-1000}
work=$root/build/softmax/timing/${threshold}_D$delay_target
library_dir=$root/build/softmax/lib
sources="$root/rtl/asu_softmax.v $root/rtl/asu_fp_add.v $root/rtl/asu_fp_mul.v $root/rtl/asu_fp_exp.v $root/rtl/asu_fp_greater.v"
budget_ps=650
export TMPDIR=/tmp
mkdir -p "$work" "$library_dir"

# ----------------------------------------------------------------------------
# SS Liberty copies
# ----------------------------------------------------------------------------
case $threshold in
    RVT)     flavours="RVT" ;;
    RVT_LVT) flavours="RVT LVT" ;;
    *)       echo "unknown threshold set $threshold" >&2; exit 2 ;;
esac
libraries=()
for flavour in $flavours; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        source_file=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | head -n 1)
        target=$library_dir/$(basename "${source_file%.gz}")
        if [ ! -s "$target" ]; then
            if [[ $source_file == *.gz ]]; then
                gunzip -c "$source_file" > "$target"
            else
                cp "$source_file" "$target"
            fi
        fi
        libraries+=("$target")
    done
done
sequential=$(ls "$library_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)
abc_liberty=""
read_liberty=""
for library in "${libraries[@]}"; do
    abc_liberty="$abc_liberty -liberty $library"
    read_liberty="${read_liberty}read_liberty $library"$'\n'
done

# ----------------------------------------------------------------------------
# Synthesis, hierarchy kept so that each path can be told apart
# ----------------------------------------------------------------------------
# The flow's own speed script buffers high fanout nets, which plain abc leaves
# to placement, so the stage delays come out near what repair will give.
cat > "$work/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_R
set_load 2.0
CONSTR
yosys -q -l "$work/yosys.log" -p "
    read_slang --keep-hierarchy $sources
    hierarchy -check -top asu_softmax
    chformal -remove
    synth -top asu_softmax
    dfflibmap -liberty $sequential -dont_use DFFHQx4_ASAP7_75t_R
    abc -D $delay_target -script $FLOW_HOME/scripts/abc_speed.script -constr $work/abc.constr $abc_liberty -dont_use DFFHQx4_ASAP7_75t_R
    opt_clean
    tee -o $work/stat.txt stat -top asu_softmax $abc_liberty
    write_verilog -noattr $work/asu_softmax.raw.v
"
sed 's/^\( *wire\) signed /\1 /' "$work/asu_softmax.raw.v" > "$work/asu_softmax.v"

# flat, as the partition is built, so constant operands fold across modules
yosys -q -l "$work/yosys_flat.log" -p "
    read_slang $sources
    hierarchy -check -top asu_softmax
    chformal -remove
    synth -flatten -top asu_softmax
    dfflibmap -liberty $sequential -dont_use DFFHQx4_ASAP7_75t_R
    abc -D $delay_target -script $FLOW_HOME/scripts/abc_speed.script -constr $work/abc.constr $abc_liberty -dont_use DFFHQx4_ASAP7_75t_R
    opt_clean
    tee -o $work/stat_flat.txt stat $abc_liberty
"

# ----------------------------------------------------------------------------
# Timing, inputs from a register of the caller
# ----------------------------------------------------------------------------
cat > "$work/sta.tcl" <<TCL
$read_liberty
read_verilog $work/asu_softmax.v
link_design asu_softmax
create_clock -name clk -period 1000 [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk \$inputs
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \$inputs
set_load 2 [all_outputs]
puts "SECTION worst"
report_checks -path_delay max -digits 1
set own {}
foreach pin [get_pins -hierarchical */D] {
    set name [get_full_name \$pin]
    if {![string match u_* \$name]} {
        lappend own \$pin
    }
}
puts "SECTION own"
report_checks -path_delay max -digits 1 -to \$own
puts "SECTION loop"
# the block maximum registers are the start points behind u_max_compare/a
set loop_starts [get_fanin -to [get_pins {u_max_compare/a[*]}] -flat -startpoints_only]
set loop_cells [get_cells -of_objects \$loop_starts]
report_checks -path_delay max -digits 1 -from \$loop_cells -to \$loop_cells
puts "SECTION adder_input"
report_checks -path_delay max -digits 1 -through [get_pins {u_add/a[*] u_add/b[*]}]
puts "SECTION end"
TCL
sta -no_init -exit "$work/sta.tcl" > "$work/sta.log" 2>&1 || true

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
cells=$(awk '/cells$/ {value=$1} END {print value}' "$work/stat.txt")
flat_cells=$(awk '/cells$/ {value=$1} END {print value}' "$work/stat_flat.txt")
flops=$(awk '/DFFHQNx1_ASAP7_75t_R/ {value=$1} END {print value}' "$work/stat_flat.txt")
status=0
for section in worst own loop adder_input; do
    arrival=$(awk -v section="SECTION $section" '$0 == section {found=1} found && /data arrival time/ {print $1; exit}' "$work/sta.log")
    endpoint=$(awk -v section="SECTION $section" '$0 == section {found=1} found && /^Endpoint:/ {print $2; exit}' "$work/sta.log")
    if [ -z "$arrival" ]; then
        echo "$section: no path reported, see $work/sta.log" >&2
        status=1
        continue
    fi
    printf "%-12s %8s ps  %s\n" "$section" "$arrival" "$endpoint"
done
awk '/^=== / {name=$2} /cells$/ {printf "cells %-50s %s\n", name, $1}' "$work/stat.txt"
echo "cells flat $flat_cells, of which $flops flip-flops"
own=$(awk '$0 == "SECTION own" {found=1} found && /data arrival time/ {print $1; exit}' "$work/sta.log")
if [ -n "$own" ] && awk -v value="$own" -v limit="$budget_ps" 'BEGIN {exit !(value > limit)}'; then
    echo "own stage $own ps exceeds $budget_ps ps" >&2
    status=1
fi
exit $status
