#!/usr/bin/env bash
# ============================================================================
# stage_timing.sh : SS cell count and stage delay of asu_value
# ============================================================================
# Usage: stage_timing.sh [lane count ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
lane_counts=${*:-2 4 8}
work=$root/build/value/timing
library_dir=$work/lib
budget_ps=650
export TMPDIR=/tmp

# ----------------------------------------------------------------------------
# SS Liberty copies (RVT)
# ----------------------------------------------------------------------------
mkdir -p "$library_dir"
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
    source_file=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib* | head -n 1)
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
sequential=$(ls "$library_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

abc_liberty=""
read_liberty=""
for library in "${libraries[@]}"; do
    abc_liberty="$abc_liberty -liberty $library"
    read_liberty="${read_liberty}read_liberty $library"$'\n'
done

sources=""
for module in asu_value asu_value_lane asu_drain asu_drain_buffer asu_fp_add asu_fp_mul asu_fp_mul_e4m3 asu_e4m3_decode; do
    sources="$sources $root/rtl/$module.v"
done

# With a driver and load abc buffers wide fanouts and sizes gates, which
# the enables of the 256-bit beat and line registers need.
printf "set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n" > "$work/abc.constr"

# ----------------------------------------------------------------------------
# Synthesis and timing per lane count
# ----------------------------------------------------------------------------
# Delays are in ps. reg_reg and in_reg end at this unit's own registers and
# are held to the budget. to_out ends at a port and operators inside an FP
# operator; neither is judged here, because abc leaves port fanout such as
# the 128 mask pins of one write register unbuffered for the flow to repair.
status=0
printf "%-6s %8s %8s %10s %10s %10s %10s  %s\n" lanes cells flops reg_reg in_reg to_out operators reg_endpoint
for lanes in $lane_counts; do
    netlist=$work/asu_value_$lanes.v
    log=$work/asu_value_$lanes.yosys.log

    # Assertions are checked in simulation and have no cells. The hierarchy
    # is kept so that stages inside the FP operators can be told apart.
    yosys -q -l "$log" -p "
        read_slang -D ASU_VALUE_LANES=$lanes -I $root/rtl $sources --top asu_value --keep-hierarchy
        chformal -remove
        synth -top asu_value
        dfflibmap -liberty $sequential -dont_use DFFHQx4_ASAP7_75t_R
        abc -D 1000 -constr $work/abc.constr $abc_liberty -dont_use DFFHQx4_ASAP7_75t_R
        opt_clean
        stat $abc_liberty
        write_verilog -noattr $netlist.raw
    "
    sed 's/^\( *wire\) signed /\1 /' "$netlist.raw" > "$netlist"
    cells=$(awk '/^=== design hierarchy ===/ {total=1} total && / cells$/ {value=$1} END {print value}' "$log")
    flops=$(awk '/mapped [0-9]+ .* cells to/ {sum += $2} END {print sum + 0}' "$log")

    # Read data comes from the macros 0.24 ns after the edge (0.218 ns and the
    # 10% derate); other inputs and outputs meet registers of the partition.
    cat > "$work/asu_value_$lanes.sta.tcl" <<EOF
$read_liberty
read_verilog $netlist
link_design asu_value
create_clock -name clk -period 1000 [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk \$inputs
set_input_delay 240 -clock clk [get_ports read_data*]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \$inputs
set_load 2 [all_outputs]

# stages of this unit end at its own registers or ports, not inside an operator
set own_pins [list]
set operator_pins [list]
foreach register [get_cells -hierarchical -filter "ref_name =~ DFF*"] {
    set name [get_full_name \$register]
    if {[regexp {u_(rescale|product|sum)/} \$name]} {
        lappend operator_pins [get_pins \$name/D]
    } else {
        lappend own_pins [get_pins \$name/D]
    }
}
puts "own registers: [llength \$own_pins]"
puts "register to register:"
report_checks -path_delay max -digits 1 -fields {fanout} -from [all_registers -clock_pins] -to \$own_pins
puts "input to register:"
report_checks -path_delay max -digits 1 -fields {fanout} -from \$inputs -to \$own_pins
puts "to output:"
report_checks -path_delay max -digits 1 -fields {fanout} -to [all_outputs]
puts "inside operators:"
report_checks -path_delay max -digits 1 -fields {fanout} -to \$operator_pins
EOF
    sta -no_init -exit "$work/asu_value_$lanes.sta.tcl" > "$work/asu_value_$lanes.sta.log" 2>&1 || true
    sta_log=$work/asu_value_$lanes.sta.log
    own=$(awk '/^register to register:/ {found=1} found && /data arrival time/ {print $1; exit}' "$sta_log")
    input=$(awk '/^input to register:/ {found=1} found && /data arrival time/ {print $1; exit}' "$sta_log")
    output=$(awk '/^to output:/ {found=1} found && /data arrival time/ {print $1; exit}' "$sta_log")
    operator=$(awk '/^inside operators:/ {found=1} found && /data arrival time/ {print $1; exit}' "$sta_log")
    endpoint=$(awk '/^register to register:/ {found=1} found && /^Endpoint:/ {print $2; exit}' "$sta_log")
    if [ -z "$own" ] || [ -z "$input" ] || [ -z "$output" ] || [ -z "$operator" ] || [ -z "$cells" ]; then
        echo "lanes $lanes: incomplete timing report, see $sta_log" >&2
        status=1
        continue
    fi
    printf "%-6s %8s %8s %10s %10s %10s %10s  %s\n" "$lanes" "$cells" "$flops" "$own" "$input" "$output" "$operator" "$endpoint"
    for stage in "$own" "$input"; do
        if awk -v value="$stage" -v limit="$budget_ps" 'BEGIN {exit !(value > limit)}'; then
            echo "lanes $lanes: stage of $stage ps exceeds $budget_ps ps" >&2
            status=1
        fi
    done
done
exit $status
