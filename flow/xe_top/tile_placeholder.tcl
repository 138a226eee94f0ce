# Stand-in abstract of xe_tile (LEF and Liberty) for floorplanning the top before the hardened tile
# exists, of the tile floorplan's die size. Its timing values are estimates, so every figure from a
# run that uses them is one too.

set out_dir [lindex $argv 0]
file mkdir $out_dir

set width  512.64
set height 1013.04

# PIN PLAN
# As the tile's own pin script puts them: bus and ring pins from 16.8 um up the west and east edges
# at 2.1 um on Metal3, each east pin at the offset of its west twin, and the south pins at 4.8 um on
# Metal2 with clk at the middle of the edge.
set side_pins {}
for {set bit 0} {$bit < 84} {incr bit} {
    lappend side_pins [list "bus_in\[$bit\]" "bus_out\[$bit\]"]
}
lappend side_pins {ring_in ring_out} {ring_shift_in ring_shift_out} {ring_update_in ring_update_out}
set side_first  16.80
set side_pitch  2.10

proc bits {name count direction} {
    set pins {}
    for {set bit 0} {$bit < $count} {incr bit} { lappend pins [list "$name\[$bit\]" $direction] }
    return $pins
}
set south_pins [concat [bits scan_in 5 input] {{scan_en input} {test_mode input} {rst_n input}} \
                       {{ring_rst_n input}} [bits dump_usb 36 output] {{ring_clk input} {clk input}} \
                       {{dump_shift input}} [bits dump_lsb 36 output] [bits scan_out 5 output]]
set south_pitch 4.80
set clock_index [lsearch -index 0 $south_pins clk]
set south_first [expr {0.48 * round(($width / 2.0 - $clock_index * $south_pitch) / 0.48)}]

# Supply straps of the tile grid on Metal5, which the top's TopMetal1 crosses
set strap_width   2.20
set strap_pitch   75.60
set strap_offset  35.70
set strap_spacing 2.00

proc fmt {value} { return [format %.3f $value] }

# LEF
set lef [open $out_dir/xe_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO xe_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN xe_tile 0 0 ;"
puts $lef "  SIZE [fmt $width] BY [fmt $height] ;\n  SYMMETRY X Y ;"

proc lef_pin {channel name direction use layer rects} {
    puts $channel "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
    foreach rect $rects {
        puts $channel "    PORT\n      LAYER $layer ;\n        RECT [join $rect { }] ;\n    END"
    }
    puts $channel "  END $name"
}

set index 0
foreach pair $side_pins {
    set y [expr {$side_first + $index * $side_pitch}]
    lassign $pair west east
    lef_pin $lef $west INPUT SIGNAL Metal3 [list [list 0 [fmt [expr {$y - 0.10}]] 0.800 [fmt [expr {$y + 0.10}]]]]
    lef_pin $lef $east OUTPUT SIGNAL Metal3 \
        [list [list [fmt [expr {$width - 0.8}]] [fmt [expr {$y - 0.10}]] [fmt $width] [fmt [expr {$y + 0.10}]]]]
    incr index
}

set index 0
foreach pin $south_pins {
    lassign $pin name direction
    set x [expr {$south_first + $index * $south_pitch}]
    set use [expr {$name in {clk ring_clk} ? "CLOCK" : "SIGNAL"}]
    lef_pin $lef $name [string toupper $direction] $use Metal2 \
        [list [list [fmt [expr {$x - 0.10}]] 0 [fmt [expr {$x + 0.10}]] 0.800]]
    incr index
}

foreach {net use offset} [list VDD POWER $strap_offset VSS GROUND [expr {$strap_offset + $strap_width + $strap_spacing}]] {
    set rects {}
    for {set y $offset} {$y + $strap_width < $height} {set y [expr {$y + $strap_pitch}]} {
        lappend rects [list 0 [fmt $y] [fmt $width] [fmt [expr {$y + $strap_width}]]]
    }
    lef_pin $lef $net INOUT $use Metal5 $rects
}

puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $lef "    LAYER $layer ;\n      RECT 0 0 [fmt $width] [fmt $height] ;"
}
puts $lef "  END\nEND xe_tile\n\nEND LIBRARY"
close $lef

