xe_top netlist simulations 01
=============================

The netlist simulations run the top's bench from three random start states (seed1 to seed3) and
from all ones. Every tile run of ``xe_tile-signoff-02`` failed in the top's RTL around the tile. The
failures were reproduced on the RTL alone, with the bench built as sign-off builds it and started
with the simulator's random register values, so that each cause could be traced in a few seconds
per run.

Before the fix
--------------

The RTL of commit 58a43c3 gave the same picture as the tile's netlist runs, over the eight tests:

==========  ======  ================================================================
Start       Passed  First failure
==========  ======  ================================================================
all ones    0 of 8  ``xe_config_sync`` ``apply_when_pending`` at 4 ns
seed1       0 of 8  ``xe_reader`` ``search_quiet`` at 4 ns
seed2       1 of 8  status bits 2 and 7 and 18 of ring bits 224 to 261 read as 1
seed3       8 of 8
==========  ======  ================================================================

::

    [4000] %Error: xe_config_sync.sv:53: Assertion failed in xe_tb.dut.u_config_sync.apply_when_pending
    13603000 ERROR bench: workload configuration: status bit 2 read 1, expected 0
    13603000 ERROR bench: workload configuration: ring bit 224 read 1, expected 0

Causes
------

The bench holds both reset pins low from time 0, so they have no falling edge. Each reset
synchronizer then acts only at its first clock edge, and its output starts at whatever the start
state holds.

* Where a synchronizer output starts low, a register with an asynchronous reset clears only at an
  edge of its own clock. The top's ring segment clocks its 105 field bits and 8 status bits through
  clock gates that are closed while the ring reset is held, so they kept their start values through
  the reset. The specification has the ring reset clear all 329 ring bits, and in silicon the level
  reset does so. The tile segments run on the free ring clock and cleared.
* Where a synchronizer output starts high, the assertions (``disable iff`` on the synchronized
  reset) were armed at the first edge while every register still held its start value.

Fix
---

* The ring reset opens the field and status clock gates (``shift_open | ~ring_rst_n``), as the
  Walsh index and FIFO head gates already do for ``rst_n``. The shadow keeps no reset, since the
  specification keeps its contents through both resets (commit b8c8548).
* Every assertion of the top's RTL is also disabled until its synchronized reset has been seen low
  at a clock edge, by a simulation-only flag beside the assertions (commit d818f14).

After the fix
-------------

On the RTL, all eight tests pass from all ones and from random starts 1 to 15 (128 runs). The
sign-off run ``signoff run signoff/xe_top.toml --only design,bench,gatesim`` on the new synthesized
netlist, with the bench of the working tree at that time, gave::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        12 of 12 items passed, 316 s
    PASS  gatesim      16 of 16 items passed, 346 s
    SIGNOFF PARTIAL xe_top (not signed off): 3 passed

The tile's netlist runs (``signoff run signoff/xe_tile.toml --only gatesim``), which take the top's
RTL around the synthesized and the final tile netlist, now pass all 16 runs, and the tile's pending
row for them is removed::

    FAIL  gatesim      16 of 17 items passed, 329 s
            fail pending/*: nothing fails under the pending row xe_tile:gatesim:*: remove the row

========================================  ===========  ===========
Synthesis (``make synth-top``)            58a43c3      d818f14
========================================  ===========  ===========
Standard cells                            12,395       12,402
Without buffers and ties                  11,754       11,757
Registers                                 3,169        3,169
Standard cell area (um2)                  242,293      242,626
Worst slack before layout (ns)            +0.198       -0.442
Total negative slack (ns)                 0.000        -4.371
========================================  ===========  ===========

The two gate terms cost about two cells. The synthesizer restructured other logic around them,
and the worst path before layout is now the reader's index search (``candidate`` to ``newest``,
a 16-bit subtraction with a weakly driven enable of fan-out 16), which had +0.511 ns of
slack before. Rewriting its zero test as an equality left the netlist unchanged. Layout repair
has not been run on this netlist.

Not checked
-----------

* The final netlist of that run comes from the routed ECO layout of the old RTL, whose field gate
  still takes ``ring_shift_out`` alone. A netlist carries no assertions, and its drawn start values
  did not hit the ring fault, so its 8 passing items show nothing about the fix. The top's layout
  must be rebuilt from the new netlist.
* The top's own netlist simulations were not run before the fix. The failing runs before it are
  the RTL runs above and the tile's runs of ``xe_tile-signoff-02``.
