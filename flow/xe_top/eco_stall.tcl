# LOAD
# Release 1.1's routed top after its timing ECO, with sign-off's extracted wires for each corner.
# New nets carry no wire, which can only make their paths faster, so hold on them is not overrated.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fanout_limit 8
set hold_margin $::env(ECO_HOLD_MARGIN)

proc ::eco_fail {message} {
    utl::error FLW 960 "eco: $message"
}

proc ::find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        ::eco_fail "no net $name"
    }
    return $net
}

proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    ::eco_fail "net [$net getName] has no driving cell"
}

proc ::driven_by_port {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 0
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

# A register goes by its output net, as in sign-off's reports.
proc ::register {net_name} {
    set iterm [::driver_of [::find_net $net_name]]
    if {[[$iterm getMTerm] getName] ne "Q"} {
        ::eco_fail "$net_name is not driven by a register"
    }
    return [$iterm getInst]
}

proc ::pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        ::eco_fail "[$inst getName]/$pin is open"
    }
    return $net
}

proc ::loads {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# The one load of a net on a pin of the given name
proc ::load_on {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && ![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        ::eco_fail "[$net getName] has [llength $found] loads on a $pin pin, not one"
    }
    return [lindex $found 0]
}

proc ::new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        ::eco_fail "cannot create net $name"
    }
    return $net
}

proc ::new_inst {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        ::eco_fail "cannot create $name ($master)"
    }
    return $inst
}

proc ::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc ::location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FANOUT ROOM
# A buffer tree is followed from a net up through buffers and inverters to its root, and down again
# to every net that those repeaters drive. A new load goes on the given net while it has room, or
# else on the nearest net of the same tree and polarity that already feeds the same flop pin.
proc ::is_repeater {inst} {
    return [regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]
}

proc ::is_inverter {inst} {
    return [regexp {^sg13g2_(inv|clkinv)_} [[$inst getMaster] getName]]
}

proc ::tree_nets {root} {
    set result [list [list $root 0]]
    set queue $result
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![::is_repeater $inst]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set next [list [$out getNet] [expr {$parity ^ [::is_inverter $inst]}]]
                    lappend result $next
                    lappend queue $next
                }
            }
        }
    }
    return $result
}

proc ::feeds_flop_pin {net pin} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin
            && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc ::net_with_room {net pin near} {
    if {[::loads $net] < $::fanout_limit} {
        return $net
    }
    set root $net
    set parity 0
    while {![::driven_by_port $root]} {
        set inst [[::driver_of $root] getInst]
        if {![::is_repeater $inst]} {
            break
        }
        set parity [expr {$parity ^ [::is_inverter $inst]}]
        set root [::pin_net $inst A]
    }
    lassign $near x y
    set best {}
    foreach entry [::tree_nets $root] {
        lassign $entry candidate candidate_parity
        if {$candidate_parity != $parity || [::loads $candidate] >= $::fanout_limit
            || [::driven_by_port $candidate] || ![::feeds_flop_pin $candidate $pin]} {
            continue
        }
        lassign [::location [[::driver_of $candidate] getInst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $candidate $distance]
        }
    }
    if {$best eq {}} {
        ::eco_fail "no net of the tree of [$net getName] has room for another $pin"
    }
    utl::info FLW 961 "eco: [$net getName] has $::fanout_limit loads, the new $pin goes on [[lindex $best 0] getName]"
    return [lindex $best 0]
}

# FILLER RUNS
# Each row's fillers, sorted by x. A new cell takes the nearest run of abutting fillers that is wide
# enough. Only the fillers under it are removed, and what they covered beyond the cell is filled
# again.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [list $row_x [$row getOrient]]
}

set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fillers $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
    }
}
foreach y [dict keys $fillers] {
    dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]]
}

set added {}
set removed {}
set refill_count 0

