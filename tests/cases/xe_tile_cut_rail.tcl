# The VDD rail nearest the middle of the core is taken out, which leaves one row's cells unsupplied.
set block [ord::get_db_block]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set nearest ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $box
            set best $distance
        }
    }
}
puts "cut rail: VDD Metal1 at y [expr {[$nearest yMin] / 1000.0}] um"
odb::dbSBox_destroy $nearest
