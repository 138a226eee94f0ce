# SRAM READ CYCLES
# Each SRAM wrapper's read register takes the macro's output at the edge after the macro's read
# (the wrappers' assertion read_capture_next_edge), so every path from an SRAM clock pin is a
# one-cycle path. This check reads a level's functional constraints on its synthesized netlist,
# writes them out as the timer holds them, and fails where an exception of any kind starts at an
# SRAM clock pin, or where the netlist has no SRAM clock pins to look at.
# Environment: LIBERTY (files), NETLIST, SDC, OUT (folder), LEVEL (a label).
foreach name {LIBERTY NETLIST SDC OUT LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not given"
        exit 1
    }
}
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SDC)] {
    if {![file isfile $file]} {
        puts "FAIL  missing input $file"
        exit 1
    }
}
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design xe_top
read_sdc $::env(SDC)

set pins [get_pins -quiet -hierarchical */A_CLK]
if {[llength $pins] != 10} {
    puts "FAIL  $::env(LEVEL): [llength $pins] SRAM clock pins in $::env(NETLIST), expected 10"
    exit 1
}

file mkdir $::env(OUT)
set written [file join $::env(OUT) $::env(LEVEL).sdc]
write_sdc -no_timestamp $written
set exceptions 0
set found 0
# A command may run over several lines, each but the last ending in a backslash.
set file [open $written]
set commands {}
set command ""
while {[gets $file line] >= 0} {
    append command $line
    if {[string index $line end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
    }
    lappend commands $command
    set command ""
}
close $file
foreach command $commands {
    if {[regexp {^set_(multicycle_path|false_path|max_delay|min_delay)\M} $command]} {
        incr exceptions
        if {[string first A_CLK $command] >= 0} {
            incr found
            puts "      [string range [regsub -all {\s+} $command { }] 0 119]"
        }
    }
}
if {$exceptions == 0} {
    puts "FAIL  $::env(LEVEL): no exception at all in $written, so the constraints were not read as written"
    exit 1
}
if {$found} {
    puts "FAIL  $::env(LEVEL): $found exceptions start at SRAM clock pins, whose read registers capture one cycle after the macro's edge"
    exit 1
}
puts "PASS  $::env(LEVEL): no exception among $exceptions starts at the 10 SRAM clock pins, so their paths are timed in one cycle"