proc ::refill {x_from x_to y orient} {
    set x $x_from
    while {$x < $x_to} {
        foreach sites {8 4 2 1} {
            set width [expr {$sites * $::site_width}]
            if {$x + $width <= $x_to} {
                break
            }
        }
        set name "FILLER_ECO_$::refill_count"
        incr ::refill_count
        set inst [::new_inst sg13g2_fill_$sites $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::added $name
        dict lappend ::fillers $y [list $x $width $name]
        set x [expr {$x + $width}]
    }
    dict set ::fillers $y [lsort -integer -index 0 [dict get $::fillers $y]]
}

proc ::place_in_fill {inst near} {
    lassign $near tx ty
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [dict keys $::fillers] {
        set dy [expr {abs($y + $::row_height / 2 - $ty)}]
        if {$best ne {} && $dy >= [lindex $best 0]} {
            continue
        }
        set row_x [lindex [dict get $::rows $y] 0]
        set run_start -1
        set run_end -1
        foreach filler [concat [dict get $::fillers $y] [list {-1 0 {}}]] {
            lassign $filler x w
            if {$x == $run_end} {
                set run_end [expr {$x + $w}]
                continue
            }
            if {$run_end - $run_start >= $width} {
                set px [expr {max($run_start, min($run_end - $width, $tx - $width / 2))}]
                set px [expr {$row_x + (($px - $row_x) / $::site_width) * $::site_width}]
                if {$px < $run_start} {
                    incr px $::site_width
                }
                if {$px + $width <= $run_end} {
                    set cost [expr {abs($px + $width / 2 - $tx) + $dy}]
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $px $y]
                    }
                }
            }
            set run_start $x
            set run_end [expr {$x + $w}]
        }
    }
    if {$best eq {}} {
        ::eco_fail "no filler run is wide enough for [$inst getName]"
    }
    lassign $best cost px y
    set orient [lindex [dict get $::rows $y] 1]

    set keep {}
    set cover_from $px
    set cover_to [expr {$px + $width}]
    foreach filler [dict get $::fillers $y] {
        lassign $filler x w name
        if {$x < $px + $width && $x + $w > $px} {
            set cover_from [expr {min($cover_from, $x)}]
            set cover_to [expr {max($cover_to, $x + $w)}]
            odb::dbInst_destroy [[ord::get_db_block] findInst $name]
            if {[lsearch -exact $::added $name] >= 0} {
                set ::added [lsearch -all -inline -not -exact $::added $name]
            } else {
                lappend ::removed $name
            }
        } else {
            lappend keep $filler
        }
    }
    dict set ::fillers $y $keep

    $inst setOrient $orient
    $inst setLocation $px $y
    $inst setPlacementStatus PLACED
    ::refill $cover_from $px $y $orient
    ::refill [expr {$px + $width}] $cover_to $y $orient
    utl::info FLW 962 [format "eco: %s at (%.2f, %.2f), %.1f um from its target" [$inst getName] \
        [ord::dbu_to_microns $px] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost]]
}

# Centre of the placed cells on the given nets
proc ::centre {nets} {
    set sx 0
    set sy 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
                lassign [::location $inst] x y
                incr sx $x
                incr sy $y
                incr count
            }
        }
    }
    if {!$count} {
        ::eco_fail "no placed cell on [lmap net $nets {$net getName}]"
    }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc ::add_cell {master name} {
    set inst [::new_inst $master $name]
    lappend ::added $name
    return $inst
}

# Pins and places of each net before the edits, so that every net that changes is routed again
proc ::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [::net_pins $net]
    }
}

global_route -start_incremental

# FIND
set overflow [::register u_front.u_reader.flag_overflow]
set active [::register u_front.u_reader.active]
set remaining {}
for {set bit 0} {$bit < 9} {incr bit} {
    ::register u_front.u_reader.remaining\[$bit\]
    lappend remaining [::find_net u_front.u_reader.remaining\[$bit\]]
}
set occupied {}
for {set bit 0} {$bit < 3} {incr bit} {
    ::register u_dump_collector.occupied\[$bit\]
    lappend occupied [::find_net u_dump_collector.occupied\[$bit\]]
}
set sync_before [::register g_flag_sync\[2\].u_sync.stage2]
set sync_before_net [::pin_net $sync_before Q]
set status5 [::register u_ring_top.status\[5\]]
set status6_net [::find_net u_ring_top.status\[6\]]

# Status bit 5 loads 0 on an update through an AND of the shift select and bit 6.
set zero_gate [[::driver_of [::pin_net $status5 D]] getInst]
set zero_gate_name [$zero_gate getName]
if {[[$zero_gate getMaster] getName] ne "sg13g2_and2_1"} {
    ::eco_fail "status bit 5 is loaded by [[$zero_gate getMaster] getName], not an and2"
}
set shift_select {}
foreach pin {A B} {
    if {[::pin_net $zero_gate $pin] ne $status6_net} {
        set shift_select [::pin_net $zero_gate $pin]
    }
}
if {$shift_select eq {}} {
    ::eco_fail "the and2 of status bit 5 does not read bit 6"
}

