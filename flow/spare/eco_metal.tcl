proc ::eco_fail {message} {
    utl::error FLW 970 "eco_metal: $message"
}

proc ::eco_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        ::eco_fail "$name is not set"
    }
    return $default
}

set ::eco_step [::eco_env ECO_STEP]
set ::eco_work [::eco_env ECO_WORK]
file mkdir $::eco_work

# CELL KINDS
# Registers, latches and clock gates keep state or clocks; tie cells, diodes and fill take no part
# in the logic.
proc ::is_sequential {inst} {
    return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]
}

proc ::is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [::is_sequential $inst]} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(tie|antenna|fill|decap|clk)} [$master getName]]}]
}

proc ::driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

proc ::loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc ::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::distance_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# A spare inverter is unused while its input hangs on a tie cell and its output is open.
proc ::spare_unused {inst} {
    if {$inst eq "NULL" || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        return 0
    }
    set output [$inst findITerm Y]
    set input [[$inst findITerm A] getNet]
    if {[$output getNet] ne "NULL" || $input eq "NULL"} {
        return 0
    }
    foreach driver [::driver_of $input] {
        if {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# A net is tied while a tie cell is its only driver.
proc ::tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set drivers [::driver_of $net]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        return 0
    }
    return [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]
}

# A spare register is unused while its data input and reset hang on tie cells and its output feeds
# only the scan input of the next register in its chain.
proc ::spare_register_unused {inst} {
    if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        return 0
    }
    if {![::tied [[$inst findITerm D] getNet]] || ![::tied [[$inst findITerm RESET_B] getNet]]} {
        return 0
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        return 0
    }
    foreach load [::loads_of $q] {
        if {[[$load getMTerm] getName] ne "SCD"} {
            return 0
        }
    }
    return 1
}

# Each signal net's pins, so that every net whose pins change is known after the edit
proc ::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [::pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc ::cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $places]
}

