# SCAN FLOP SWAP
# Each of the top's own flops becomes its scan twin under the same name, with its scan enable on
# the scan_en port. Until the chains are stitched, a flop's scan input reads its own output. The
# tiles are hardened and keep their own chains.
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    if {![dict exists $pins Q]} {
        dict set pins Q [odb::dbNet_create $block "${name}_scan_q"]
        [$twin findITerm Q] connect [dict get $pins Q]
    }
    [$twin findITerm SCD] connect [dict get $pins Q]
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

# Every flop of the top must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    utl::error FLW 911 "scan swap: [llength $plain] flops without a scan twin, first [lindex $plain 0]"
}
utl::info FLW 912 "scan swap: $swapped flops replaced by their scan twins"
