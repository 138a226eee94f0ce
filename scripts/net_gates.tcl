# LOAD
foreach lef $::env(LEF) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]

# GATE PINS OF THE LISTED NETS
set names [open $::env(NETS)]
set out [open $::env(OUT) w]
set missing 0
while {[gets $names name] >= 0} {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL  no net $name in $::env(DEF)"
        incr missing
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set box [$inst getBBox]
        puts $out [join [list $name [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]] \t]
    }
}
close $names
close $out
if {$missing} {
    exit 1
}