# LIBERTY
# Registered ports on both edges (setup 0.25 ns, clock to output 0.70 ns against the tile's clock
# pin at the slow corner), and the ring's shift and update passing straight through (0.40 ns).
# The fast view takes half of each figure. Scan bit 4 belongs to the ring_clk chain. The cell's
# leakage stands for the tile's whole draw, 20 mW, about twice what a placed tile gives at 10%
# activity, so that the top's grid carries the tiles' current.
set ports {
    {bus_in          83 input  clk}
    {bus_out         83 output clk}
    {ring_in         -  input  ring_clk}
    {ring_out        -  output ring_clk}
    {ring_shift_in   -  input  {}}
    {ring_shift_out  -  through ring_shift_in}
    {ring_update_in  -  input  {}}
    {ring_update_out -  through ring_update_in}
    {clk             -  clock  {}}
    {ring_clk        -  clock  {}}
    {rst_n           -  input  {}}
    {ring_rst_n      -  input  {}}
    {test_mode       -  input  {}}
    {scan_en         -  input  clk}
    {dump_shift      -  input  clk}
    {dump_usb        35 output clk}
    {dump_lsb        35 output clk}
    {scan_in         4  input  {clk 3 ring_clk 4}}
    {scan_out        4  output {clk 3 ring_clk 4}}
}

proc scalar {group value} { return "$group (scalar) { values (\"$value\"); }" }

proc arcs {direction related scale} {
    if {$related eq ""} { return "" }
    set text ""
    if {$direction eq "input"} {
        foreach {type value} {setup_rising 0.25 hold_rising 0.05} {
            set value [expr {$value * $scale}]
            append text "      timing () {\n        related_pin : \"$related\";\n        timing_type : $type;\n"
            append text "        [scalar rise_constraint $value]\n        [scalar fall_constraint $value]\n      }\n"
        }
    } else {
        set type [expr {$direction eq "through" ? "combinational" : "rising_edge"}]
        set delay [expr {($direction eq "through" ? 0.40 : 0.70) * $scale}]
        append text "      timing () {\n        related_pin : \"$related\";\n        timing_type : $type;\n"
        if {$direction eq "through"} { append text "        timing_sense : positive_unate;\n" }
        append text "        [scalar cell_rise $delay]\n        [scalar cell_fall $delay]\n"
        append text "        [scalar rise_transition 0.15]\n        [scalar fall_transition 0.15]\n      }\n"
    }
    return $text
}

# Insertion from each clock pin to the tile's flops, the mean of the routed tile's clock report, so
# that the top's tree balances its own flops to them
set insertion {slow {clk 1.22 ring_clk 0.57} fast {clk 0.53 ring_clk 0.265}}

proc tree_arcs {name} {
    set delay [dict get $::insertion $::corner $name]
    set text ""
    foreach type {max_clock_tree_path min_clock_tree_path} {
        append text "      timing () {\n        timing_type : $type;\n        timing_sense : positive_unate;\n"
        append text "        [scalar cell_rise $delay]\n        [scalar cell_fall $delay]\n      }\n"
    }
    return $text
}

proc port_body {direction scale related {name ""}} {
    switch $direction {
        clock   { return "      direction : input;\n      clock : true;\n      capacitance : 0.010;\n[tree_arcs $name]" }
        input   { return "      direction : input;\n      capacitance : 0.005;\n[arcs input $related $scale]" }
        default { return "      direction : output;\n      max_capacitance : 0.3;\n[arcs $direction $related $scale]" }
    }
}

foreach {corner scale temperature voltage} {slow 1.0 125 1.08 fast 0.5 -40 1.32} {
    set lib [open $out_dir/xe_tile_$corner.lib w]
    puts $lib "library (xe_tile_placeholder_$corner) {
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1uA\";
  capacitive_load_unit (1,pf);
  leakage_power_unit : \"1pW\";
  pulling_resistance_unit : \"1kohm\";
  nom_process : 1;
  nom_temperature : $temperature;
  nom_voltage : $voltage;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  operating_conditions ($corner) { process : 1; temperature : $temperature; voltage : $voltage; }
  default_operating_conditions : $corner;"
    foreach width {84 36 5} {
        puts $lib "  type (bits_$width) { base_type : array; data_type : bit; bit_width : $width;\
            bit_from : [expr {$width - 1}]; bit_to : 0; downto : true; }"
    }
    puts $lib "  cell (xe_tile) {
    area : [fmt [expr {$width * $height}]];
    cell_leakage_power : 2.0e10;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }
    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"
    foreach port $ports {
        lassign $port name msb direction related
        if {$msb eq "-"} {
            puts -nonewline $lib "    pin ($name) {\n[port_body $direction $scale $related $name]    }\n"
        } elseif {[llength $related] == 1} {
            puts -nonewline $lib "    bus ($name) {\n      bus_type : bits_[expr {$msb + 1}];\n"
            puts -nonewline $lib "[port_body $direction $scale $related]    }\n"
        } else {
            puts -nonewline $lib "    bus ($name) {\n      bus_type : bits_[expr {$msb + 1}];\n"
            set low 0
            foreach {clock high} $related {
                puts -nonewline $lib "      pin ($name\[$high:$low\]) {\n[port_body $direction $scale $clock]      }\n"
                set low [expr {$high + 1}]
            }
            puts $lib "    }"
        }
    }
    puts $lib "  }\n}"
    close $lib
}
