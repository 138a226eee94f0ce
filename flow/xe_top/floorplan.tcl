# BUDGET
# The tile row runs along the north edge, and three SRAM rows fill the south band west of the
# keep-out, with logic strips between them. Heights in um, core 22.68 to 1,689.66:
#   tile row             1,013.04   676.62 .. 1,689.66  (top flush with the core)
#   clock and dump channel  89.14   587.48 ..   676.62
#   dump collector strip    68.02   519.46 ..   587.48
#   dump buffers (MX)      118.78   400.68 ..   519.46  (pins face north)
#   gap, no pins on either   9.74   390.94 ..   400.68
#   deskew 4..7 (R0)       118.78   272.16 ..   390.94  (pins face south)
#   deskew logic strip     130.70   141.46 ..   272.16
#   deskew 0..3 (MX)       118.78    22.68 ..   141.46  (pins face north, flush with the core)
# The tile row hangs from the top of the core, so a taller tile eats into the channel.
# Horizontally the deskew rows start 80.16 um inside the core, which leaves a column for the
# antenna input registers behind their west-edge pins, and the dump buffers sit over the middle of
# the north deskew row. East of the rows lie the output stage and the dump_* registers, north of
# the keep-out.

# Hooks may be sourced inside a procedure, so what the procedures below share is global.
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set core    [$::block getCoreArea]
set die     [$::block getDieArea]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value pitch origin} { return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}] }

set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set die_urx  [um [$die xMax]]
set site_width 0.48
set row_height 3.78

# MACROS BY QUERY
# Macros are found by master and place in the hierarchy. Deskew SRAM n is the n-th 256x32 under
# u_front in natural order of the names, and the USB dump buffer lies west of the LSB one.
proc macros_of {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

set tiles  [macros_of xe_tile u_tile*]
set deskew [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist u_front*]
set dump   [concat [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist u_dump_usb*] \
                   [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist u_dump_lsb*]]
if {[llength $tiles] != 4 || [llength $deskew] != 8 || [llength $dump] != 2} {
    utl::error FLW 901 "expected 4 tiles, 8 deskew and 2 dump SRAMs, found\
        [llength $tiles], [llength $deskew] and [llength $dump]"
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# TILE ROW
# u_tile0 starts 70 um from the west die edge and each next tile follows after a 29.76 um
# channel, so the bus crosses straight from east pins to west pins.
lassign [master_size [lindex $tiles 0]] tile_width tile_height
set tile_x0      70.08
set tile_channel 29.76
set tile_y       [expr {$core_ury - $tile_height}]
foreach tile $tiles {
    place_at $tile $tile_x0 $tile_y R0
    set tile_x0 [expr {$tile_x0 + $tile_width + $tile_channel}]
}
if {$tile_x0 - $tile_channel > $core_urx} {
    utl::error FLW 902 "the tile row ends at [expr {$tile_x0 - $tile_channel}] um, beyond the core"
}

# SRAM ROWS
lassign [master_size [lindex $deskew 0]] deskew_width sram_height
set dump_width    [lindex [master_size [lindex $dump 0]] 0]
set deskew_x0     [expr {$core_llx + 80.16}]
set deskew_gap_a  20.16                  ;# south row: nothing routes between these
set deskew_gaps_b {40.32 60.48 40.32}    ;# north row: the strip's signals pass up here
set dump_gap      60.48
set row_a_y       $core_lly
set row_b_y       [snap [expr {$row_a_y + $sram_height + 130.0}] $row_height $core_lly]
set row_c_y       [snap [expr {$row_b_y + $sram_height + 9.0}] $row_height $core_lly]

foreach index {0 1 2 3} {
    set x [expr {$deskew_x0 + $index * ($deskew_width + $deskew_gap_a)}]
    place_at [lindex $deskew $index] $x $row_a_y MX
}
set x $deskew_x0
foreach index {4 5 6 7} gap [concat $deskew_gaps_b 0] {
    place_at [lindex $deskew $index] $x $row_b_y R0
    set x [expr {$x + $deskew_width + $gap}]
}

# The gap between the dump buffers lies over the wide one between deskew 5 and 6, so that the
# deskew strip reaches the collector strip by a straight channel.
set channel_x [expr {[um [[[lindex $deskew 5] getBBox] xMax]] + [lindex $deskew_gaps_b 1] / 2}]
set dump_x0   [expr {$channel_x - $dump_gap / 2 - $dump_width}]
foreach index {0 1} {
    set x [expr {$dump_x0 + $index * ($dump_width + $dump_gap)}]
    place_at [lindex $dump $index] $x $row_c_y MX
}

# PIN-EDGE HALOS
# Rows are cut 20.16 um beside every macro and 10.08 um above and below it (rows.tcl), which empties
# the gaps inside the SRAM rows and the channels between tiles. The SRAMs' pin edges keep cells
# 15 um away, so that the pins' escape is not crowded.
foreach sram [concat $deskew $dump] {
    set box [$sram getBBox]
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    if {[$sram getOrient] eq "MX"} {
        set y [um [$box yMax]]
        create_blockage -region [list $x1 $y $x2 [expr {$y + 15.0}]]
    } else {
        set y [um [$box yMin]]
        create_blockage -region [list $x1 [expr {$y - 15.0}] $x2 $y]
    }
}

# KEEP-OUT
# 250 x 250 um at the south-east die corner stays empty for the process monitor: no cell,
# no macro, and no wire or strap on any layer.
set keepout [list [expr {$die_urx - 250.0}] 0.0 $die_urx 250.0]
create_blockage -region [list [lindex $keepout 0] $core_lly $core_urx 250.0]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
        odb::dbObstruction_create $::block $layer {*}[lmap value $keepout {expr {round($value * $::dbu)}}]
    }
}
