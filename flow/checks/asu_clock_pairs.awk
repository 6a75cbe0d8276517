# ============================================================================
# asu_clock_pairs.awk : clock skew of every timed launch and capture pair
# ============================================================================
# Input is the timer's clk_skew debug output, one pair of clock paths a line:
#   clk_skew: FROM RF LATENCY -> TO RF LATENCY crpr = CRPR skew = SKEW
# The timer prints a pair once as a setup pair (late launch, early capture)
# and once as a hold pair (early launch, late capture), and the line does
# not say which. Since a pin's late latency is never below its early one,
# the setup reading LATENCY(FROM) - LATENCY(TO) - CRPR of a hold line is
# never above that of the same pair's setup line, and the hold reading
# LATENCY(TO) - LATENCY(FROM) - CRPR of a setup line never above that of
# its hold line. The worst of each reading over all lines is therefore the
# worst setup and the worst hold skew. Captures at clock gates (the file
# named by -v gates) are counted apart.

function plain(name) {
    gsub(/\\/, "", name)
    return name
}

BEGIN {
    if (gates == "" || (getline name < gates) < 0) {
        print "ERROR no clock gate list"
        exit 2
    }
    do {
        if (name != "") {
            gate[plain(name)] = 1
        }
    } while ((getline name < gates) > 0)
    pairs = 0
    gate_pairs = 0
    unread = 0
    report = 0
}

$1 == "clk_skew:" {
    if (NF != 14 || $5 != "->" || $9 != "crpr" || $12 != "skew") {
        unread++
        first_unread = first_unread == "" ? $0 : first_unread
        next
    }
    from = plain($2)
    to = plain($6)
    launch = $4 + 0
    capture = $8 + 0
    crpr = $11 + 0
    timer = launch - capture - crpr
    if (timer - $14 > 0.01 || $14 - timer > 0.01) {
        unread++
        first_unread = first_unread == "" ? $0 : first_unread
        next
    }
    if (pairs == 0 || timer > timer_max) {
        timer_max = timer
    }
    if (pairs == 0 || timer < timer_min) {
        timer_min = timer
    }
    pairs++
    if (to in gate) {
        gate_pairs++
        next
    }
    hold = capture - launch - crpr
    if (register_pairs == 0 || timer > setup_worst) {
        setup_worst = timer
        setup_pair = sprintf("%s %.1f -> %s %.1f, CRPR %.1f", from, launch, to, capture, crpr)
    }
    if (register_pairs == 0 || hold > hold_worst) {
        hold_worst = hold
        hold_pair = sprintf("%s %.1f -> %s %.1f, CRPR %.1f", from, launch, to, capture, crpr)
    }
    register_pairs++
    next
}

/^Clock / || /^No launch\/capture paths found/ || /^-+$/ || /^ *$/ {
    report++
    next
}

/^ *-?[0-9.]+ (source latency|target latency|CRPR|setup skew|hold skew|clock uncertainty)/ {
    report++
    next
}

{
    unread++
    first_unread = first_unread == "" ? $0 : first_unread
}

END {
    if (pairs == 0) {
        print "ERROR no clk_skew line"
        exit 2
    }
    printf "LINES %d %d %d %d %d\n", pairs, register_pairs, gate_pairs, report, unread
    printf "TIMER %.3f %.3f\n", timer_max, timer_min
    printf "SETUP %.3f %s\n", setup_worst, setup_pair
    printf "HOLD %.3f %s\n", hold_worst, hold_pair
    if (unread) {
        printf "UNREAD %s\n", first_unread
    }
}