# Bit 2 loads its synchronizer through an AO22 whose other pair holds the update select, which must
# be the inverse of the and2's shift select.
set status2_gate [[::load_on $sync_before_net B1] getInst]
set update_select [::pin_net $status2_gate B2]
set update_driver [[::driver_of $update_select] getInst]
if {![::is_inverter $update_driver] || [::pin_net $update_driver A] ne $shift_select} {
    ::eco_fail "[$update_select getName] is not the inverse of [$shift_select getName]"
}

# SET TERM
# flag_stall <= flag_stall | active & remaining == 1 & occupied == 7
set high_zero [::new_net eco_stall_remaining_high_zero]
set low_zero [::new_net eco_stall_remaining_low_zero]
set last_load [::new_net eco_stall_last_load]
set slots_full [::new_net eco_stall_slots_full]
set stall_next [::new_net eco_stall_next]
set stall [::new_net u_front.u_reader.flag_stall]

set high_gate [::add_cell sg13g2_nor4_1 eco_stall_high_nor]
foreach pin {A B C D} bit {8 7 6 5} {
    ::connect $high_gate $pin [lindex $remaining $bit]
}
::connect $high_gate Y $high_zero

set low_gate [::add_cell sg13g2_nor4_1 eco_stall_low_nor]
foreach pin {A B C D} bit {4 3 2 1} {
    ::connect $low_gate $pin [lindex $remaining $bit]
}
::connect $low_gate Y $low_zero

set last_gate [::add_cell sg13g2_and4_1 eco_stall_last_and]
::connect $last_gate A [::pin_net $active Q]
::connect $last_gate B [lindex $remaining 0]
::connect $last_gate C $high_zero
::connect $last_gate D $low_zero
::connect $last_gate X $last_load

set full_gate [::add_cell sg13g2_and3_1 eco_stall_full_and]
foreach pin {A B C} net $occupied {
    ::connect $full_gate $pin $net
}
::connect $full_gate X $slots_full

set set_gate [::add_cell sg13g2_a21o_1 eco_stall_set_ao]
::connect $set_gate A1 $last_load
::connect $set_gate A2 $slots_full
::connect $set_gate B1 $stall
::connect $set_gate X $stall_next

# FLAG REGISTER
# Named as synthesis names it in the patched RTL. It follows flag_overflow in that flop's chain.
set flag [::add_cell sg13g2_sdfrbpq_1 {u_front.u_reader.flag_stall$_DFFE_PP0P_}]
set near [::location $overflow]
set overflow_net [::pin_net $overflow Q]
set flag_next [[::load_on $overflow_net SCD] getInst]
::connect $flag CLK [::net_with_room [::pin_net $overflow CLK] CLK $near]
::connect $flag RESET_B [::net_with_room [::pin_net $overflow RESET_B] RESET_B $near]
::connect $flag SCE [::net_with_room [::pin_net $overflow SCE] SCE $near]
::connect $flag D $stall_next
::connect $flag Q $stall
::connect $flag_next SCD $stall
::connect $flag SCD $overflow_net

# SYNCHRONIZER
# Both stages follow g_flag_sync[2] in chain 4, first stage then second, so that the first stage
# feeds the second alone.
# The names follow g_flag_sync[2]'s as the database holds them, escaped brackets included, so that
# every writer and reader of the layout spells them alike.
proc ::next_sync_name {name} {
    set next [regsub {^g_flag_sync(\\?)\[2(\\?)\]} $name {g_flag_sync\1[3\2]}]
    if {$next eq $name} {
        ::eco_fail "$name is not a name of g_flag_sync\[2\]"
    }
    return $next
}
set stage1 [::new_net [::next_sync_name [[::find_net g_flag_sync\[2\].u_sync.stage1] getName]]]
set stage2 [::new_net [::next_sync_name [$sync_before_net getName]]]
set first [::add_cell sg13g2_sdfrbpq_1 [::next_sync_name [[::register g_flag_sync\[2\].u_sync.stage1] getName]]]
set second [::add_cell sg13g2_sdfrbpq_1 [::next_sync_name [$sync_before getName]]]
set near [::location $sync_before]
set sync_next [[::load_on $sync_before_net SCD] getInst]
foreach cell [list $first $second] {
    ::connect $cell CLK [::net_with_room [::pin_net $sync_before CLK] CLK $near]
    ::connect $cell RESET_B [::net_with_room [::pin_net $sync_before RESET_B] RESET_B $near]
    ::connect $cell SCE [::net_with_room [::pin_net $sync_before SCE] SCE $near]
}
::connect $first D $stall
::connect $first Q $stage1
::connect $second D $stage1
::connect $second SCD $stage1
::connect $second Q $stage2
::connect $sync_next SCD $stage2
::connect $first SCD $sync_before_net

