# ============================================================================
# asu_flat_timing.tcl : flat timing and clock targets of asu_top
# ============================================================================

set misses 0
set started [clock seconds]
set lap_start $started

proc verdict {passed line} {
    global misses
    if {$passed} {
        puts "PASS $line"
    } else {
        puts "MISS $line"
        incr misses
    }
}

proc lap {step} {
    global lap_start
    set now [clock seconds]
    puts [format "TIME %-12s %5d s" $step [expr {$now - $lap_start}]]
    set lap_start $now
}

proc finish {} {
    global misses started
    puts [format "TIME %-12s %5d s" total [expr {[clock seconds] - $started}]]
    if {$misses} {
        puts "FLAT TIMING MISS ($misses)"
        exit 1
    }
    puts "FLAT TIMING PASS"
    exit 0
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        verdict 0 "input $name: not set"
    }
    return $default
}

# ============================================================================
# Inputs
# ============================================================================
set mode              [setting SIGNOFF_MODE]
set corner            [setting ASU_CORNER]
set flow_home         [setting FLOW_HOME]
set cell_libs         [setting ASU_LIBERTY]
set sdc               [setting ASU_SDC constraints/asu_top.sdc]
set partition_netlist [setting ASU_PARTITION_NETLIST]
set partition_spef    [setting ASU_PARTITION_SPEF]
set top_netlist       [setting ASU_TOP_NETLIST]
set top_spef          [setting ASU_TOP_SPEF]
set report_dir        [setting ASU_REPORT_DIR build/flat/$mode-$corner]
if {$misses} {
    finish
}

# Files
set macro_dir   [file join $flow_home platforms asap7 lib NLDM]
set macro_libs  [list [file join $macro_dir fakeregfile_128x64.lib] [file join $macro_dir fakeregfile_64x64.lib]]
set input_files [concat $cell_libs $macro_libs [list $partition_netlist $partition_spef $top_netlist $top_spef $sdc]]
foreach file $input_files {
    if {![file readable $file] || [file size $file] == 0} {
        verdict 0 "input $file: missing or empty"
    }
}
if {$misses} {
    finish
}
file mkdir $report_dir
puts "asu_flat_timing: mode $mode, corner $corner, [llength $cell_libs] cell libraries"

# ============================================================================
# Libraries and netlists
# ============================================================================
# The kit's Liberty has timing groups on output pins, one warning each.
suppress_msg 1212
foreach file [concat $cell_libs $macro_libs] {
    read_liberty $file
}
set_cmd_units -time ps -capacitance fF

read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes asu_top} message]} {
    verdict 0 "link asu_top: $message"
    finish
}

# Partition copies
set copy_names [lsort [lmap copy [get_cells -filter "ref_name == asu_partition" *] {get_full_name $copy}]]
verdict [expr {$copy_names eq {u_partition0 u_partition1 u_partition2 u_partition3}}] \
    "link asu_top: partition copies $copy_names, [llength [sta::network_leaf_instances]] cells"
lap link

# ============================================================================
# Parasitics
# ============================================================================
# Each SPEF is read with the divider that its header declares, since the
# timer splits the SPEF's names with its own divider.
proc read_parasitics {file args} {
    if {[catch {exec grep -m1 {^\*DIVIDER} $file} header]} {
        verdict 0 "parasitics $file: no DIVIDER line"
        finish
    }
    sta::set_path_divider [lindex $header 1]
    set failed [catch {read_spef {*}$args $file} message]
    sta::set_path_divider /
    if {$failed} {
        verdict 0 "parasitics $file $args: $message"
        finish
    }
}

read_parasitics $top_spef
foreach copy $copy_names {
    read_parasitics $partition_spef -path $copy
}
lap parasitics

# ============================================================================
# Annotation
# ============================================================================
# A dummy load of the clock tree drives no net, so the timer lists it as an
# unannotated driver. Any other unannotated driver is a miss.
set annotation_file [file join $report_dir annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation_file

set unannotated {}
set unloaded 0
set partial {}
set counts {}
set section ""
foreach line [split [exec cat $annotation_file] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        dict set counts $kind $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
            incr unloaded
        } else {
            lappend unannotated $name
        }
    } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated] + $unloaded
    || [dict get $counts "partially unannotated"] != [llength $partial]} {
    verdict 0 "annotation: $annotation_file could not be read"
} else {
    verdict [expr {![llength $unannotated]}] [format "annotation: %d unannotated drivers, %d more without a net (not counted)  %s" \
        [llength $unannotated] $unloaded [join [lrange $unannotated 0 4]]]
    verdict [expr {![llength $partial]}] [format "annotation: %d partially unannotated drivers  %s" \
        [llength $partial] [join [lrange $partial 0 4]]]
}
lap annotation

