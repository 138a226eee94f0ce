# PLACED TIMING
# One slow corner, estimated wires and ideal clocks, with the constraints as committed.
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.rpt
write_def $out/place.def

# SUMMARY
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set cells 0
set flops 0
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    if {[string match sg13g2_dfr* $name]} {
        incr flops
    }
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    }
    if {$name eq "sg13g2_slgcp_1"} {
        incr clock_gates
    }
}

set summary [open $out/place_summary.txt w]
puts $summary "wns [format %.3f [sta::worst_slack -max]] ns"
puts $summary "tns [format %.3f [sta::total_negative_slack -max]] ns"
puts $summary "hold wns [format %.3f [sta::worst_slack -min]] ns (ideal clocks, before repair)"
puts $summary "utilization [format %.1f [expr {100.0 * $cell_area / $core_area}]] % ($cells cells, [format %.0f $cell_area] um2 in [format %.0f $core_area] um2 of core)"
puts $summary "flops $flops, scan flops $scan_flops, clock gates $clock_gates"
close $summary
