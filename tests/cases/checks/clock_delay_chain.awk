# Puts four delay cells between the clk port and the root of the clock tree.
!declared && /^ *wire / {
    print "  wire clk_delay_1;"
    print "  wire clk_delay_2;"
    print "  wire clk_delay_3;"
    print "  wire clk_delay_4;"
    declared = 1
}
/^ *endmodule/ {
    print "  sg13g2_dlygate4sd3_1 clk_delay_cell_1 (.A(clk), .X(clk_delay_1));"
    print "  sg13g2_dlygate4sd3_1 clk_delay_cell_2 (.A(clk_delay_1), .X(clk_delay_2));"
    print "  sg13g2_dlygate4sd3_1 clk_delay_cell_3 (.A(clk_delay_2), .X(clk_delay_3));"
    print "  sg13g2_dlygate4sd3_1 clk_delay_cell_4 (.A(clk_delay_3), .X(clk_delay_4));"
}
/\.A\(clk\)/ && !moved {
    sub(/\.A\(clk\)/, ".A(clk_delay_4)")
    moved = 1
}
{ print }