# ============================================================================
# Constraints
# ============================================================================
# A clock-path transition limit in the SDC is kept for the slew check below.
set clock_slew_limits {}
rename ::set_max_transition ::asu_sdc_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        lassign [lsearch -all -inline -not -glob $args -*] value objects
        foreach object $objects {
            if {[catch {sta::get_name $object} name]} {
                set name $object
            }
            dict set ::clock_slew_limits $name $value
        }
    }
    uplevel 1 [list ::asu_sdc_max_transition {*}$args]
}

# The timer keeps each net's reduced model from the first arrival that the
# SDC asks for (at_mean_arrival), and a later set_load would not reach it.
# Reading the SPEF again does not help here, because a second read of the
# top's SPEF leaves the nets into the partitions partly unannotated.
rename ::set_load ::asu_sdc_set_load
proc ::set_load {args} {
    if {[array exists ::clock_arrival::chosen]} {
        verdict 0 "constraints: a set_load comes after at_mean_arrival and would not be timed"
    }
    uplevel 1 [list ::asu_sdc_set_load {*}$args]
}

set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets in the SDC take the mean clock arrival of the built
# tree, so the tree is declared built before it is read.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {source $sdc} message]} {
    verdict 0 "constraints $sdc: $message"
    finish
}
# In shift, scan_en is held at 1, and the timer passes no rising edge
# through a clock gate whose test enable is held at 1, which would leave
# every register behind a gate unclocked. The hold moves from the port to
# the scan flops' own SE pins, and the gates' test enables stay free, so
# that each gate passes the clock as it does with its test enable high.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_selects {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        lappend scan_selects [get_pins [get_full_name $cell]/SE]
    }
    if {![llength $scan_selects]} {
        verdict 0 "constraints: shift mode found no scan flop"
        finish
    }
    set_case_analysis 1 $scan_selects
    puts "NOTE  shift: scan_en held at 1 on [llength $scan_selects] scan flops' SE pins, clock gates' SE left free"
}
set_propagated_clock [all_clocks]
lap constraints

# ============================================================================
# Slack
# ============================================================================
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    if {$worst > 1e20} {
        verdict 0 "$check $mode $corner: no timed path"
        continue
    }
    verdict [expr {$worst >= 0}] [format "%-5s %-5s %-7s worst %9.1f ps  TNS %11.1f ps  (limit 0)" \
        $check $mode $corner $worst $total]
}
lap slack

# ============================================================================
# Paths by place
# ============================================================================
# Every partition port is registered on both sides, so a path through a
# partition pin runs from a spine register to a partition register or back.
# Paths between a top port and a partition are counted with the ports.
set spine_cells {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend spine_cells $cell
    }
}
# Partition pins
set partition_inputs {}
set partition_outputs {}
set pt_outputs {}
set pt_ready {}
foreach copy $copy_names {
    foreach pin [get_pins $copy/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[get_property $pin direction] eq "output"} {
            lappend partition_outputs $pin
            if {[string match pt_* $port]} {
                lappend pt_outputs $pin
            }
        } elseif {$port ne "clk"} {
            lappend partition_inputs $pin
            if {$port eq "pt_ready"} {
                lappend pt_ready $pin
            }
        }
    }
}
set top_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]

set path_file [file join $report_dir paths.rpt]
close [open $path_file w]

# Worst setup and hold path of one place, printed and written in full.
# A later search frees the path ends of this one, so their facts are
# copied out first, and each path is reported again from its launching
# cell, which keeps that search small.
proc worst_paths {place args} {
    global mode corner path_file
    set found {}
    foreach end [find_timing_paths -path_delay min_max -group_path_count 1 {*}$args] {
        set side [$end min_max]
        set slack [get_property $end slack]
        if {![dict exists $found $side] || $slack < [lindex [dict get $found $side] 0]} {
            dict set found $side [list $slack [get_property $end startpoint] [get_property $end endpoint]]
        }
    }
    foreach {check side} {setup max hold min} {
        if {![dict exists $found $side]} {
            verdict 0 [format "path %-5s %-20s no path" $check $place]
            continue
        }
        lassign [dict get $found $side] slack from to
        verdict [expr {$slack >= 0}] [format "path %-5s %-20s %9.1f ps  %s -> %s" $check $place $slack \
            [get_full_name $from] [get_full_name $to]]
        if {![$from is_top_level_port]} {
            set from [get_cells -of_objects $from]
        }
        set file [open $path_file a]
        puts $file "# $mode $corner $check $place"
        close $file
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $path_file
    }
}

