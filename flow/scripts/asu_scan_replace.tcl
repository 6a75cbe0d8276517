# ============================================================================
# asu_scan_replace.tcl : swap flip-flops for scan flip-flops
# ============================================================================
# The kit's DFFHQN and SDFH have different pins, so swapMaster refuses the
# change. Each flop is rebuilt under its own name as the SDFH of the same
# drive and Vt, with SE on scan_en and SI left open for the stitcher.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LRS]L?)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
        error "scan replace: no scan flop for $master_name"
    }

    set name   [$inst getName]
    set data   [[$inst findITerm D] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D]   connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN]  connect $output
    [$scan_inst findITerm SE]  connect $scan_enable
    incr replaced
}

set leftover 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match DLL* $master_name] || [string match DHL* $master_name]} {
        puts "scan replace: $master_name [$inst getName] has no scan twin"
        incr leftover
    }
}
if {$leftover > 0} {
    error "scan replace: $leftover sequential cells left without scan"
}

puts "scan replace: $replaced flip-flops now SDFH"