proc ::read_net_list {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# QUERY
# Picks a net for a dry run: one load, driver and load both plain logic of the same unit and near a
# cluster whose two inverters are unused, at least ECO_MIN_SLACK of setup slack at the slow corner,
# no clock, scan, reset or tie pin. Of those the one with the shortest detour through the cluster
# is taken, and its choice is written as shell settings for the edit.
proc ::eco_query {} {
    foreach lib [::eco_env ECO_LIBS] {
        read_liberty $lib
    }
    read_db [::eco_env ECO_DB_IN]
    read_sdc [::eco_env ECO_SDC]
    read_spef [::eco_env ECO_SPEF]
    switch -- [::eco_env ECO_KIND inverters] {
        register { return [::eco_query_register] }
        clear { return [::eco_query_clear] }
    }
    set block [ord::get_db_block]
    set reach [::eco_env ECO_REACH 60]
    set min_slack [::eco_env ECO_MIN_SLACK 1.0]
    set depth [::eco_env ECO_UNIT_DEPTH 1]

    set clusters {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_\d+)_inv0$} $name -> prefix]} {
            continue
        }
        set partner [$block findInst ${prefix}_inv1]
        if {[::spare_unused $inst] && [::spare_unused $partner]} {
            lassign [::centre $inst] x0 y0
            lassign [::centre $partner] x1 y1
            lappend clusters [list $prefix [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    utl::info FLW 971 "eco_metal: [llength $clusters] clusters with both inverters unused"
    if {![llength $clusters]} {
        ::eco_fail "no cluster has two unused inverters"
    }

    # Units as the spare placement counts them: a register's unit is the first levels of its
    # name, and other cells take the unit of the first register that a search backward reaches.
    set unit_of {}
    set queue {}
    foreach inst [$block getInsts] {
        if {[::is_sequential $inst]} {
            set parts [split [$inst getName] .]
            set unit [expr {[llength $parts] > 1 ? [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .] : "(top)"}]
            dict set unit_of [$inst getName] $unit
            lappend queue $inst
        }
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set inst [lindex $queue $head]
        set unit [dict get $unit_of [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [::driver_of $net] {
                set source [$driver getInst]
                if {![dict exists $unit_of [$source getName]] && [::is_logic $source]} {
                    dict set unit_of [$source getName] $unit
                    lappend queue $source
                }
            }
        }
    }

    set candidates {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
            || [llength [$net getBTerms]] || [$net getNonDefaultRule] ne "NULL"
            || [string match spare_* [$net getName]]} {
            continue
        }
        set drivers [::driver_of $net]
        set loads [::loads_of $net]
        if {[llength $drivers] != 1 || [llength $loads] != 1} {
            continue
        }
        set driver [lindex $drivers 0]
        set load [lindex $loads 0]
        set source [$driver getInst]
        set sink [$load getInst]
        if {![::is_logic $source] || ![::is_logic $sink] || [$source isDoNotTouch] || [$sink isDoNotTouch]
            || [string match spare_* [$source getName]] || [string match spare_* [$sink getName]]} {
            continue
        }
        if {![dict exists $unit_of [$source getName]] || ![dict exists $unit_of [$sink getName]]} {
            continue
        }
        set unit [dict get $unit_of [$source getName]]
        if {$unit ne [dict get $unit_of [$sink getName]]} {
            continue
        }
        set slack [get_property [get_pins [::pin_name $driver]] slack_max]
        if {![string is double -strict $slack] || $slack < $min_slack || $slack > 1e20} {
            continue
        }
        set from [::centre $source]
        set to [::centre $sink]
        foreach cluster $clusters {
            lassign $cluster prefix cx cy
            set near_driver [::distance_um $from [list $cx $cy]]
            set near_load [::distance_um $to [list $cx $cy]]
            if {$near_driver > $reach || $near_load > $reach} {
                continue
            }
            set detour [expr {max(0.0, $near_driver + $near_load - [::distance_um $from $to])}]
            lappend candidates [list $detour $slack [$net getName] $prefix $unit \
                [::pin_name $driver] [::pin_name $load] $near_driver $near_load]
        }
    }
    utl::info FLW 972 "eco_metal: [llength $candidates] candidate pairs of net and cluster"
    if {![llength $candidates]} {
        ::eco_fail "no net within $reach um of a free cluster has $min_slack ns of setup slack"
    }
    set best [lindex [lsort -real -index 0 [lsort -real -decreasing -index 1 $candidates]] 0]
    lassign $best detour slack net_name prefix unit driver load near_driver near_load
    utl::info FLW 973 [format "eco_metal: net %s of %s, %s -> %s, setup slack %.3f ns" \
        $net_name $unit $driver $load $slack]
    utl::info FLW 974 [format "eco_metal: spares %s_inv0 and %s_inv1, %.1f um from the driver and %.1f um from the load, %.1f um of detour" \
        $prefix $prefix $near_driver $near_load $detour]
    set channel [open [::eco_env ECO_PICK] w]
    puts $channel "export ECO_NET='$net_name'"
    puts $channel "export ECO_SPARES='${prefix}_inv0 ${prefix}_inv1'"
    close $channel
}

# QUERY, REGISTER
# Picks a register to copy into a spare register for a dry run of a register fix: a register of a
# unit (ECO_UNIT, a pattern of register names; any unit if unset), without a reset unless
# ECO_RESET_JOIN=1, with a load that is plain logic. The spare takes the register's data input and
# drives that load, so the function stays as it was, and a copy of a register is what a fix that
# adds a pipeline stage or a retimed flag wires up. Register, spare and load lie within the reach of
# the cluster, data input and output keep ECO_MIN_SLACK of setup slack. A spare on the register's
# own clock net is taken first; otherwise, with ECO_CLOCK_MOVE=1, the spare's clock pin moves to the
# register's clock net (a leaf of the tree, perhaps behind a clock gate), which must drive fewer
# than the library's fanout of 8. With ECO_RESET_JOIN=1 a register with a reset is taken first: the
# spare's reset then leaves its tie for the register's reset net, which must also drive fewer than
# 8. Of those the copy with the shortest wire through the spare is taken.
proc ::eco_query_register {} {
    set block [ord::get_db_block]
    set reach [::eco_env ECO_REACH 60]
    set min_slack [::eco_env ECO_MIN_SLACK 1.0]
    set want_unit [expr {[info exists ::env(ECO_UNIT)] ? $::env(ECO_UNIT) : ""}]
    set move [::eco_env ECO_CLOCK_MOVE 0]
    set join [::eco_env ECO_RESET_JOIN 0]

    set spares {}
    set clocks {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_dff\d+$} [$inst getName]] && [::spare_register_unused $inst]} {
            lappend spares $inst
            dict set clocks [[$inst findITerm CLK] getNet] 1
        }
    }
    utl::info FLW 971 "eco_metal: [llength $spares] unused spare registers on [dict size $clocks] clock nets"
    if {![llength $spares]} {
        ::eco_fail "no spare register is unused"
    }

    set candidates {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
            || [$inst isDoNotTouch]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            continue
        }
        set clock_loads [llength [::loads_of $clock]]
        if {![dict exists $clocks $clock] && (!$move || $clock_loads >= 8)} {
            continue
        }
        if {$want_unit ne "" && ![string match $want_unit [$inst getName]]} {
            continue
        }
        set reset [[$inst findITerm RESET_B] getNet]
        set with_reset [expr {![::tied $reset]}]
        if {$with_reset && (!$join || $reset eq "NULL" || [$reset getSigType] ne "SIGNAL" || [$reset isDoNotTouch]
            || [llength [$reset getBTerms]] || [llength [::loads_of $reset]] >= 8)} {
            continue
        }
        set d [[$inst findITerm D] getNet]
        set q [[$inst findITerm Q] getNet]
        if {$d eq "NULL" || $q eq "NULL" || [$d getSigType] ne "SIGNAL" || [$d isDoNotTouch]
            || [$q isDoNotTouch] || [llength [$d getBTerms]] || [::tied $d]} {
            continue
        }
        set d_slack [get_property [get_pins [$inst getName]/D] slack_max]
        set q_slack [get_property [get_pins [$inst getName]/Q] slack_max]
        if {![string is double -strict $d_slack] || ![string is double -strict $q_slack]
            || $d_slack < $min_slack || $q_slack < $min_slack || $d_slack > 1e20 || $q_slack > 1e20} {
            continue
        }
        set from [::centre $inst]
        foreach load [::loads_of $q] {
            set sink [$load getInst]
            if {![::is_logic $sink] || [$sink isDoNotTouch] || [string match spare_* [$sink getName]]} {
                continue
            }
            set to [::centre $sink]
            foreach spare $spares {
                set moved [expr {[[$spare findITerm CLK] getNet] ne $clock}]
                if {$moved && (!$move || $clock_loads >= 8)} {
                    continue
                }
                set at [::centre $spare]
                set near_register [::distance_um $from $at]
                set near_load [::distance_um $to $at]
                if {$near_register > $reach || $near_load > $reach} {
                    continue
                }
                lappend candidates [list $moved [expr {$near_register + $near_load}] [expr {min($d_slack, $q_slack)}] \
                    [$inst getName] [$spare getName] [::pin_name $load] $near_register $near_load $d_slack $q_slack \
                    [$clock getName] $clock_loads [expr {1 - $with_reset}]]
            }
        }
    }
    utl::info FLW 972 "eco_metal: [llength $candidates] candidates of register, load and spare register"
    if {![llength $candidates]} {
        ::eco_fail "no register without reset within reach of an unused spare register has $min_slack ns of setup slack"
    }
    set ranked [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -decreasing -index 2 $candidates]]]
    if {$join} {
        set ranked [lsort -integer -index 12 $ranked]
    }
    lassign [lindex $ranked 0] moved length slack register spare load near_register near_load d_slack q_slack clock \
        clock_loads without_reset
    utl::info FLW 973 [format "eco_metal: register %s copied into %s for load %s, setup slack %.3f ns at D and %.3f ns at Q" \
        $register $spare $load $d_slack $q_slack]
    utl::info FLW 974 [format "eco_metal: spare register %s %.1f um from the register and %.1f um from the load, clock %s (%d loads)%s%s" \
        $spare $near_register $near_load $clock $clock_loads [expr {$moved ? ", to which its clock pin moves" : ""}] \
        [expr {$without_reset ? "" : ", reset joined to the register's"}]]
    set channel [open [::eco_env ECO_PICK] w]
    puts $channel "export ECO_REGISTER='$register'"
    puts $channel "export ECO_SPARES='$spare'"
    puts $channel "export ECO_LOADS='$load'"
    close $channel
}

