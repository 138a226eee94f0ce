xe_tile placement 01
====================

The first synthesis of the full tile (nine baseline units) was taken through floorplan, power grid,
pin placement, scan flop swap and global and detailed placement with ``make place-tile``. The
netlist came from the RTL of the working tree on top of commit 4da016b, with the tile's body not
yet committed. Timing is at the slow corner (1.08 V, 125 C) with estimated wires and ideal clocks,
5% derates on cells and nets, 220 ps of setup uncertainty, every flop swapped for its scan twin and
all 32 clock gates in place.

Synthesis
---------

The balanced goal left the stage-6 accumulate path 0.48 ns short at synthesis::

    Endpoint g_unit[1].u_unit.holding[35]$_DFF_PP0_/D, slack -0.4840
    Startpoint g_unit[1].u_unit.first_rotate$_DFF_PP0_/CLK, rising edge of clk

The select on ``first_rotate`` masks all 72 accumulator bits of a unit before the 18-bit adds, so
the path starts with three inverters of fanout 8 and then ripples through the carry. The speed goal
builds the select after the add and meets the clock with 1.19 ns to spare, for 4% more cell area.
Both netlists were placed to see whether layout repair alone would close the gap.

==============================  ==================  ==================
Figure                          balanced goal       speed goal (kept)
==============================  ==================  ==================
Cells at synthesis              12,693              13,601
Cell area at synthesis          227,123 um2         236,159 um2
Synthesis worst slack           -0.484 ns           +1.188 ns
Placed cell area                275,733 um2         283,571 um2
Placed utilization              50.1%               51.5%
Placed worst slack, clk to clk  +1.648 ns           +2.275 ns
Placed worst slack, all         +1.407 ns           +1.405 ns
Global placement overflow       0.099               0.100
==============================  ==================  ==================

Layout repair closes the balanced netlist too, but the speed netlist keeps 0.6 ns more on the
accumulate path for the clock tree, the routed wires and the clock gates' early clock, which the
placed timing does not yet see. The tile keeps the speed goal.

Placed result
-------------

From ``build/xe_tile/place_summary.txt``. The global placement's target density was 0.62 and its
final overflow 0.0995 (``tools/logs/xe_tile-place-01.log``)::

    wns 1.405 ns
    tns 0.000 ns
    utilization 51.5 % (15065 cells, 283571 um2 in 550765 um2 of core)
    flops 0, scan flops 2650, clock gates 32

The worst paths, by group:

=========  =========  ===================================================================
Group      Slack      Path
=========  =========  ===================================================================
ring_clk   +1.405 ns  ``ring_shift_in`` to ``ring_shift_out``, the pass-through (5% budget)
clk        +1.829 ns  unit 0 holding register to ``dump_lsb[7]`` (35% budget)
clk        +2.275 ns  ``first_rotate`` to ``holding[53]`` of unit 0, stage 6
asynch.    +2.622 ns  reset synchronizer to the accumulator reset pins (recovery)
=========  =========  ===================================================================

No path misses, so no RTL stage binds. The pass-through of ``ring_shift`` and ``ring_update`` is the
tightest, and only because its budget is 2 ns of a 40 ns clock. The die is 531.84 by 1,062.18 um,
the pins sit as planned (bus and ring in the lower fifth of the west and east edges at equal
heights, clocks, resets, dump, scan and test on the south edge) and the picture is
``build/xe_tile/place.png``.

The early sign-off run on the placed DEF passed lock (2 of 2), exceptions (3 of 3), constrained
(19 of 19) and sdc (21 of 21), SIGNOFF PARTIAL. Its first try failed sdc with 13 of 21 items,
because no ``[[timing.port]]`` entry gave the tile's budgets; the entries were added to
``signoff/xe_tile.toml`` as shares of each port's clock.

Not checked
-----------

* The tile has no ``designs/xe_tile.json`` yet, so the early run used a copy of the top's
  description with the tile's top and sources, under ``build/``.
* Hold is read with ideal clocks only, and no clock tree, routing or extraction has run.
* Scan chains are not stitched: each scan flop's scan input reads its own output.
