#!/usr/bin/env bash
# ============================================================================
# run_clock_pairs.sh : the flat check's clock pair reader on fixed inputs
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
script=flow/checks/asu_clock_pairs.awk
cases=tests/cases/clock_pairs
failed=0

check() {
    local name=$1 expected=$2
    shift 2
    local got
    got=$("$@" 2>&1)
    if [ "$got" = "$expected" ]; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        diff <(echo "$expected") <(echo "$got") | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

# Known pairs
check pairs "$(cat $cases/expected.txt)" awk -v gates=$cases/gates.txt -f $script $cases/pairs.txt

# A line cut short and a line whose skew disagrees with its latencies are
# both counted as not read
bad=$(mktemp)
trap 'rm -f $bad' EXIT
{
    cat $cases/pairs.txt
    echo 'clk_skew: u_spine\/r6$_DFF_P_/CLK ^ 410.000 -> u_spine\/r7$_DFF_P_/CLK'
    echo 'clk_skew: u_spine\/r6$_DFF_P_/CLK ^ 410.000 -> u_spine\/r7$_DFF_P_/CLK ^ 300.000 crpr = 0.000 skew = 10.000'
    echo 'Warning: unexpected'
} > $bad
got=$(awk -v gates=$cases/gates.txt -f $script $bad)
if echo "$got" | grep -q '^LINES 6 4 2 7 3$' && echo "$got" | grep -q '^UNREAD clk_skew: u_spine\\/r6'; then
    echo "PASS unread lines"
else
    echo "FAIL unread lines"
    echo "$got" | sed 's/^/    /'
    failed=$((failed + 1))
fi

# No gate list and no pair line both end in an error
if awk -f $script $cases/pairs.txt > /dev/null 2>&1; then
    echo "FAIL no gate list"
    failed=$((failed + 1))
else
    echo "PASS no gate list"
fi
if awk -v gates=$cases/gates.txt -f $script /dev/null > /dev/null 2>&1; then
    echo "FAIL no pair line"
    failed=$((failed + 1))
else
    echo "PASS no pair line"
fi

echo "clock pairs: $failed failed"
[ $failed -eq 0 ]