# EDIT
# Driver -> net -> first inverter; first inverter -> new net -> second inverter; second inverter ->
# new net -> the loads that are cut (ECO_LOADS, by default every load). Every net whose pins change
# loses its wires, and the cells stay exactly as they are.
proc ::eco_edit {} {
    read_db [::eco_env ECO_DB_IN]
    switch -- [::eco_env ECO_KIND inverters] {
        register { return [::eco_edit_register] }
        clear { return [::eco_edit_clear] }
    }
    set block [ord::get_db_block]
    set prefix [::eco_env ECO_NAME eco_metal]

    set net [$block findNet [::eco_env ECO_NET]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        ::eco_fail "[::eco_env ECO_NET] is not a signal net of the design"
    }
    if {[llength [::driver_of $net]] != 1} {
        ::eco_fail "[$net getName] has [llength [::driver_of $net]] driving cells, not one"
    }
    set spares {}
    foreach name [::eco_env ECO_SPARES] {
        set inst [$block findInst $name]
        if {![::spare_unused $inst]} {
            ::eco_fail "$name is no unused spare inverter"
        }
        lappend spares $inst
    }
    if {[llength $spares] != 2} {
        ::eco_fail "ECO_SPARES names [llength $spares] inverters, not two"
    }
    set cut {}
    if {[info exists ::env(ECO_LOADS)] && $::env(ECO_LOADS) ne ""} {
        foreach name $::env(ECO_LOADS) {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] ne $net || [$iterm isOutputSignal]} {
                ::eco_fail "$name is no load of [$net getName]"
            }
            lappend cut $iterm
        }
    } else {
        set cut [::loads_of $net]
    }
    if {![llength $cut]} {
        ::eco_fail "[$net getName] has no load to cut"
    }

    lassign [::edit_start $block] before places

    # The spares and their tie net are don't-touch, which refuses any new connection, so the mark
    # is lifted for the edit and put back after it.
    lassign $spares first second
    set tie [[$first findITerm A] getNet]
    set marked {}
    foreach object [list $first $second $tie [[$second findITerm A] getNet]] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    foreach iterm [concat [list [$first findITerm A] [$second findITerm A]] $cut] {
        $iterm disconnect
    }
    set middle [odb::dbNet_create $block ${prefix}_inverted]
    set restored [odb::dbNet_create $block ${prefix}_restored]
    if {$middle eq "NULL" || $restored eq "NULL"} {
        ::eco_fail "nets ${prefix}_inverted or ${prefix}_restored exist already"
    }
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $restored
    foreach iterm $cut {
        $iterm connect $restored
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
    ::edit_finish $block $before $places
}

