# The routed top around the ECO's cells, and a list of their outlines in the picture's pixels for
# marking them, since the picture can't highlight cells without the GUI
foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)

lassign $::env(ECO_AREA) x0 y0 x1 y1
set width 2400
save_image -area $::env(ECO_AREA) -width $width -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(ECO_PNG)

set scale [expr {$width / double($x1 - $x0)}]
set height [expr {round(($y1 - $y0) * $scale)}]
set marks [open $::env(ECO_MARKS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $::env(ECO_CELLS) {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {round(([ord::dbu_to_microns [$box xMin]] - $x0) * $scale)}]
    set right [expr {round(([ord::dbu_to_microns [$box xMax]] - $x0) * $scale)}]
    set top [expr {$height - round(([ord::dbu_to_microns [$box yMax]] - $y0) * $scale)}]
    set bottom [expr {$height - round(([ord::dbu_to_microns [$box yMin]] - $y0) * $scale)}]
    puts $marks "rectangle [expr {$left - 3}],[expr {$top - 3}] [expr {$right + 3}],[expr {$bottom + 3}]"
    incr count
}
close $marks
if {!$count} {
    error "no cell matches $::env(ECO_CELLS)"
}
puts "marked $count cells"
