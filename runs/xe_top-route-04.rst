xe_top route 04
===============

The top was rebuilt from its placement on, in the clone of ``xe_top-route-03`` with its tile kept,
at commit 56a321e with ``make top-eco NUM_CORES=8``, and judged there by one whole sign-off run at
commit 421ac77, which changed only the pending list.

Cause
-----

Equivalence and the RTL comparison failed at the top on ``u_tile0/scan_in[0..4]``. Scan stitching
put the top's own flops between the ``scan_in`` ports and the first tile, so the routed netlist
drove five input pins of a hardened block from other nets than the RTL does. The command was right
to report them, and the earlier pending rows that called this a limit of the command were wrong.

The top's ECO repaired hold only where it failed, so the margin at the fast corner was left to the
placement of the day (+0.015 ns at a deskew SRAM input in ``xe_top-route-02``).

Fix
---

* Each chain now runs from ``scan_in[i]`` through chain i of ``u_tile0`` to ``u_tile3`` and then
  through the top's share of its clock's flops to ``scan_out[i]``. Every tile pin keeps its RTL net,
  and only the ``scan_out`` ports are driven otherwise, which ``[[inserted]]`` lists. The top's
  flops are swept in columns from east to west, starting under the east end of the tile row, where
  ``u_tile3``'s scan outputs lie, and ending at the west-edge ports.
* The ECO repairs hold at every end below 0.05 ns on sign-off's extraction, as the plan's section
  Hold margins derives.

Result
------

::

    [INFO FLW-0926] scan stitch: chain 0 on clk, 734 flops, 18518 um from first to last flop
    [INFO FLW-0926] scan stitch: chain 4 on ring_clk, 235 flops, 6861 um from first to last flop
    [INFO FLW-0953] eco: 772 nets to route again
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  rtl          6 of 6 items passed, 245 s
    PASS  drc          3 of 3 items passed, 1986 s
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt

The ECO inserted 313 hold buffers, and detailed routing ended with no violation
(``tools/logs/xe_top-route-04.log``).

==============================  ========================  ======================
Figure                          xe_top-route-03           This run
==============================  ========================  ======================
Equivalence, RTL comparison     5 of 6 each (scan pins)   6 of 6 each
Setup, slow (sign-off)          +0.318 ns                 +0.175 ns
Hold, fast (sign-off)           +0.099 ns                 +0.097 ns
Hold before the ECO, fast       -0.02 ns                  +0.06 ns
Hold buffers of the ECO         194                       313
Standard cells, area            19,335, 351,587 um2       19,809, 355,341 um2
Scan chains                     13,769 flops              13,769 flops
==============================  ========================  ======================

The new links cost no margin in shift mode: its worst hold end is the same SRAM data input as in
func mode (+0.097 ns fast). The ECO's setup margin of 0.1 ns left the slow corner alone, since it
stood at +0.17 ns before the ECO, and the worst setup path is still the reader's ``data_read`` to
the read pointer of input FIFO 0. The project's scan shift check passed through all five chains,
and flat timing against the tile's views passed at every corner on one port reference (0.030 ns
slow, 0.015 ns typical, 0.008 ns fast).

Not checked
-----------

* The run was made in a working clone, not a fresh one. ``make-signoff-01`` repeats it from a
  fresh clone.
