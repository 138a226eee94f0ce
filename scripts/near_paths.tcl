# Setup endpoints within a margin of their limit on a routed level, for the plan of a faster grade.
# Reads sign-off's export of the layout and its extraction of one corner, times it under the given
# constraints and writes one line per endpoint: path group, slack, start, end. A missing input or
# an empty report fails.
#   LIBERTY  Liberty files, the standard cells first
#   ODB      sign-off's layout/final.odb
#   SPEF     sign-off's parasitics of the corner
#   SDC      the level's functional constraints
#   MARGIN   report endpoints with less slack than this, in ns
#   OUT      the table
foreach name {LIBERTY ODB SPEF SDC MARGIN OUT} {
    if {![info exists ::env($name)]} { puts "FAIL  $name is not set"; exit 1 }
}
foreach file [concat $::env(LIBERTY) $::env(ODB) $::env(SPEF) $::env(SDC)] {
    if {![file isfile $file]} { puts "FAIL  missing input $file"; exit 1 }
}
foreach file $::env(LIBERTY) { read_liberty $file }
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)

set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(MARGIN) -sort_by_slack]
set out [open $::env(OUT) w]
puts $out "kind\tclock\tslack_ns\tstart\tend"
set count 0
foreach path $ends {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [$path pin]]
    set clock [$path target_clk]
    set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    set kind [expr {[$path is_path_delay] ? "max_delay" : [$path check_role]}]
    puts $out [format "%s\t%s\t%.3f\t%s\t%s" $kind $clock [expr {[$path slack] * 1e9}] $start $end]
    incr count
}
close $out
if {$count == 0} { puts "FAIL  no endpoint within $::env(MARGIN) ns"; exit 1 }
puts "near paths: $count endpoints within $::env(MARGIN) ns of their limit, in $::env(OUT)"
