# ============================================================================
# asu_top_port_buffers.tcl : port buffers into the placement groups
# ============================================================================
# The top's ports are buffered here, before global placement, and each
# buffer joins the group of the cell behind it, so that the global placer
# spreads it with that cell. Buffered after global placement instead, the
# 1,161 input buffers started at their pins, and the read data's crowded
# the spine's south edge (x 164 to 176 um, y 0 to 8 um), where detailed
# routing still had 804 violations after seven iterations (run T14). Left
# out of the groups, the placer scattered them over the partitions. They
# are held as dont_touch through the placer's buffer removal, which takes
# port buffers too, and so are their nets to the ports, on which the
# placer's timing repair would otherwise try to buffer before a dont_touch
# load and stop (RSZ-3006, run T15). Both are released before repair
# (asu_top_channel_open.tcl).

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports

set groups [dict create]
foreach group [$block getGroups] {
    dict set groups [$group getName] $group
}
foreach name {asu_spine asu_hub} {
    if {![dict exists $groups $name]} {
        error "asu_top_port_buffers: no $name group"
    }
}

# Group of the cell on the buffer's inner side, the spine's by default
proc inner_group {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach other [$net getITerms] {
            if {[string match u_spine/u_notch_pins/* [[$other getInst] getName]]} {
                return asu_hub
            }
        }
    }
    return asu_spine
}

set counts [dict create asu_spine 0 asu_hub 0]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    set group [inner_group $inst]
    [dict get $groups $group] addInst $inst
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            $net setDoNotTouch 1
        }
    }
    dict incr counts $group
}
puts "asu_top_port_buffers: [dict get $counts asu_spine] port buffers in the spine's group,\
    [dict get $counts asu_hub] in the hub's"
