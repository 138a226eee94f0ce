# The worst path from each antenna's inputs to its FIFO's ready register and to any register, on
# sign-off's export of the routed top and its extraction of one corner, under the functional
# constraints
foreach name {LIBERTY NETLIST SPEF SDC OUT} {
    if {![info exists ::env($name)]} { puts "FAIL  $name is not set"; exit 1 }
}
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file isfile $file]} { puts "FAIL  missing input $file"; exit 1 }
}
foreach file $::env(LIBERTY) { read_liberty $file }
read_verilog $::env(NETLIST)
link_design xe_top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PATHS BY ANTENNA
set out [open $::env(OUT) w]
puts $out "antenna\tslack_ns\tarrival_ns\tcells\tstart\tend\tany_slack_ns\tany_start\tany_end"
set failed 0
for {set antenna 0} {$antenna < 8} {incr antenna} {
    set ports [get_ports [list "ant_tvalid\[$antenna\]" "ant_tlast\[$antenna\]"]]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend ports {*}[get_ports "ant_tdata\[[expr {8 * $antenna + $bit}]\]"]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend ports {*}[get_ports "ant_tuser\[[expr {16 * $antenna + $bit}]\]"]
    }
    set ready [get_cells -quiet "u_front.g_fifo\\\[$antenna\\\].u_fifo.s_tready*"]
    if {[llength $ready] != 1} {
        puts "FAIL  antenna $antenna: [llength $ready] ready registers"
        incr failed
        continue
    }
    set paths [sta::find_timing_paths -from $ports -to [get_pins -of_objects $ready -filter "direction == input"] \
        -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "FAIL  antenna $antenna: no path from its inputs to [get_full_name $ready]"
        incr failed
        continue
    }
    set path [lindex $paths 0]
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr cells
        }
    }
    set slack [expr {[$path slack] * 1e9}]
    set any [lindex [sta::find_timing_paths -from $ports -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set any_slack [expr {[$any slack] * 1e9}]
    set line [format "%d\t%.3f\t%.3f\t%d\t%s\t%s\t%.3f\t%s\t%s" $antenna $slack [get_property $path arrival] $cells \
        [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]] \
        $any_slack [get_full_name [get_property $any startpoint]] [get_full_name [$any pin]]]
    puts $out $line
    puts [format "antenna %d: to ready %.3f ns (%d cells, from %s), to any register %.3f ns (%s to %s)" $antenna $slack \
        $cells [get_full_name [get_property $path startpoint]] $any_slack [get_full_name [get_property $any startpoint]] \
        [get_full_name [$any pin]]]
}
close $out
if {$failed} { exit 1 }
puts "ready paths: 8 antennas in $::env(OUT)"
