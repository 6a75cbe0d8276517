#!/usr/bin/env bash
# ============================================================================
# spine_timing.sh : asu_spine synthesis, cells per module, SS stages
# ============================================================================
# Usage: spine_timing.sh [RVT|RVT_LVT] [ABC delay target in ps]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
threshold=${1:-RVT}
delay_target=${2:-1000}
work=$root/build/spine/timing/${threshold}_D$delay_target
library_dir=$root/build/spine/lib
budget_ps=650
export TMPDIR=/tmp

# ----------------------------------------------------------------------------
# SS Liberty copies
# ----------------------------------------------------------------------------
case $threshold in
    RVT)     flavours="RVT" ;;
    RVT_LVT) flavours="RVT LVT" ;;
    *)       echo "unknown threshold set $threshold" >&2; exit 2 ;;
esac

mkdir -p "$library_dir" "$work"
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

sources=""
for name in asu_spine asu_notch_pins asu_scan_pins asu_command_pins asu_packet_parser asu_slot_table asu_skid_buffer \
            asu_merge asu_result_output asu_error_merge asu_clock_gate asu_fp_add asu_fp_mul asu_fp_exp asu_fp_div \
            asu_fp_greater asu_fp_to_bf16; do
    sources="$sources $root/rtl/$name.v"
done

# ----------------------------------------------------------------------------
# Synthesis, hierarchy kept for the count per module
# ----------------------------------------------------------------------------
constraints=$work/abc.constr
printf "set_driving_cell BUFx2_ASAP7_75t_R\nset_load 2.0\n" > "$constraints"

# the kit's clock gate cell stays a cell, read from its Liberty
yosys -q -l "$work/asu_spine.yosys.log" -p "
    read_liberty -lib $sequential
    read_slang --ignore-assertions --keep-hierarchy -I$root/rtl $sources --top asu_spine
    hierarchy -check -top asu_spine
    synth -noabc -top asu_spine
    dfflibmap -liberty $sequential -dont_use DFFHQx4_ASAP7_75t_R
    abc -script $FLOW_HOME/scripts/abc_speed.script -D $delay_target -constr $constraints $abc_liberty -dont_use DFFHQx4_ASAP7_75t_R
    opt_clean
    tee -o $work/asu_spine.stat stat $abc_liberty
    write_verilog -noattr $work/asu_spine.raw.v
"
sed 's/^\( *wire\) signed /\1 /' "$work/asu_spine.raw.v" > "$work/asu_spine.v"

# ----------------------------------------------------------------------------
# Stages at SS
# ----------------------------------------------------------------------------
# Ports get the top budgets on the pins and the partition budgets on the
# partition side, so the register stages and the port paths are both shown.
cat > "$work/asu_spine.sta.tcl" <<EOT
$read_liberty
read_verilog $work/asu_spine.v
link_design asu_spine
create_clock -name clk -period 1000 [get_ports clk]
set pins_in   [get_ports {rst_n rd*_valid rd*_tag* rd*_data* pkt_* res_ready}]
set part_in   [get_ports {partition_done_* partition_pt_valid partition_pt_data* partition_err_*}]
set_input_delay 350 -clock clk [get_ports {rd*_valid rd*_tag* rd*_data*}]
set_input_delay 450 -clock clk [get_ports {rst_n pkt_* res_ready}]
set_input_delay 400 -clock clk \$part_in
set_output_delay 500 -clock clk [get_ports {pkt_ready res_* err_*}]
set_output_delay 300 -clock clk [get_ports {partition_rst_n* partition_rd_* partition_cmd_* partition_pt_ready*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 5 [all_outputs]
# The operator instances have their own stage check, so the spine's own
# registers are reported apart: paths that end at one, then paths from one
# into an operator's first stage, then paths inside the operators.
set own_clock {}
set own_data {}
set operator_data {}
foreach register [all_registers -cells] {
    set name [get_full_name \$register]
    if {[regexp {u_merge/(u_add_|products|u_exp|u_div|u_to_bf16)} \$name]} {
        lappend operator_data [get_pins \$name/D]
    } else {
        lappend own_clock [get_pins \$name/CLK]
        lappend own_data [get_pins \$name/D]
    }
}
puts "== spine registers: [llength \$own_data], operator registers: [llength \$operator_data]"
puts "== spine stages"
report_checks -path_delay max -from [all_registers -clock_pins] -to \$own_data -digits 1 -format end -group_path_count 12
report_checks -path_delay max -from [all_registers -clock_pins] -to \$own_data -digits 1 -fields {fanout net}
puts "== operator input stages"
report_checks -path_delay max -from \$own_clock -to \$operator_data -digits 1 -format end -group_path_count 8
puts "== operator stages"
report_checks -path_delay max -from [all_registers -clock_pins] -to \$operator_data -digits 1 -format end -group_path_count 8
puts "== ports"
report_checks -path_delay max -from [all_inputs] -digits 1 -format end -group_path_count 4
report_checks -path_delay max -to [all_outputs] -digits 1 -format end -group_path_count 4
EOT
sta -no_init -exit "$work/asu_spine.sta.tcl" > "$work/asu_spine.sta.log" 2>&1 || true

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# cells per module instance, clock gates counted together; logic leaves out
# inverters, buffers and ties, as the sign-off size check does
awk '/^=== design hierarchy/ {whole=1}
     /^=== / {module=$2; next}
     / cells$/ && module != "" && module !~ /^asu_clock_gate/ && module != "design" {printf "%-62s %8s\n", module, $1}
     whole && /ASAP7_75t/ {total+=$1; if ($NF ~ /^(INV|BUF|HB|TIE)/) repeaters+=$1; if ($NF ~ /^ICG/) gates+=$1}
     END {printf "%-62s %8d\n%-62s %8d\n%-62s %8d\n", "clock gates", gates, "all cells", total, "logic cells", total-repeaters}' "$work/asu_spine.stat"

# worst arrival of each group, from its first path
worst() {
    awk -v group="== $1" '$0 == group {mode=1; next} /^== / {mode=0} mode && /VIOLATED|MET/ {print $(NF-2); exit}' "$work/asu_spine.sta.log"
}
spine=$(worst "spine stages")
operator_inputs=$(worst "operator input stages")
operators=$(worst "operator stages")
endpoint=$(awk '/== spine stages/ {mode=1} mode && /^Endpoint:/ {print $2; exit}' "$work/asu_spine.sta.log")
if [ -z "$spine" ] || [ -z "$operator_inputs" ] || [ -z "$operators" ]; then
    echo "no timing report, see $work/asu_spine.sta.log" >&2
    exit 1
fi
echo "worst spine stage: $spine ps at $endpoint (budget $budget_ps ps of logic)"
echo "worst operator input stage: $operator_inputs ps, worst operator stage: $operators ps"
if awk -v value="$spine" -v limit="$budget_ps" 'BEGIN {exit !(value > limit)}'; then
    exit 1
fi