# Boundary, inside and port paths
worst_paths spine_to_partition -from $spine_cells -through $partition_inputs
worst_paths partition_to_spine -through $partition_outputs -to $spine_cells
worst_paths pt_to_spine -through $pt_outputs -to $spine_cells
worst_paths pt_ready -from $spine_cells -through $pt_ready
foreach copy $copy_names {
    set cells [get_cells $copy/*]
    worst_paths "inside_$copy" -from $cells -to $cells
}
worst_paths inside_spine -from $spine_cells -to $spine_cells
worst_paths top_inputs -from $top_inputs
worst_paths top_outputs -to [all_outputs]
lap paths

# ============================================================================
# Clock targets
# ============================================================================
set insertion_limit 590.0
set skew_limit      100.0
set tap_limit       15.0

# Sinks are register and macro clock pins, and clock gates are not sinks.
# Arrivals are late rising arrivals and include the clk port's driving
# cell from the SDC. Global skew is the spread of these arrivals.
set latest ""
set earliest ""
set unclocked 0
set sinks [all_registers -clock_pins]
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        incr unclocked
        continue
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
}
verdict [expr {$unclocked == 0}] "clock sinks: [llength $sinks] register and macro clock pins, $unclocked without a rising clock arrival"
if {$latest ne ""} {
    lassign $latest insertion insertion_pin
    verdict [expr {$insertion <= $insertion_limit}] [format "insertion delay %-5s %-7s %7.1f ps  (limit %.0f)  %s" \
        $mode $corner $insertion $insertion_limit $insertion_pin]
    set spread [expr {$insertion - [lindex $earliest 0]}]
    verdict [expr {$spread <= $skew_limit}] [format "clock skew global %-5s %-7s %7.1f ps  (limit %.0f)  late arrivals, %.1f at %s to %.1f" \
        $mode $corner $spread $skew_limit [lindex $earliest 0] [lindex $earliest 1] $insertion]
}

# Local skew is read over every timed launch and capture pair of sinks,
# with the reconvergence credit taken as each check takes it: launch late
# minus capture early minus CRPR for setup, capture late minus launch early
# minus CRPR for hold. report_clock_skew gives setup so, but for hold it
# gives launch early minus capture late minus CRPR, which adds the credit
# to the skew (T22c: 150.4 ps for a pair whose arrivals differ by 42.4 ps
# after the credit), and it counts the enable checks of clock gates, which
# the tree puts ahead of their registers on purpose. The timer's clk_skew
# debug lines list every pair that report_clock_skew weighs, and
# asu_clock_pairs.awk reads them through a FIFO. The timer's own worst
# setup and hold skew must come out of the same lines, which shows that
# every line was read. The uncertainty is set to zero first, now that every
# slack has been read, so that skew is the clock arrival difference alone.
set_clock_uncertainty 0 [all_clocks]
set gate_file [file join $report_dir clock_gates.txt]
set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_full_name [get_pins [get_full_name $gate]/CLK]]
}
set file [open $gate_file w]
puts $file [join $gate_pins \n]
close $file

set pair_script [file join [file dirname [file normalize [info script]]] asu_clock_pairs.awk]
set pair_fifo   [file join $report_dir clock_pairs.fifo]
file delete $pair_fifo
exec mkfifo $pair_fifo
set reader [open [list | awk -v gates=$gate_file -f $pair_script $pair_fifo 2>@1] r]

# The timer's write to the FIFO would wait for ever without a reader, so a
# reader is awaited here first. This end stays open until the timer has
# closed its own, so that the reader sees one end of file.
set holder ""
for {set tries 0} {$tries < 300 && $holder eq ""} {incr tries} {
    if {[catch {open $pair_fifo {WRONLY NONBLOCK}} holder]} {
        set holder ""
        after 100
    }
}
set pairs {}
if {$holder eq ""} {
    verdict 0 "clock skew: no reader on $pair_fifo"
    catch {close $reader}
} else {
    sta::set_debug clk_skew 2
    sta::redirect_file_begin $pair_fifo
    report_clock_skew -setup -digits 1
    sta::redirect_file_end
    sta::set_debug clk_skew 0
    close $holder
    set pairs [read $reader]
    if {[catch {close $reader} message]} {
        verdict 0 "clock skew: asu_clock_pairs.awk failed: $message"
    }
}
file delete $pair_fifo

set skew_file [file join $report_dir clock_skew.rpt]
report_clock_skew -setup -digits 1 > $skew_file
report_clock_skew -hold -digits 1 >> $skew_file
set timer_setup [worst_clock_skew -setup]
set timer_hold  [worst_clock_skew -hold]
puts [format "INFO  report_clock_skew %-5s %-7s setup %.1f ps, hold %.1f ps (clock gates included, hold credit added)" \
    $mode $corner $timer_setup $timer_hold]

set read_lines [regexp {LINES (\d+) (\d+) (\d+) (\d+) (\d+)} $pairs -> pair_count register_pairs gate_pairs report_lines unread]
set read_timer [regexp {TIMER (\S+) (\S+)} $pairs -> timer_max timer_min]
set read_setup [regexp {SETUP (\S+) ([^\n]*)} $pairs -> setup_skew setup_pair]
set read_hold  [regexp {HOLD (\S+) ([^\n]*)} $pairs -> hold_skew hold_pair]
if {!($read_lines && $read_timer && $read_setup && $read_hold)} {
    verdict 0 "clock skew: pair summary not read: [string trim $pairs]"
} else {
    # The timer keeps the pair of largest magnitude, of either sign.
    set timer_worst [expr {max(abs($timer_max), abs($timer_min))}]
    set worst_read  [expr {max(abs($timer_setup), abs($timer_hold))}]
    verdict [expr {$unread == 0 && abs($timer_worst - $worst_read) < 0.05}] \
        [format "clock skew pairs: %d read (%d to registers and macros, %d to clock gates), %d not read, timer's worst %.1f ps read as %.1f" \
        $pair_count $register_pairs $gate_pairs $unread $worst_read $timer_worst]
    if {$unread} {
        puts "INFO  first line not read: [lindex [regexp -inline {UNREAD ([^\n]*)} $pairs] 1]"
    }
    verdict [expr {$gate_pins ne "" && $register_pairs > 0}] \
        "clock skew: [llength $gate_pins] clock gates, $register_pairs register and macro pairs"
    verdict [expr {$setup_skew <= $skew_limit}] [format "clock skew setup %-5s %-7s %7.1f ps  (limit %.0f)  %s" \
        $mode $corner $setup_skew $skew_limit $setup_pair]
    verdict [expr {$hold_skew <= $skew_limit}] [format "clock skew hold  %-5s %-7s %7.1f ps  (limit %.0f)  %s" \
        $mode $corner $hold_skew $skew_limit $hold_pair]
}

# The timer has no arrival at a hierarchical pin. Each tap is read at the
# cells that the partition's clk net drives, which are the same in every
# copy, so their spread is the spread at the pins.
set taps {}
foreach copy $copy_names {
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/clk]] {
        set local [string range [get_full_name $pin] [string length $copy/] end]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            verdict 0 "tap arrivals: no rising clock arrival at [get_full_name $pin]"
            continue
        }
        dict lappend taps $local [list $copy $arrival]
    }
}
if {![dict size $taps]} {
    verdict 0 "tap arrivals: no cell on the partitions' clk nets"
}
set tap_spread -1.0
dict for {local arrivals} $taps {
    if {[llength $arrivals] != [llength $copy_names]} {
        verdict 0 "tap arrivals at $local: [llength $arrivals] of [llength $copy_names] copies"
    }
    set times [lmap entry $arrivals {lindex $entry 1}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {$spread > $tap_spread} {
        set tap_spread $spread
        set tap_worst "$local: [join [lmap entry $arrivals {format "%s %.1f" {*}$entry}] ", "]"
    }
}
if {$tap_spread >= 0} {
    verdict [expr {$tap_spread <= $tap_limit}] [format "tap arrival spread %-5s %-7s %7.1f ps  (limit %.0f)  %d cells on each clk net" \
        $mode $corner $tap_spread $tap_limit [dict size $taps]]
    puts "INFO  widest tap spread at $tap_worst"
}

# Every pin of the tree is held to a clock-path transition limit.
proc clock_network {clock} {
    set seen {}
    set pending [$clock sources]
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $seen $pin]} {
            continue
        }
        dict set seen $pin 1
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set to [[$edges next] to_pin]
                if {[sta::is_clock $to]} {
                    lappend pending $to
                }
            }
            $edges finish
        }
    }
    return [dict keys $seen]
}

if {![dict size $clock_slew_limits]} {
    puts "NOTE  clock slew not checked: the SDC sets no set_max_transition -clock_path"
}
dict for {name limit} $clock_slew_limits {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [clock_network [get_clocks $name]]
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    verdict [expr {$over == 0}] [format "clock slew %-5s %-5s %-7s %7.1f ps  (limit %.1f)  %s, %d of %d tree pins over" \
        $name $mode $corner $worst $limit $worst_pin $over [llength $pins]]
}
lap clocks

finish
