# SCAN FLOP SWAP
# Every flop is replaced by its scan twin under the same name. Scan enable goes to the scan_en
# port. Until the chains are stitched, each flop's scan input reads its own output, which shifts
# nothing and loads Q about as a chain will.
set scan_twins {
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
    set flop [[$inst getMaster] getName]
    if {![dict exists $scan_twins $flop]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $flop]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    if {![dict exists $connections Q]} {
        dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
        [$twin findITerm Q] connect [dict get $connections Q]
    }
    [$twin findITerm SCD] connect [dict get $connections Q]
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "Scan swap: $swapped flops replaced by their scan twins"
