#!/usr/bin/env bash
# ============================================================================
# negative.sh : bench run against RTL copies with one fault each
# ============================================================================
# Usage: negative.sh WORK_DIR VECTOR_DIR [LABEL ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$1
vectors=$2
shift 2
selected=" $* "
names="asu_fp_add asu_fp_mul asu_fp_mul_e4m3 asu_fp_exp asu_fp_from_sum asu_fp_to_bf16 asu_fp_greater asu_fp_div asu_e4m3_decode"

# ----------------------------------------------------------------------------
# Faults: label, file, sed expression
# ----------------------------------------------------------------------------
faults=(
    "add_half_up|asu_fp_add|s/(wire +round_up +=) guard & \\(sticky \\| significand\\[0\\]\\);/\\1 guard;/"
    "add_zero_sign|asu_fp_add|s/y <= 32'd0;/y <= {sign_2, 31'd0};/"
    "add_exact_flush|asu_fp_add|s/\\(\\{3'd0, leading_zeros\\} > exp_2\\)/({3'd0, leading_zeros} >= exp_2)/"
    "mul_half_up|asu_fp_mul|s/(wire +round_up +=) guard & \\(sticky \\| significand\\[0\\]\\);/\\1 guard;/"
    "mul_no_flush|asu_fp_mul|s/\\(exp_normal < 11'sd1\\)/(exp_normal < 11'sd0)/"
    "mul_e4m3_half_up|asu_fp_mul_e4m3|s/(wire +round_up +=) guard & \\(sticky \\| significand\\[0\\]\\);/\\1 guard;/"
    "mul_e4m3_nan|asu_fp_mul_e4m3|s/ \\| \\(element_significand == 4'd0\\)//"
    "exp_table|asu_fp_exp|s/7'd33 : exp_table = 25'h0B6FD92;/7'd33 : exp_table = 25'h0B6FD93;/"
    "exp_cutoff|asu_fp_exp|s/31'h42FC0000/31'h42FC0001/"
    "from_sum_half_up|asu_fp_from_sum|s/(wire +round_up +=) guard & \\(sticky \\| significand\\[0\\]\\);/\\1 guard;/"
    "bf16_half_up|asu_fp_to_bf16|s/(wire +round_up += a\\[15\\]) & .*;/\\1;/"
    "greater_signed_zero|asu_fp_greater|s/ & ~both_zero//"
    "decode_nan|asu_e4m3_decode|s/\\(e\\[6:0\\] == 7'h7F\\)/(e[6:0] == 7'h7E)/"
    "div_sticky_lost|asu_fp_div|s/(wire +round_up +=) guard & \\(sticky \\| significand\\[0\\]\\);/\\1 guard \\& significand[0];/"
    "div_start_while_busy|asu_fp_div|s/accept = start & ~busy;/accept = start;/"
    "div_too_slow|asu_fp_div|s/ROUND_STEP  = 5'd27;/ROUND_STEP  = 5'd31;/"
)

status=0
for fault in "${faults[@]}"; do
    label=${fault%%|*}
    rest=${fault#*|}
    file=${rest%%|*}
    expression=${rest#*|}
    if [ "$selected" != "  " ] && [[ $selected != *" $label "* ]]; then
        continue
    fi
    copy=$work/$label
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    for name in $names; do
        cp "$root/rtl/$name.v" "$copy/rtl/"
    done
    sed -E -i "$expression" "$copy/rtl/$file.v"
    if cmp -s "$root/rtl/$file.v" "$copy/rtl/$file.v"; then
        echo "NEGATIVE $label: patch did not apply"
        status=1
        continue
    fi
    sources=""
    for name in $names; do
        sources="$sources $copy/rtl/$name.v"
    done
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module asu_fp_tb \
        --Mdir "$copy/obj" -o asu_fp_tb $sources "$here/asu_fp_tb_check.sv" "$here/asu_fp_tb.sv" > "$copy/build.log" 2>&1
    if [ ! -x "$copy/obj/asu_fp_tb" ]; then
        echo "NEGATIVE $label: build failed, see $copy/build.log"
        status=1
        continue
    fi
    "$copy/obj/asu_fp_tb" +vectors="$vectors" > "$copy/run.log" 2>&1
    # the patched operator's own summary line must show the miss
    summary=$(grep -E "^$file +vectors +[0-9]+ +checked" "$copy/run.log" | sed 's/  */ /g')
    if [ -n "$summary" ]; then
        own_miss=$(echo "$summary" | awk '{if ($3 != $5 || $7 != 0) print "yes"}')
    else
        own_miss=yes
        summary="no summary, $(grep -m 1 '^ERROR' "$copy/run.log")"
    fi
    if grep -q "^FP BENCH FAIL" "$copy/run.log" && ! grep -q "^FP BENCH PASS" "$copy/run.log" && [ "$own_miss" = "yes" ]; then
        echo "NEGATIVE $label: bench fails as required ($summary)"
    else
        echo "NEGATIVE $label: bench did not fail on $file ($summary)"
        status=1
    fi
done
exit $status
