# ============================================================================
# asu_top_channel_open.tcl : open the east channel to repair buffers
# ============================================================================
# PRE_RESIZE_TCL hook of the top, run after global placement. The
# floorplan puts a hard placement blockage over the channel between the
# east partitions, so that the global placer leaves it to the wires that
# cross it (asu_top_floorplan.tcl, "East channel"). Here that blockage is
# made soft: design and timing repair, the H-tree script and the clock
# tree builder may then put buffers on the channel's rows, and the
# legalizer, which ignores soft blockages, keeps them there. The notch's
# blockage stays hard.

set block [ord::get_db_block]
set south [$block findInst u_partition2]
set north [$block findInst u_partition3]
if {$south eq "NULL" || $north eq "NULL"} {
    error "asu_top_channel_open: u_partition2 or u_partition3 not found"
}
set south_box [$south getBBox]
set north_box [$north getBBox]
set channel [list [$south_box xMin] [$south_box yMax] [$south_box xMax] [$north_box yMin]]

set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $channel} {
        if {[$blockage isSoft]} {
            error "asu_top_channel_open: the channel's blockage is soft already"
        }
        $blockage setSoft
        incr opened
    }
}
if {$opened != 1} {
    error "asu_top_channel_open: expected one hard blockage over the east channel\
        ([join $channel { }] dbu), found $opened"
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $channel 1] && [$box yMax] <= [lindex $channel 3]
        && [$box xMin] <= [lindex $channel 0] && [$box xMax] >= [lindex $channel 2]} {
        incr rows
    }
}
if {$rows == 0} {
    error "asu_top_channel_open: the east channel has no rows"
}
puts "asu_top_channel_open: east channel blockage made soft, $rows rows across it"

# ============================================================================
# Notch blockage
# ============================================================================
# Taken off for global placement by asu_top_regions.tcl, put back here
set property [odb::dbStringProperty_find $block asu_notch_blockage]
if {$property eq "NULL"} {
    error "asu_top_channel_open: no asu_notch_blockage property on the block"
}
lassign [$property getValue] notch_lx notch_ly notch_ux notch_uy
odb::dbBlockage_create $block $notch_lx $notch_ly $notch_ux $notch_uy
odb::dbProperty_destroy $property

# ============================================================================
# Regions
# ============================================================================
# The regions have served the global placer. Each group is checked to lie
# in its region and the hub to hold no other cell but buffers, which
# timing-driven placement adds to no group, and both are released, because
# the legalizer with them had not ended after 21 minutes on one thread (run
# T14's first placement, 8.5 minutes for the whole stage without them in
# T12n). Legalization and repair move cells locally from here on.
proc inside_box {inst box} {
    lassign [$inst getLocation] x y
    return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

set regions [dict create]
foreach region [$block getRegions] {
    dict set regions [$region getName] $region
}
foreach name {asu_spine asu_hub} {
    if {![dict exists $regions $name]} {
        error "asu_top_channel_open: no $name region"
    }
}

set members [dict create]
foreach name {asu_spine asu_hub} {
    set region [dict get $regions $name]
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            dict set members [$inst getName] 1
            if {![inside_box $inst $box]} {
                incr outside
            }
        }
    }
    if {$outside > 0} {
        error "asu_top_channel_open: $outside cells of $name lie outside its region"
    }
}

set hub_box [lindex [[dict get $regions asu_hub] getBoundaries] 0]
set strangers 0
set buffers 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![inside_box $inst $hub_box]} {
        continue
    }
    set name [$inst getName]
    if {[string match u_spine/u_notch_pins/* $name] && [dict exists $members $name]} {
        continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
    } else {
        incr strangers
        puts "asu_top_channel_open: $name lies in the hub"
    }
}
if {$strangers > 0} {
    error "asu_top_channel_open: $strangers cells other than port registers and buffers lie in the hub"
}

foreach name {asu_spine asu_hub} {
    set region [dict get $regions $name]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
puts "asu_top_channel_open: [dict size $members] cells in their regions, $buffers buffers and no other cell in the hub; regions released"

# ============================================================================
# Port buffers
# ============================================================================
# Held as dont_touch through global placement (asu_top_port_buffers.tcl),
# released for repair
set released 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        incr released
    }
}
set port_nets 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [llength [$net getBTerms]] > 0} {
        $net setDoNotTouch 0
        incr port_nets
    }
}
if {$released == 0} {
    error "asu_top_channel_open: no port buffer held as dont_touch"
}
puts "asu_top_channel_open: $released port buffers and $port_nets port nets released"
