# LAYER ADJUSTMENTS
# The top's cells are sparse, and its demand gathers in the channels between the SRAMs, where the
# vertical layers run out first. Metal2 keeps a larger reserve than the layers above it for the
# router's pin access.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# TILE PIN ANTENNAS
# The tile's abstract carries no antenna areas, so the antenna check can't see the gates behind its
# inputs, nor the gates of the top that its outputs drive. A diode goes beside each tile input fed
# by the top, and beside each gate of the top that a tile drives. A net from one tile's east pins
# to the next tile's west pins gets none: it is a straight 30 um channel wire, and the driving
# tile's output diffusion protects it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::tile_diodes 0

proc ::tile_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::tile_diode_master "tile_antenna_$::tile_diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    incr ::tile_diodes
}
set ::tile_diode_master $diode_master

proc ::tile_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set step [ord::microns_to_dbu 3.0]
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "xe_tile"} {
        continue
    }
    set box [$tile getBBox]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {[::tile_driven $net]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$x - [$box xMin] < $step} {
                set x [expr {[$box xMin] - $step}]
            } elseif {[$box xMax] - $x < $step} {
                set x [expr {[$box xMax] + $step}]
            } else {
                set y [expr {[$box yMin] - $step}]
            }
            ::tile_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
                    set x [[$gate getBBox] xMin]
                    set y [[$gate getBBox] yMin]
                    ::tile_diode $net $x $y
                }
            }
        }
    }
}
utl::info FLW 941 "tile pin antennas: $::tile_diodes diodes"
global_connect
detailed_placement
check_placement -verbose