# STATUS BIT 5
# On an update the bit takes the synchronizer, and on a shift bit 6, as before.
# The and2's sites get fillers again, and the mux takes the nearest run that fits.
set load_net [::pin_net $status5 D]
lassign [$zero_gate getLocation] zero_x zero_y
set zero_orient [$zero_gate getOrient]
set zero_width [[$zero_gate getMaster] getWidth]
odb::dbInst_destroy $zero_gate
lappend removed $zero_gate_name
::refill $zero_x [expr {$zero_x + $zero_width}] $zero_y $zero_orient
set status_mux [::add_cell sg13g2_mux2_1 eco_stall_status_mux]
::connect $status_mux S $update_select
::connect $status_mux A0 $status6_net
::connect $status_mux A1 $stage2
::connect $status_mux X $load_net

# PLACE
# Registers first, each near the cells it talks to, then the gates between them.
::place_in_fill $flag [::centre [list $overflow_net [::pin_net $flag_next Q]]]
::place_in_fill $first [::centre [list $sync_before_net]]
::place_in_fill $second [::centre [list $stage1 [::pin_net $sync_next Q]]]
::place_in_fill $status_mux [::centre [list $load_net $status6_net $update_select]]
::place_in_fill $high_gate [::centre [lrange $remaining 5 8]]
::place_in_fill $low_gate [::centre [lrange $remaining 1 4]]
::place_in_fill $full_gate [::centre $occupied]
::place_in_fill $last_gate [::centre [list $high_zero $low_zero [lindex $remaining 0] [::pin_net $active Q]]]
::place_in_fill $set_gate [::centre [list $last_load $slots_full $stall]]
global_connect

# HOLD
# Every new timing end at the fast corner, in func and then in shift mode. An end below the margin
# gets a delay cell in front of it, placed in the fillers next to it.
proc ::min_slack {pin} {
    set paths [find_timing_paths -path_delay min -to [get_pins [string map {[ \\[ ] \\]} $pin]] -corner fast]
    if {![llength $paths]} {
        return {}
    }
    return [get_property [lindex $paths 0] slack]
}

set delay_count 0
proc ::mend_hold {pins mode} {
    foreach pin $pins {
        set slack [::min_slack $pin]
        utl::info FLW 963 "eco: $mode hold at $pin [expr {$slack eq {} ? {untimed} : [format %.3f $slack]}]"
        if {$slack eq {} || $slack >= $::hold_margin} {
            continue
        }
        lassign [split $pin /] inst_name pin_name
        set inst [[ord::get_db_block] findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        set delayed [::new_net eco_stall_hold_net_$::delay_count]
        set cell [::add_cell sg13g2_dlygate4sd3_1 eco_stall_hold_delay_$::delay_count]
        incr ::delay_count
        ::connect $cell A $net
        ::connect $cell X $delayed
        $iterm disconnect
        $iterm connect $delayed
        ::place_in_fill $cell [::location $inst]
        global_connect
        utl::info FLW 964 "eco: $mode hold at $pin [format %.3f [::min_slack $pin]] behind [$cell getName]"
    }
}

set end_names {}
foreach end [list [list $flag D] [list $flag SCD] [list $flag_next SCD] [list $first SCD] [list $second D] \
        [list $second SCD] [list $sync_next SCD] [list $status5 D]] {
    lassign $end inst pin
    lappend end_names "[$inst getName]/$pin"
}
::mend_hold $end_names func

# The shift constraints replace the clocks and the case analysis of func.
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
::mend_hold $end_names shift

# REROUTE
# Every net that gained or lost a pin, or whose cells moved, loses its wires and is routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [::net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 965 "eco: $rerouted nets to route again"
global_route -end_incremental

set_routing_layers -signal Metal2-Metal5
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0 \
    -output_drc $::env(ECO_REPORT_DIR)/eco_stall_route_drc.rpt

if {[check_antennas -report_file $::env(ECO_REPORT_DIR)/eco_stall_antennas.log]} {
    ::eco_fail "the rerouted nets break the antenna rules"
}
check_placement -verbose

utl::info FLW 966 "eco: [llength $added] cells added, [llength $removed] removed ($zero_gate_name and fillers)"
write_db $::env(ECO_DB_OUT)
