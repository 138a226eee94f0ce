Integration notes
=================

``xe_top`` is delivered as a hard block for the chip's top level. It holds four copies of the
hardened tile ``xe_tile`` and ten SRAMs of the kit. What its ports do is specified in the interface
specification, and how it was laid out in the plan. These notes list what the chip's integration
needs to place, connect, time and test it.

Deliverables
------------

Both levels are built and judged from a clean checkout with ``make signoff``. ``make handoff``
then collects every file below in ``build/handoff`` from the databases that sign-off judged, with
``manifest.txt`` giving the size, SHA-256 and source of each file and the commit it was built from.
The constraints are those of the routed layout with every port delay resolved, and they have no
``set_driving_cell``, as the Liberty views were written under them. ``make check-model-top``
compares the top's Liberty views with its own timing at every corner. Nothing under ``build/`` is
committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - File under ``build/handoff/``
   * - Top GDS, with the tiles and SRAMs merged in
     - ``xe_top/xe_top.gds``, the layout after its timing ECO
   * - Top abstract
     - ``xe_top/xe_top.lef``, with pins, obstructions and the supply pins on TopMetal2
   * - Top Liberty at slow, typical and fast
     - ``xe_top/xe_top_slow.lib``, ``xe_top_typ.lib``, ``xe_top_fast.lib``
   * - Top netlists
     - ``xe_top/xe_top_synth.v`` (synthesized), ``xe_top.v`` (final) and ``xe_top.pg.v`` (final
       with supply pins, as LVS reads it)
   * - Top parasitics by corner
     - ``xe_top/xe_top_slow.spef``, ``xe_top_typ.spef``, ``xe_top_fast.spef``, from the sign-off
       extraction
   * - Top constraints by mode
     - ``xe_top/xe_top_func.sdc`` and ``xe_top_shift.sdc``
   * - Tile LEF and GDS
     - ``xe_tile/xe_tile.lef`` and ``xe_tile.gds``
   * - Tile Liberty at slow, typical and fast
     - ``xe_tile/xe_tile_slow.lib``, ``xe_tile_typ.lib``, ``xe_tile_fast.lib``
   * - Tile netlist and parasitics
     - ``xe_tile/xe_tile.v`` and ``xe_tile_slow.spef``, ``xe_tile_typ.spef``, ``xe_tile_fast.spef``
   * - Tile constraints by mode
     - ``xe_tile/xe_tile_func.sdc`` and ``xe_tile_shift.sdc``
   * - Pin order of both levels
     - ``xe_top/pin_order_xe_top.rst`` and ``xe_tile/pin_order_xe_tile.rst``, read from the routed
       layouts and the same as the tables that ``make pin-order`` keeps in ``doc/``

Placement and pins
------------------

The block is 2,450.40 x 1,711.50 um. Its signal pins are on the west edge (antenna streams, ring,
clocks, resets and scan, on Metal3) and on the south edge (``dump_*``, on Metal4). The east and
north edges have no pins, so the block is best placed with its west edge towards the chip's
inputs. The 250 x 250 um at the south-east corner is kept free for the chip's process monitor and
holds no cell, wire or strap of the block.

Signals of the block use Metal1 to Metal5, and its supply grid covers the whole block on TopMetal1
and TopMetal2.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its supply pins on TopMetal2: straps 3 um
wide at a 50.4 um pitch, and a ring of TopMetal1 and TopMetal2 inside the die edge. The SRAMs'
``VDDARRAY!`` is joined to ``VDD`` inside the block. The static IR-drop budget of the specification
is 3% per rail, shared out as 1.0% inside a tile and 2.0% in the top's grid, so the chip's grid must
deliver the supply at the block's TopMetal2 pins with its own drop on top of those.

Clocks and resets
-----------------

``clk`` (137.5 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each other. The block's insertion
delay from each clock pin is given in the README's results table; the chip's tree should treat the
block's clock pins as sinks with that latency. Port budgets count from the mean clock arrival at the
registers behind the ports, as the plan's section on port budgets explains, so the chip's timing
of the ports must use the block's propagated clocks, not the pin.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and released inside the block through
synchronizers of their own clock. Either may be pulsed alone; what each does alone is specified in
the interface specification, section Resets. After ``rst_n`` alone the host must shift the whole
configuration in before it sends ``ring_update``.

Test
----

Full scan, with five chains: four on ``clk`` and one on ``ring_clk``. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz. Chain i runs from ``scan_in[i]`` through chain
i of each tile in turn and then through the top's own flops to ``scan_out[i]``. The chains hold 3,274,
3,269, 3,270, 3,269 and 687 flops on the final layout (``make check-scan-top``). ``test_mode`` routes
both resets past their synchronizers.
