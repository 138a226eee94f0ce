foreach lef $::env(LEF) {
    read_lef $lef
}
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_def $::env(DEF)
set block [ord::get_db_block]
set failures 0

proc result {ok name figure} {
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
    if {!$ok} {
        incr ::failures
    }
}

proc listed {items {most 8}} {
    set shown [lrange $items 0 [expr {$most - 1}]]
    if {[llength $items] > $most} {
        lappend shown "and [expr {[llength $items] - $most}] more"
    }
    return [join $shown {, }]
}

# CONSTRAINTS
# Constraints add up in a session, so each mode is checked in a run of its own.
set sdc $::env(SDC)
set mode [file rootname [file tail $sdc]]

# A name that matches nothing is only a warning while the file is read, so the messages are
# caught and counted.
utl::redirectStringBegin
set read_failed [catch {read_sdc $sdc} read_error]
set messages [utl::redirectStringEnd]
set unmatched {}
foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend unmatched [string trim $line]
    }
}
if {$read_failed} {
    lappend unmatched "reading stopped: $read_error"
}
result [expr {![llength $unmatched]}] "$mode: names matched" \
    [expr {[llength $unmatched] ? [listed $unmatched 4] : "every name in [file tail $sdc] found"}]

# An endpoint that a clocked signal reaches but no check bounds is unconstrained. Endpoints with
# no clocked arrival are driven by constants (case analysis, tie cells) and are left out, as are
# outputs of cells and macros that nothing reads (unused SRAM data bits, the last tile's bus).
set unconstrained {}
set endpoints 0
set unread 0
foreach pin [sta::endpoints] {
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        incr unread
        continue
    }
    incr endpoints
    if {[get_property $pin slack_max] ne "INF"} {
        continue
    }
    if {[get_property $pin arrival_max_rise] ne "-INF" || [get_property $pin arrival_max_fall] ne "-INF"} {
        lappend unconstrained [get_full_name $pin]
    }
}
result [expr {![llength $unconstrained]}] "$mode: endpoints constrained" \
    "[llength $unconstrained] of $endpoints unconstrained[expr {[llength $unconstrained] ? ": [listed $unconstrained]" : ""}], $unread unread outputs left out"

# An input without an input delay must have its paths bounded by an exception instead, as the
# asynchronous resets are.
utl::redirectStringBegin
check_setup -verbose -no_input_delay
set missing [utl::redirectStringEnd]
set unbounded {}
foreach line [lrange [split $missing "\n"] 1 end] {
    set port [string trim $line]
    if {$port eq ""} {
        continue
    }
    utl::redirectStringBegin
    report_checks -from [get_ports $port] -format end
    if {[regexp {No paths found} [utl::redirectStringEnd]]} {
        lappend unbounded $port
    }
}
result [expr {![llength $unbounded]}] "$mode: inputs bounded" \
    [expr {[llength $unbounded] ? "no input delay and no bound: [listed $unbounded]" : "every input has a delay or a bound"}]

# UNCLOCKED REGISTERS, LOOPS, CLOCK CLASHES
utl::redirectStringBegin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set clocking [string trim [utl::redirectStringEnd]]
result [expr {$clocking eq ""}] "$mode: clocks and loops" \
    [expr {$clocking eq "" ? "no unclocked register, loop or clock clash" : [listed [split $clocking "\n"] 4]}]

if {[info exists ::env(LAYOUT)] && !$::env(LAYOUT)} {
    if {$failures} {
        exit 1
    }
    exit 0
}

# PLACEMENT
utl::redirectStringBegin
set illegal [catch {check_placement -verbose} placement_error]
set placement_messages [string trim [utl::redirectStringEnd]]
set cells [llength [$block getInsts]]
result [expr {!$illegal}] "placement legal" \
    [expr {$illegal ? [listed [concat [split $placement_messages "\n"] [list $placement_error]] 3] : "$cells instances"}]

# MACROS
# A macro must be placed and fixed, lie inside the core and overlap no other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "[$macro getName] is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "[$macro getName] leaves the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
result [expr {![llength $macro_faults]}] "macros legal" \
    [expr {[llength $macro_faults] ? [listed $macro_faults 4] : "[llength $macros] macros, fixed, inside the core, apart"}]

# SUPPLIES
foreach net {VDD VSS} {
    utl::redirectStringBegin
    set open [catch {check_power_grid -net $net} grid_error]
    set grid_messages [utl::redirectStringEnd]
    set loose [lsearch -all -inline -regexp [split $grid_messages "\n"] {[Uu]nconnected}]
    set reason [expr {[llength $loose] ? "[llength $loose] unconnected shapes or pins, first: [string trim [lindex $loose 0]]" : $grid_error}]
    result [expr {!$open}] "supply $net connected" [expr {$open ? $reason : "all shapes and supply pins joined"}]
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
