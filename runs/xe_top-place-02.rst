xe_top placement 02
===================

Same netlist and floorplan as the second run of record 01 (straight 60.48 um channel). The placement
stage up to the legal placement repairs only slews and loads, so its slack depends on where the
global placer happens to leave weak gates. In this draw the reader's block-length update missed by
2.24 ns::

    Startpoint u_front.u_reader.ev_state[2]$_DFFE_PP0P_
    Endpoint   u_front.u_reader.active_length[5]$_DFFE_PP0P_
    rebuffer5627/X (sg13g2_buf_2)   0.18 pF   slew 0.46   0.37 ns
    _13913_/Y (sg13g2_inv_1)        0.17 pF   slew 1.10   1.23 ns
    _15282_/Y (sg13g2_nand2_1)      0.17 pF   slew 1.68   1.73 ns
    _15284_/X (sg13g2_and3_2)       0.26 pF   slew 0.75   1.23 ns
    slack -2.24 (VIOLATED)

The reader combines the head state of all eight FIFOs, whose logic lies next to SRAMs spread over
1.8 mm, so these nets are long by design. Their slews stay inside the library's 2.5 ns limit, so
the electrical repair leaves them. The flow's timing repair was added after the legal placement
(step 3_6) to ``make top-place``, and placed timing is judged after it.

==============================  ====================  ====================
Figure                          legal placement       after timing repair
==============================  ====================  ====================
Worst setup slack               -2.24 ns              +1.46 ns
Total negative slack            -24.02 ns             0.00 ns
Buffers removed / inserted      n/a                   443 / 254
Cells resized                   n/a                   1,501
Tightest routing area           110%                  112%
Tracks over 115%                0                     3
==============================  ====================  ====================

The repair also padded 348 endpoints for hold against ideal clocks, which were not examined. Hold
is judged after the clock tree.