# What an edit starts from: each net's pins and each cell's place
proc ::edit_start {block} {
    set before {}
    foreach other [$block getNets] {
        if {![$other isSpecial]} {
            dict set before [$other getName] [::net_pins $other]
        }
    }
    return [list $before [::cell_places $block]]
}

# Every net whose pins changed loses its wires and is listed for the route; a changed cell fails.
proc ::edit_finish {block before places} {
    if {[::cell_places $block] ne $places} {
        ::eco_fail "the edit changed cells or their places"
    }
    set touched {}
    foreach other [$block getNets] {
        if {[$other isSpecial]} {
            continue
        }
        set name [$other getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [::net_pins $other]} {
            continue
        }
        if {[$other getNonDefaultRule] ne "NULL"} {
            ::eco_fail "$name has a non-default rule, which this ECO does not route"
        }
        set wire [$other getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
        utl::info FLW 975 "eco_metal: $name to route, pins [::net_pins $other]"
    }

    set channel [open $::eco_work/nets.txt w]
    puts $channel [join $touched \n]
    close $channel
    write_db $::eco_work/edited.odb
    write_def $::eco_work/edited.def
}

# EDIT, REGISTER
# The spare register's data input leaves its tie for the register's data net, and the load that is
# cut (ECO_LOADS) leaves the register's output for the spare's, which keeps its scan input and the
# scan input that it drives. The spare's clock pin moves to the register's clock net where they
# differ (ECO_CLOCK_MOVE=1), and its reset leaves its tie for the register's reset net where the
# register has one (ECO_RESET_JOIN=1). Scan enable and every cell stay as they are.
proc ::eco_edit_register {} {
    set block [ord::get_db_block]
    set register [$block findInst [::eco_env ECO_REGISTER]]
    set spare [$block findInst [::eco_env ECO_SPARES]]
    if {$register eq "NULL" || ![::is_sequential $register]} {
        ::eco_fail "[::eco_env ECO_REGISTER] is no register of the design"
    }
    if {![::spare_register_unused $spare]} {
        ::eco_fail "[::eco_env ECO_SPARES] is no unused spare register"
    }
    set clock [[$register findITerm CLK] getNet]
    set move [expr {[[$spare findITerm CLK] getNet] ne $clock}]
    if {$move && ![::eco_env ECO_CLOCK_MOVE 0]} {
        ::eco_fail "register and spare register are on different clock nets, and ECO_CLOCK_MOVE is not 1"
    }
    set reset [[$register findITerm RESET_B] getNet]
    set join [expr {![::tied $reset]}]
    if {$join && ![::eco_env ECO_RESET_JOIN 0]} {
        ::eco_fail "[$register getName] has a reset, which its copy would need as well, and ECO_RESET_JOIN is not 1"
    }
    set d [[$register findITerm D] getNet]
    set q [[$register findITerm Q] getNet]
    set spare_q [[$spare findITerm Q] getNet]
    set cut {}
    foreach name [::eco_env ECO_LOADS] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $q || [$iterm isOutputSignal]} {
            ::eco_fail "$name is no load of [$q getName]"
        }
        lappend cut $iterm
    }
    lassign [::edit_start $block] before places

    set tie [[$spare findITerm D] getNet]
    set high [[$spare findITerm RESET_B] getNet]
    set marked {}
    foreach object [list $spare $tie $high $d $q $spare_q $reset] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    [$spare findITerm D] disconnect
    [$spare findITerm D] connect $d
    if {$move} {
        [$spare findITerm CLK] disconnect
        [$spare findITerm CLK] connect $clock
    }
    if {$join} {
        [$spare findITerm RESET_B] disconnect
        [$spare findITerm RESET_B] connect $reset
    }
    foreach iterm $cut {
        $iterm disconnect
        $iterm connect $spare_q
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
    utl::info FLW 979 "eco_metal: [$spare getName] copies [$register getName] and drives [::eco_env ECO_LOADS]"
    ::edit_finish $block $before $places
}

