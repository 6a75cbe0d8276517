# ============================================================================
# asu_slew_eco.tcl : last slew misses mended by threshold-voltage swaps
# ============================================================================
# PRE_FINAL_REPORT_TCL hook on the routed and filled database. A swap to
# the SLVT flavour of the same cell keeps its footprint and pins, so no
# cell moves and no wire changes. The layout is extracted in a session of
# its own on a copy, since extraction reorders the wires of the database
# that it runs on: done here, the final DEF lost its wire encoding and the
# GDS 15 M2 shapes (sign-off S4 of run P9, lvs gds/wires). That session
# lists each driver of a pin over its limit at the slow corner, with the
# swap applied, and counts again; this one applies the swaps, and the
# stage's outputs (6_final.*) carry them.
#
# Limits: the SDC's 320 ps on data pins, and on register clock pins
# ASU_ECO_CLOCK_SLEW at the slow corner (default 68 ps), which stands for
# sign-off's 60 ps at the typical corner, since the session holds the slow
# and fast corners only. On the routed partition of run P9 the two pins
# over at TT read 69.6 and 62.2 ps there and 79.1 and 72.5 ps at SS, a
# ratio of 0.86 to 0.88. The macros' clock pins are not held to it.
#
# Repair before routing had left such pins over: the partition of run P9
# came out with 65 pins over 320 ps at SS (to 452 ps, 23 loads of one
# NOR2x1_ASAP7_75t_R) although repair_design ran with a 20% margin, and
# with two register clock pins at 69.6 ps at TT.

set data_limit 320.0
set clock_limit 68.0
if {[info exists ::env(ASU_ECO_CLOCK_SLEW)]} {
    set clock_limit $::env(ASU_ECO_CLOCK_SLEW)
}

proc asu_eco_extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) 6_eco.spef]
    write_spef $spef
    read_spef $spef
    file delete $::env(DESIGN_NAME).totCap
}

# Drivers of the pins over their limit at the slow corner, and the count
proc asu_eco_violators {data_limit clock_limit} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            dict set clock_pins [get_full_name $pin] 1
        }
    }
    set drivers [dict create]
    set count 0
    set worst_data 0.0
    set worst_clock 0.0
    foreach net [get_nets -hierarchical *] {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $loads]} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        foreach pin $loads {
            set name [get_full_name $pin]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                continue
            }
            set is_clock [dict exists $clock_pins $name]
            if {!$is_clock && [sta::is_clock $pin]} {
                continue
            }
            set limit [expr {$is_clock ? $clock_limit : $data_limit}]
            if {$is_clock} {
                set worst_clock [expr {max($worst_clock, $slew)}]
            } else {
                set worst_data [expr {max($worst_data, $slew)}]
            }
            if {$slew > $limit} {
                incr count
                # The database's name, whose brackets are escaped (run T11)
                dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
            }
        }
    }
    return [list [dict keys $drivers] $count $worst_data $worst_clock]
}

if {[info exists ::env(ASU_ECO_CHILD)]} {
    # Analysis session on the copy: extract, swap, count again, list
    asu_eco_extract
    lassign [asu_eco_violators $data_limit $clock_limit] drivers before worst_data worst_clock
    puts [format "asu_slew_eco: %d pins over (data %.0f ps, clock %.0f ps at SS), worst data %.1f ps, worst clock %.1f ps, %d drivers" \
        $before $data_limit $clock_limit $worst_data $worst_clock [llength $drivers]]
    set block [ord::get_db_block]
    set swaps {}
    foreach name $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "asu_slew_eco: no instance $name in the database"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
            puts "asu_slew_eco: $name is $master, which has no faster flavour here"
            continue
        }
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL"} {
            puts "asu_slew_eco: no SLVT flavour of $master"
            continue
        }
        $inst swapMaster $faster
        puts "asu_slew_eco: $name $master -> ${base}_ASAP7_75t_SL"
        lappend swaps [list $name ${base}_ASAP7_75t_SL]
    }
    lassign [asu_eco_violators $data_limit $clock_limit] left after worst_data worst_clock
    puts [format "asu_slew_eco: %d drivers swapped; %d pins over after, worst data %.1f ps, worst clock %.1f ps" \
        [llength $swaps] $after $worst_data $worst_clock]
    set file [open $::env(ASU_ECO_CHILD) w]
    puts $file $swaps
    close $file
} else {
    # Flow session: copy, analyse in a child session, apply its swaps
    set copy [file join $::env(RESULTS_DIR) 6_eco_copy.odb]
    set list [file join $::env(RESULTS_DIR) 6_eco_swaps.txt]
    file delete -force $list
    write_db $copy
    set child [file join $::env(RESULTS_DIR) 6_eco_child.tcl]
    set script [open $child w]
    puts $script "source \$::env(SCRIPTS_DIR)/load.tcl"
    puts $script "load_design 6_eco_copy.odb 6_1_fill.sdc"
    puts $script "source [file normalize [info script]]"
    close $script
    set log [file join $::env(LOG_DIR) 6_eco_child.log]
    if {[catch {exec env ASU_ECO_CHILD=$list openroad -exit -no_init -threads 1 $child > $log 2>@1} message]} {
        error "asu_slew_eco: the analysis session failed ($message), see $log"
    }
    puts [exec grep asu_slew_eco: $log]
    if {![file exists $list]} {
        error "asu_slew_eco: the analysis session wrote no list of swaps"
    }
    set in [open $list r]
    set swaps [read $in]
    close $in
    set block [ord::get_db_block]
    foreach swap $swaps {
        lassign $swap name master_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "asu_slew_eco: cannot apply $name -> $master_name"
        }
        $inst swapMaster $master
    }
    puts "asu_slew_eco: [llength $swaps] swaps applied to the flow's database"
    file delete -force $copy $child
}
