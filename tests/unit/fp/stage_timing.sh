#!/usr/bin/env bash
# ============================================================================
# stage_timing.sh : SS stage delay of each FP operator
# ============================================================================
# Usage: stage_timing.sh [-s] [module ...]
#   -s  also size the mapped gates with OpenROAD before timing
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
sizing=0
if [ "${1:-}" = "-s" ]; then
    sizing=1
    shift
fi
modules=${*:-asu_fp_add asu_fp_mul asu_fp_mul_e4m3 asu_fp_exp asu_fp_from_sum asu_fp_to_bf16 asu_fp_greater asu_fp_div asu_e4m3_decode}
platform=$FLOW_HOME/platforms/asap7
library_dir=$root/build/fp/lib
work=$root/build/fp/timing
budget_ps=650
export TMPDIR=/tmp
mkdir -p "$library_dir" "$work"

# ----------------------------------------------------------------------------
# SS Liberty copies
# ----------------------------------------------------------------------------
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
    source_file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib* | head -n 1)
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
for name in asu_fp_add asu_fp_mul asu_fp_mul_e4m3 asu_fp_exp asu_fp_from_sum asu_fp_to_bf16 asu_fp_greater asu_fp_div asu_e4m3_decode; do
    sources="$sources $root/rtl/$name.v"
done

# ----------------------------------------------------------------------------
# Stage report, shared by both timers
# ----------------------------------------------------------------------------
# A register's stage is one more than that of the start of its worst path.
# Inputs count as stage 0 and arrive 70 ps after the clock, about the
# clock-to-output delay of the caller's register.
cat > "$work/stage_report.tcl" <<'EOF'
proc stage_of {instance depth} {
    global stage
    set name [get_full_name $instance]
    if {[info exists stage($name)]} {
        return $stage($name)
    }
    set stage($name) 1
    if {$depth > 40} {
        return 1
    }
    set number 1
    foreach pin [get_pins -quiet $name/D] {
        set paths [find_timing_paths -to $pin -path_delay max]
        if {[llength $paths] == 0} {
            continue
        }
        set start [get_property [lindex $paths 0] startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
            set before [stage_of [get_cells -of_objects $start] [expr {$depth + 1}]]
            if {$before + 1 > $number} {
                set number [expr {$before + 1}]
            }
        }
    }
    set stage($name) $number
    return $number
}

proc path_arrival {paths} {
    return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

array set stage {}
array set worst_arrival {}
array set worst_endpoint {}
proc note_arrival {number endpoint arrival} {
    global worst_arrival worst_endpoint
    if {![info exists worst_arrival($number)] || $arrival > $worst_arrival($number)} {
        set worst_arrival($number) $arrival
        set worst_endpoint($number) $endpoint
    }
}
foreach endpoint [all_registers -data_pins] {
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if {[llength $paths] > 0} {
        # path objects do not outlive the next search, so read the arrival first
        set arrival [path_arrival $paths]
        note_arrival [stage_of [get_cells -of_objects $endpoint] 0] $endpoint $arrival
    }
}
foreach endpoint [all_outputs] {
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if {[llength $paths] > 0} {
        note_arrival output $endpoint [path_arrival $paths]
    }
}
foreach number [lsort -dictionary [array names worst_endpoint]] {
    puts "STAGE $number [format %.1f $worst_arrival($number)]"
}
foreach number [lsort -dictionary [array names worst_endpoint]] {
    puts "WORST PATH OF STAGE $number"
    report_checks -path_delay max -digits 1 -fields {fanout} -to $worst_endpoint($number)
}
EOF

cat > "$work/constraints.tcl" <<'EOF'
set data_inputs [delete_from_list [all_inputs] [get_ports -quiet clk]]
if {[llength [get_ports -quiet clk]] > 0} {
    create_clock -name clk -period $clock_period [get_ports clk]
} else {
    create_clock -name clk -period $clock_period
}
set_input_delay 70 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 2 [all_outputs]
EOF

# Carry lookahead map and ABC script as in the flow's own synthesis step.
# Buffering and sizing in ABC need a driver and a load.
constraints=$work/abc.constr
printf "set_driving_cell BUFx2_ASAP7_75t_R\nset_load 2.0\n" > "$constraints"

# ----------------------------------------------------------------------------
# Synthesis and timing per module
# ----------------------------------------------------------------------------
status=0
printf "%-18s %7s %7s  %s\n" module cells worst stages
for module in $modules; do
    netlist=$work/$module.v
    yosys -q -l "$work/$module.yosys.log" -p "
        read_verilog $sources
        hierarchy -check -top $module
        synth -flatten -noabc -top $module -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
        rename -wire -suffix _reg t:\$_DFF_*
        dfflibmap -liberty $sequential -dont_use DFFHQx4_ASAP7_75t_R
        abc -D 1000 -script $FLOW_HOME/scripts/abc_speed.script -constr $constraints $abc_liberty -dont_use DFFHQx4_ASAP7_75t_R
        opt_clean
        stat $abc_liberty
        write_verilog -noattr $netlist.raw
    "

    # the OpenSTA netlist reader takes no signed wires
    sed 's/^\( *wire\) signed /\1 /' "$netlist.raw" > "$netlist"
    cells=$(awk '/cells$/ {value=$1} END {print value}' "$work/$module.yosys.log")

    if [ $sizing -eq 0 ]; then
        log=$work/$module.sta.log
        cat > "$work/$module.sta.tcl" <<EOF
$read_liberty
read_verilog $netlist
link_design $module
set clock_period 1000
source $work/constraints.tcl
source $work/stage_report.tcl
EOF
        sta -no_init -exit "$work/$module.sta.tcl" > "$log" 2>&1 || true
    else
        # sizing aims at the budget plus a setup time, without wires
        log=$work/$module.sized.log
        cat > "$work/$module.sized.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
$read_liberty
read_verilog $netlist
link_design $module
set clock_period [expr {$budget_ps + 30}]
source $work/constraints.tcl
initialize_floorplan -utilization 40 -core_space 2 -site asap7sc7p5t
source $platform/setRC.tcl
repair_design
repair_timing -setup -setup_margin 0
source $work/stage_report.tcl
EOF
        openroad -no_init -exit "$work/$module.sized.tcl" > "$log" 2>&1 || true
    fi

    stages=$(awk '/^STAGE/ {printf "%s:%s ", $2, $3}' "$log")
    worst=$(awk '/^STAGE/ {if ($3 > value) value = $3} END {if (value != "") print value}' "$log")
    if [ -z "$worst" ] || [ -z "$cells" ]; then
        echo "$module: no timing report, see $log" >&2
        status=1
        continue
    fi
    printf "%-18s %7s %7s  %s\n" "$module" "$cells" "$worst" "$stages"
    if awk -v value="$worst" -v limit="$budget_ps" 'BEGIN {exit !(value > limit)}'; then
        echo "$module: worst stage $worst ps exceeds $budget_ps ps" >&2
        status=1
    fi
done
exit $status
