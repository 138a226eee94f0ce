# Puts four delay cells between u_tile0's clk pin and the clock tree's leaf net that drives it, so
# that one tile's flops are clocked about a nanosecond after the top's flops at its ports.
!declared && /^ *wire / {
    print "  wire tile0_clk_delay_1;"
    print "  wire tile0_clk_delay_2;"
    print "  wire tile0_clk_delay_3;"
    print "  wire tile0_clk_delay_4;"
    declared = 1
}
/^ *xe_tile u_tile0 \(/ && match($0, /\.clk\([^)]*\)/) {
    leaf = substr($0, RSTART + 5, RLENGTH - 6)
    sub(/\.clk\([^)]*\)/, ".clk(tile0_clk_delay_4)")
}
/^ *endmodule/ {
    if (leaf == "") {
        print "clock_tile_pin_delay.awk: no clk pin of u_tile0" > "/dev/stderr"
        exit 1
    }
    print "  sg13g2_dlygate4sd3_1 tile0_clk_delay_cell_1 (.A(" leaf "), .X(tile0_clk_delay_1));"
    print "  sg13g2_dlygate4sd3_1 tile0_clk_delay_cell_2 (.A(tile0_clk_delay_1), .X(tile0_clk_delay_2));"
    print "  sg13g2_dlygate4sd3_1 tile0_clk_delay_cell_3 (.A(tile0_clk_delay_2), .X(tile0_clk_delay_3));"
    print "  sg13g2_dlygate4sd3_1 tile0_clk_delay_cell_4 (.A(tile0_clk_delay_3), .X(tile0_clk_delay_4));"
}
{ print }
