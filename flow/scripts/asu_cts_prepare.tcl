# ============================================================================
# asu_cts_prepare.tcl : clock wire estimate, macro clock pins off
# ============================================================================
# The tree builder puts the register file macros on a tree of their own,
# about 170 ps ahead of the registers. Their clock pins are taken off the
# clock net here and hung on the register tree after it is built.

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::asu_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::asu_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
}
foreach pin $::asu_macro_clock_pins {
    lassign $pin inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "asu_cts_prepare: [llength $::asu_macro_clock_pins] macro clock pins taken off the tree"
if {![llength $::asu_macro_clock_pins]} {
    error "asu_cts_prepare: no macro clock pin found"
}

# ============================================================================
# Clock gate copies
# ============================================================================
# Each ingress entry gate drives 269 to 289 registers, and the tree builder
# hung them on a tree of their own under the gate, so the gates' clock pins
# came about 125 ps ahead of the registers and set the skew through the
# hierarchy (171.6 ps at SS, flat timing of run T13g with P11). A gate is
# copied here so that each copy drives at most gate_limit registers beside
# it, as a leaf of the main tree. The copies take the gate's enable and
# test enable, and the registers are shared out in order along the wider
# side of their spread.
set gate_limit 16

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    error "asu_cts_prepare: no clock gate found"
}

set copies_made 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [pin_center $iterm] [list $iterm]]
        }
    }
    set copies [expr {([llength $loads] + $gate_limit - 1) / $gate_limit}]
    if {$copies <= 1} {
        continue
    }

    # A gate of the smallest drive is sized up for its share of registers
    set gate_master [[$gate getMaster] getName]
    if {[string match ICGx1_* $gate_master]} {
        set master [[ord::get_db] findMaster [string map {ICGx1_ ICGx3_} $gate_master]]
        if {$master eq "NULL"} {
            error "asu_cts_prepare: no larger clock gate for $gate_master"
        }
        $gate swapMaster $master
    }

    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set size [expr {([llength $loads] + $copies - 1) / $copies}]
    for {set copy 0} {$copy < $copies} {incr copy} {
        set group [lrange $loads [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
        if {![llength $group]} {
            break
        }
        if {$copy == 0} {
            set target $gate
        } else {
            set name "[$gate getName]_copy$copy"
            set target [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$target findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$target findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies_made
        }
        $target setLocation [mean [lmap load $group {lindex $load 0}]] [mean [lmap load $group {lindex $load 1}]]
        $target setPlacementStatus PLACED
    }
}
global_connect
puts "asu_cts_prepare: $copies_made clock gate copies for at most $gate_limit registers a gate"

# The tree is built on the clock net alone, so that each gate drives its
# registers without a tree of its own and sits just above them. Built on
# every clock net, the copies still got a buffer level each and came
# 97 ps ahead of the registers on average (run P12a: gates 191.8 to 280.2
# ps, registers 309.2 to 331.5 ps at SS on placement parasitics).
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [$clock_net getName]"