# A spare gate is unused while every input hangs on a tie cell and every output is open.
proc ::spare_gate_unused {inst} {
    if {$inst eq "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                return 0
            }
        } elseif {![::tied [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

# A pin is shut in where a clock net or a net with a non-default rule, which the route always holds,
# has wire on the lowest routing layer or its via over the pin. The top routes no Metal1, so such a
# pin has no access point.
proc ::pin_shut {iterm} {
    set pin [$iterm getBBox]
    set grow [ord::microns_to_dbu 0.3]
    set x1 [expr {[$pin xMin] - $grow}]
    set y1 [expr {[$pin yMin] - $grow}]
    set x2 [expr {[$pin xMax] + $grow}]
    set y2 [expr {[$pin yMax] + $grow}]
    set lowest [::eco_env ECO_LOWEST_LAYER Metal2]
    if {![info exists ::held_shapes]} {
        set ::held_shapes {}
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"
                || ([$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL")} {
                continue
            }
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia] || [[$shape getTechLayer] getName] eq $lowest} {
                    set box [$shape getBox]
                    lappend ::held_shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach held $::held_shapes {
        lassign $held name bx1 by1 bx2 by2
        if {$bx1 < $x2 && $x1 < $bx2 && $by1 < $y2 && $y1 < $by2} {
            return $name
        }
    }
    return ""
}

# Polarity of an output in one input, from the Liberty function over every value of the other
# inputs: 1 where the output never falls as the input rises, -1 where it never rises, 0 otherwise.
proc ::pin_polarity {inst input} {
    set master [[$inst getMaster] getName]
    set function ""
    foreach pin [get_lib_pins */$master/*] {
        if {[get_property $pin direction] eq "output"} {
            set function [get_property $pin function]
        }
    }
    if {$function eq ""} {
        ::eco_fail "$master has no output function"
    }
    set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    if {[lsearch -exact $names $input] < 0} {
        return 0
    }
    set others [lsearch -all -inline -not -exact $names $input]
    set expression [string map {* && + || ! !} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
    set rises 0
    set falls 0
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        foreach name $others bit [lrange [split [format %016b $code] ""] end-[expr {[llength $others] - 1}] end] {
            set value($name) $bit
        }
        set value($input) 0
        set low [expr $expression]
        set value($input) 1
        set high [expr $expression]
        if {$high > $low} {
            set rises 1
        } elseif {$high < $low} {
            set falls 1
        }
    }
    if {$rises && !$falls} {
        return 1
    }
    if {$falls && !$rises} {
        return -1
    }
    return 0
}

# Registers whose data input a net reaches through at most depth cells of logic
proc ::registers_reached {net depth} {
    set reached {}
    set front [list $net]
    set seen [dict create [$net getName] 1]
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach current $front {
            foreach load [::loads_of $current] {
                set inst [$load getInst]
                if {[::is_sequential $inst]} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        dict set reached [$inst getName] 1
                    }
                    continue
                }
                if {![::is_logic $inst]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    set out [$output getNet]
                    if {[$output isOutputSignal] && $out ne "NULL" && ![dict exists $seen [$out getName]]} {
                        dict set seen [$out getName] 1
                        lappend next $out
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $reached]
}

# QUERY, CLEAR
# Finds what a clear of sticky flags at an apply wires up. The apply term is the output of the one
# gate that the apply decision (ECO_APPLY_SOURCE, a register's output net) drives and from which
# every register of ECO_APPLY_TARGETS is reached within ECO_APPLY_DEPTH cells, and it must fall
# as the decision rises, so that it is low in the cycle of an apply. Each flag (ECO_FLAGS, the
# registers' output nets) must hold through one input of the gate that drives its data input, and
# the gate must be positive in it: that input then takes the flag ANDed with the apply term, from
# an unused spare and2, a spare mux2 with its other input tied low, or a spare nand2 and inverter
# of one cluster. The nearest free gates
# are taken, flag by flag, within ECO_REACH um of register, gate and apply term.
proc ::eco_query_clear {} {
    set block [ord::get_db_block]
    set reach [::eco_env ECO_REACH 200]

    # Apply term
    set source [$block findNet [::eco_env ECO_APPLY_SOURCE]]
    if {$source eq "NULL"} {
        ::eco_fail "[::eco_env ECO_APPLY_SOURCE] is no net of the design"
    }
    set targets {}
    foreach inst [$block getInsts] {
        if {[::is_sequential $inst] && [string match [::eco_env ECO_APPLY_TARGETS] [$inst getName]]} {
            lappend targets [$inst getName]
        }
    }
    if {![llength $targets]} {
        ::eco_fail "no register matches [::eco_env ECO_APPLY_TARGETS]"
    }
    set terms {}
    foreach load [::loads_of $source] {
        set gate [$load getInst]
        if {![::is_logic $gate]} {
            continue
        }
        foreach output [$gate getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set reached [::registers_reached $net [::eco_env ECO_APPLY_DEPTH 8]]
            set missing 0
            foreach target $targets {
                if {[lsearch -exact $reached $target] < 0} {
                    incr missing
                }
            }
            if {!$missing} {
                lappend terms [list $net $gate [[$load getMTerm] getName]]
            }
        }
    }
    if {[llength $terms] != 1} {
        ::eco_fail "[llength $terms] gates after [$source getName] reach all [llength $targets] registers of [::eco_env ECO_APPLY_TARGETS], not one"
    }
    lassign [lindex $terms 0] apply apply_gate apply_input
    if {[::pin_polarity $apply_gate $apply_input] != -1} {
        ::eco_fail "[$apply getName] does not fall as [$source getName] rises"
    }
    set apply_at [::centre $apply_gate]
    utl::info FLW 980 "eco_metal: apply term [$apply getName] from [$apply_gate getName] ([[$apply_gate getMaster] getName]),\
        low in the cycle of an apply, reaches [llength $targets] registers of [::eco_env ECO_APPLY_TARGETS]"

    # Free gates
    set ands {}
    set nands {}
    set inverters {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_(and|nand|inv|mux)\d+$} [$inst getName] -> cluster kind] || ![::spare_gate_unused $inst]} {
            continue
        }
        if {$kind eq "mux"} {
            set tie [[lindex [::driver_of [[$inst findITerm A0] getNet]] 0] getInst]
            if {![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
                continue
            }
        }
        set shut ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [set shut [::pin_shut $iterm]] ne ""} {
                utl::info FLW 984 "eco_metal: [::pin_name $iterm] lies under $shut, which the route holds"
                break
            }
        }
        if {$shut ne ""} {
            continue
        }
        lappend [dict get {and ands mux ands nand nands inv inverters} $kind] [list [$inst getName] $cluster [::centre $inst]]
    }
    utl::info FLW 981 "eco_metal: [llength $ands] and2 or mux2 with a low input, [llength $nands] nand2 and [llength $inverters] inverters unused"

    # Flags
    set clears {}
    set spares {}
    set used {}
    foreach name [::eco_env ECO_FLAGS] {
        set q [$block findNet $name]
        if {$q eq "NULL" || [llength [::driver_of $q]] != 1} {
            ::eco_fail "$name is no driven net of the design"
        }
        set register [[lindex [::driver_of $q] 0] getInst]
        if {![::is_sequential $register]} {
            ::eco_fail "$name is not a register's output"
        }
        set d [[$register findITerm D] getNet]
        set gate [[lindex [::driver_of $d] 0] getInst]
        set holds {}
        foreach load [::loads_of $q] {
            if {[$load getInst] eq $gate} {
                lappend holds $load
            }
        }
        if {[llength $holds] != 1 || [::pin_polarity $gate [[[lindex $holds 0] getMTerm] getName]] != 1} {
            ::eco_fail "$name does not hold through one positive input of [$gate getName], which drives its data input"
        }
        set hold [lindex $holds 0]
        set at [list [::centre $register] [::centre $gate] $apply_at]

        set best {}
        foreach candidate $ands {
            lassign $candidate spare cluster place
            if {[dict exists $used $spare]} {
                continue
            }
            set far 0.0
            set wire 0.0
            foreach point $at {
                set far [expr {max($far, [::distance_um $point $place])}]
                set wire [expr {$wire + [::distance_um $point $place]}]
            }
            if {$far <= $reach && ($best eq "" || $wire < [lindex $best 0])} {
                set best [list $wire $far $spare]
            }
        }
        foreach candidate $nands {
            lassign $candidate spare cluster place
            if {[dict exists $used $spare]} {
                continue
            }
            foreach partner $inverters {
                lassign $partner inverter partner_cluster partner_place
                if {$partner_cluster ne $cluster || [dict exists $used $inverter]} {
                    continue
                }
                set far 0.0
                set wire [::distance_um $place $partner_place]
                foreach point $at {
                    set far [expr {max($far, [::distance_um $point $place])}]
                }
                set far [expr {max($far, [::distance_um [lindex $at 1] $partner_place])}]
                set wire [expr {$wire + [::distance_um [lindex $at 0] $place] + [::distance_um $apply_at $place] \
                    + [::distance_um [lindex $at 1] $partner_place]}]
                if {$far <= $reach && ($best eq "" || $wire < [lindex $best 0])} {
                    set best [list $wire $far $spare $inverter]
                }
            }
        }
        if {$best eq ""} {
            ::eco_fail "no free and2, or nand2 and inverter, within $reach um of $name"
        }
        set gates [lrange $best 2 end]
        foreach spare $gates {
            dict set used $spare 1
            lappend spares $spare
        }
        lappend clears "$name:[::pin_name $hold]:[join $gates ,]"
        utl::info FLW 982 [format "eco_metal: %s holds through %s, takes %s, %.1f um of wire, farthest %.1f um" \
            $name [::pin_name $hold] [join $gates " and "] [lindex $best 0] [lindex $best 1]]
    }

    set channel [open [::eco_env ECO_PICK] w]
    puts $channel "export ECO_APPLY='[$apply getName]'"
    puts $channel "export ECO_CLEARS='[join $clears]'"
    puts $channel "export ECO_SPARES='[join $spares]'"
    close $channel
}

# EDIT, CLEAR
# Each flag's hold input leaves the flag for a spare gate that ANDs the flag with the apply term
# (ECO_APPLY): an and2, or a nand2 into an inverter. The gates' inputs leave their ties.
proc ::eco_edit_clear {} {
    set block [ord::get_db_block]
    set apply [$block findNet [::eco_env ECO_APPLY]]
    if {$apply eq "NULL"} {
        ::eco_fail "[::eco_env ECO_APPLY] is no net of the design"
    }
    set edits {}
    foreach entry [::eco_env ECO_CLEARS] {
        lassign [split $entry :] name pin gates
        set q [$block findNet $name]
        set hold [$block findITerm $pin]
        if {$q eq "NULL" || $hold eq "NULL" || [$hold getNet] ne $q} {
            ::eco_fail "$pin is no load of $name"
        }
        set cells {}
        foreach gate [split $gates ,] {
            set inst [$block findInst $gate]
            if {![::spare_gate_unused $inst]} {
                ::eco_fail "$gate is no unused spare gate"
            }
            lappend cells $inst
        }
        set kinds [lmap inst $cells {regsub {_\d+$} [[$inst getMaster] getName] {}}]
        if {$kinds ni {sg13g2_and2 sg13g2_mux2 {sg13g2_nand2 sg13g2_inv}}} {
            ::eco_fail "$gates is neither an and2, a mux2 nor a nand2 and an inverter"
        }
        lappend edits [list $name $q $hold $cells]
    }
    lassign [::edit_start $block] before places

    foreach edit $edits {
        lassign $edit name q hold cells
        set flag [lindex [split $name .] end]
        set marked {}
        foreach object [list $q $apply {*}$cells] {
            if {[$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend marked $object
            }
        }
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend marked $net
                }
            }
        }

        # A mux2 keeps its low input A0 and passes the flag on A1 while the apply term is high.
        set gate [lindex $cells 0]
        set inputs [expr {[string match sg13g2_mux2* [[$gate getMaster] getName]] ? {A1 S} : {A B}}]
        [$gate findITerm [lindex $inputs 0]] disconnect
        [$gate findITerm [lindex $inputs 0]] connect $q
        [$gate findITerm [lindex $inputs 1]] disconnect
        [$gate findITerm [lindex $inputs 1]] connect $apply
        $hold disconnect
        set kept [odb::dbNet_create $block eco_clear_${flag}]
        if {[llength $cells] == 1} {
            [$gate findITerm X] connect $kept
        } else {
            set inverter [lindex $cells 1]
            set inverted [odb::dbNet_create $block eco_clear_${flag}_n]
            [$gate findITerm Y] connect $inverted
            [$inverter findITerm A] disconnect
            [$inverter findITerm A] connect $inverted
            [$inverter findITerm Y] connect $kept
        }
        $hold connect $kept

        foreach object $marked {
            $object setDoNotTouch 1
        }
        utl::info FLW 983 "eco_metal: [::pin_name $hold] takes $name and [$apply getName] through\
            [join [lmap inst $cells {$inst getName}] { and }]"
    }
    ::edit_finish $block $before $places
}

# ROUTE
# A scratch session from the edited DEF, in which the other nets keep their wires as special
# wiring. The router treats special wiring as fixed, so only the touched nets are routed and no
# neighbour or clock trunk moves; routing a database in place moves both. A plain signal net with
# wire within ECO_PIN_REACH um of a pin that the ECO connects stays a net that may give way,
# because fixed wire over a spare's output can shut it in where Metal1 is not routed (DRT-0073).
# Clock nets and nets with a non-default rule are always held, and ECO_PIN_REACH=none holds all.
proc ::eco_route {} {
    foreach lef [::eco_env ECO_LEFS] {
        read_lef $lef
    }
    read_def $::eco_work/edited.def
    set block [ord::get_db_block]
    set touched [::read_net_list $::eco_work/nets.txt]

    set reach [::eco_env ECO_PIN_REACH 0]
    set pins {}
    foreach name [expr {$reach eq "none" ? {} : $touched}] {
        set grow [ord::microns_to_dbu $reach]
        foreach iterm [[$block findNet $name] getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }

    # A net with wire above the route's top layer stays held, since the router could not put it back.
    set top_level [[[ord::get_db_tech] findLayer [::eco_env ECO_MAX_LAYER]] getRoutingLevel]
    set held 0
    set released {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0 || [$net getWire] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        set boxes {}
        set near 0
        set above 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lappend boxes [list via $via {*}[$shape getViaXY]]
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
                lappend boxes [list wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                set above 1
            }
            foreach pin $pins {
                lassign $pin x1 y1 x2 y2
                if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                    set near 1
                }
            }
        }
        if {$near && !$above && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL" && ![$net isDoNotTouch]} {
            lappend released [$net getName]
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        foreach box $boxes {
            odb::dbSBox_create $special {*}[lrange $box 1 end] NONE
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    utl::info FLW 976 "eco_metal: $held nets held as special wiring, [llength $touched] to route,\
        [llength $released] near their pins free to give way ([join $released {, }])"

    set bottom [::eco_env ECO_MIN_LAYER]
    set top [::eco_env ECO_MAX_LAYER]
    set_routing_layers -signal $bottom-$top
    global_route -allow_congestion
    file delete $::eco_work/route_drc.rpt
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 0 \
        -output_drc $::eco_work/route_drc.rpt
    if {![file exists $::eco_work/route_drc.rpt]} {
        ::eco_fail "the router wrote no violation report"
    }
    if {[file size $::eco_work/route_drc.rpt] > 0} {
        ::eco_fail "the router left violations, see $::eco_work/route_drc.rpt"
    }

    # The wire of each net that the router saw as its own, as the decoder reads it, to be rebuilt
    # in the edited database
    set decoder [odb::dbWireDecoder]
    set channel [open $::eco_work/wires.tcl w]
    foreach name [concat $touched $released] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            ::eco_fail "$name was not routed"
        }
        $decoder begin [$net getWire]
        set ops {}
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            switch -- $op \
                $::odb::dbWireDecoder_PATH {
                    lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
                } $::odb::dbWireDecoder_JUNCTION {
                    lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
                } $::odb::dbWireDecoder_SHORT {
                    lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
                } $::odb::dbWireDecoder_VWIRE {
                    lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
                } $::odb::dbWireDecoder_POINT {
                    lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
                } $::odb::dbWireDecoder_POINT_EXT {
                    lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
                } $::odb::dbWireDecoder_TECH_VIA {
                    lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
                } $::odb::dbWireDecoder_VIA {
                    lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
                } $::odb::dbWireDecoder_RECT {
                    lappend ops [list rect {*}[$decoder getRect]]
                } $::odb::dbWireDecoder_ITERM {
                    lappend ops [list iterm [::pin_name [$decoder getITerm]]]
                } $::odb::dbWireDecoder_BTERM {
                    lappend ops [list bterm [[$decoder getBTerm] getName]]
                } default {
                    ::eco_fail "$name: wire opcode $op is not carried over"
                }
        }
        puts $channel [list $name $ops [::wire_shapes [$net getWire]]]
    }
    close $channel
}

# Layer and box of every shape, to compare a rebuilt wire with the routed one
proc ::wire_shapes {wire} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set result {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set layer [[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        lappend result [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $result]
}

# MERGE
# The routed wires are rebuilt in the edited database, which holds every other wire as the start
# had it.
proc ::eco_merge {} {
    read_db $::eco_work/edited.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]

    set channel [open $::eco_work/wires.tcl]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    set touched [::read_net_list $::eco_work/nets.txt]
    set moved {}
    foreach entry $entries {
        lassign $entry name ops routed
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            ::eco_fail "$name is no signal net of the edited database"
        }
        if {[lsearch -exact $touched $name] < 0} {
            if {[$net getWire] eq "NULL"} {
                ::eco_fail "$name was routed before the edit and has no wire"
            }
            if {[::wire_shapes [$net getWire]] eq $routed} {
                continue
            }
            utl::info FLW 978 "eco_metal: $name gave way to the routed nets"
            odb::dbWire_destroy [$net getWire]
            lappend moved $name
        } elseif {[$net getWire] ne "NULL"} {
            ::eco_fail "$name kept wires through the edit"
        }
        $encoder begin [odb::dbWire_create $net]
        set junctions {}
        foreach op $ops {
            set args [lassign $op kind]
            switch -- $kind {
                path {
                    lassign $args layer type
                    $encoder newPath [$tech findLayer $layer] $type
                }
                junction {
                    lassign $args junction type
                    $encoder newPath [dict get $junctions $junction] $type
                }
                short {
                    lassign $args junction layer type
                    $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
                }
                virtual {
                    lassign $args junction layer type
                    $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
                }
                point {
                    lassign $args junction x y
                    dict set junctions $junction [$encoder addPoint $x $y]
                }
                point_ext {
                    lassign $args junction x y extension
                    dict set junctions $junction [$encoder addPoint $x $y $extension]
                }
                tech_via {
                    lassign $args junction via
                    dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
                }
                via {
                    lassign $args junction via
                    set block_via [$block findVia $via]
                    if {$block_via eq "NULL"} {
                        ::eco_fail "$name uses via $via, which the database lacks"
                    }
                    dict set junctions $junction [$encoder addVia $block_via]
                }
                rect {
                    $encoder addRect {*}$args
                }
                iterm {
                    $encoder addITerm [$block findITerm [lindex $args 0]]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $args 0]]
                }
            }
        }
        $encoder end
        if {[::wire_shapes [$net getWire]] ne $routed} {
            ::eco_fail "the rebuilt wire of $name differs from the routed one"
        }
        utl::info FLW 977 [format "eco_metal: %s routed, %.1f um" $name [ord::dbu_to_microns [[$net getWire] getLength]]]
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            ::eco_fail "$name has no wire"
        }
    }

    foreach name [concat $touched $moved] {
        if {[check_antennas -net $name]} {
            ::eco_fail "$name breaks the antenna rules"
        }
    }
    write_db [::eco_env ECO_DB_OUT]
}

switch -- $::eco_step {
    query { ::eco_query }
    edit { ::eco_edit }
    route { ::eco_route }
    merge { ::eco_merge }
    default { ::eco_fail "ECO_STEP $::eco_step is none of query, edit, route and merge" }
}
