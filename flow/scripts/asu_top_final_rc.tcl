# ============================================================================
# asu_top_final_rc.tcl : M8 and M9 resistance, supply pins, slew swaps
# ============================================================================
# The platform gives the power layers M8 and M9 no resistance, and the
# final report's drop analysis then stops (PSM-0021). They get the values
# of the extraction rules, with the capacitance of M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Supply pins of cells that the H-tree script created and marked
# dont_touch: global_connect skips such cells (ODB-0383), and sign-off's
# grid check of run T11 found 1,562 supply pins on no net. Each cell's
# unconnected VDD and VSS pins join the supply nets here, before the
# final database is written.
set asu_block [ord::get_db_block]
set asu_vdd [$asu_block findNet VDD]
set asu_vss [$asu_block findNet VSS]
if {$asu_vdd eq "NULL" || $asu_vss eq "NULL"} {
    error "asu_top_final_rc: no VDD or VSS net"
}
set asu_supply_joined 0
foreach inst [$asu_block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            continue
        }
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        # odb refuses to connect a pin of a dont_touch cell (ODB-0369)
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [expr {$type eq "POWER" ? $asu_vdd : $asu_vss}]
        $inst setDoNotTouch $keep
        incr asu_supply_joined
    }
}
puts "asu_top_final_rc: $asu_supply_joined supply pins joined to VDD and VSS"

# The last slew misses of the routed top are then mended by
# threshold-voltage swaps, as in the partition.
source [file join [file dirname [info script]] asu_slew_eco.tcl]
