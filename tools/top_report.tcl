# LOAD
read_db $::env(TOP_ODB)
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# AREA
# Cells against the rows left after the cuts, and cells with macros against the core
report_design_area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, %.0f um2 in %.0f um2 of rows (%.1f %%); macros %.0f um2; cells and macros %.1f %% of the core" \
    $cell_count $cell_area $row_area [expr {100 * $cell_area / $row_area}] $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# TIMING
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# KEEP-OUT
# Anything of the design inside the 250 x 250 um corner is counted: cells, macros, pins and wires.
set die   [$block getDieArea]
set ::keepout [list [expr {[$die xMax] - 250 * $dbu}] [$die yMin] [$die xMax] [expr {[$die yMin] + 250 * $dbu}]]

proc inside_keepout {box} {
    lassign $::keepout x1 y1 x2 y2
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

set intruders 0
foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} { incr intruders; puts "keep-out: instance [$inst getName]" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[inside_keepout $box]} { incr intruders; puts "keep-out: pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[inside_keepout $box]} { incr intruders; puts "keep-out: supply wire of [$net getName]" }
        }
    }
}
puts "keep-out: $intruders shapes or cells inside"

# LEGAL COPY
# The grid check and the router's estimate need legal cells, so a copy is legalized here and not kept.
write_def $::env(TOP_DEF)
detailed_placement

set grid_faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        incr grid_faults
        puts "grid: $net FAILS: $message"
    } else {
        puts "grid: $net connected"
    }
}
check_routability -report_file congestion.rpt

# IR ESTIMATE
# Static drop at the slow corner with 10% activity everywhere, fed by the default bump array. A
# tile draws what its Liberty states, which for the stand-in abstract is an estimate.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
report_power
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD
analyze_power_grid -net VSS

if {$intruders > 0 || $grid_faults > 0} {
    utl::error FLW 903 "$intruders intrusions into the keep-out, $grid_faults supply nets open"
}
