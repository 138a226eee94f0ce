# LOAD
foreach lef $::env(LEF) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [$block getDefUnits]

proc instance_pin {block x y pin} {
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [list [$inst getName] $pin [[$iterm getNet] getName]]
        }
    }
    return [list - - -]
}

set points [open $::env(POINTS)]
set out [open $::env(OUT) w]
while {[gets $points line] >= 0} {
    lassign $line key x y pin
    set found [instance_pin $block [expr {round($x * $unit)}] [expr {round($y * $unit)}] $pin]
    puts $out [join [concat $key $found] \t]
}
close $points
close $out
