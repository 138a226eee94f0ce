# The flops are dealt round the five chains in name order, so clk and ring_clk flops share chains.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops [list [$inst getName] $inst]
    }
}
set flops [lmap entry [lsort -index 0 $flops] {lindex $entry 1}]
for {set index 0} {$index < 5} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set tail($index) [$port getNet]
}
set count 0
foreach flop $flops {
    set index [expr {$count % 5}]
    incr count
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $tail($index)
    set tail($index) [[$flop findITerm Q] getNet]
}
for {set index 0} {$index < 5} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    foreach iterm [[$port getNet] getITerms] {
        $iterm disconnect
    }
    $port disconnect
    $port connect $tail($index)
}
puts "mixed chains: [llength $flops] flops dealt round 5 chains"
