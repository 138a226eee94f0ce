Integration notes
=================

``xe_top`` is delivered as a hard block for the chip's top level. It holds four copies of the
hardened tile ``xe_tile`` and ten SRAMs of the kit. What its ports do is specified in the interface
specification, and how it was laid out in the plan. These notes list what the chip's integration
needs to place, connect, time and test it.

These notes describe releases 1.2 to 1.6. Release 1.2 adds status bit 5 (``stall``), which reads 1
once a block's last set has waited for a dump slot, and was made as an ECO on release 1.1's routed
top: nine cells added, one removed, and 48 nets routed again. The tile, every port and pin, the outline, the supply grid, the
clocks and the port budgets are those of release 1.1, and so is the block's footprint for the
chip's floorplan.

Release 1.4 is a new base of release 1.2's function at 137.5 MHz with spare cells in both levels,
for fixes that change only the metal and via layers. Its levels are ``xe_tile_spare`` and
``xe_top_spare``, and its block keeps the module names ``xe_top`` and ``xe_tile``, release 1.2's
outline, pins, pin order, supply pins, clocks and port budgets, so that it drops into release 1.2's
place on the chip. Section `Release 1.4: the spare base`_ lists what differs and where the spares
are.

Release 1.5 is release 1.4's top with a metal-only fix on its spare cells: status bits 0, 1, 2 and
5 also clear when an accepted update applies. Its level is ``xe_top_clear``, with release 1.4's
tile, and it drops into release 1.4's place with only the metal and via masks of section
`Release 1.5: flags that clear at an apply`_ changed.

Release 1.3 is a speed grade of release 1.2 at 160 MHz (``clk`` at 6.25 ns). Its levels are
``xe_tile_160`` and ``xe_top_160``, laid out anew from release 1.2's RTL, and its block keeps the
module names ``xe_top`` and ``xe_tile``, release 1.2's outline, pins, pin order, supply pins and
port budgets in nanoseconds, so that it drops into release 1.2's place. What differs is listed in
section `Release 1.3: the 160 MHz grade`_; the rest of these notes holds for both.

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
     - ``xe_top/xe_top.gds``, release 1.1's layout after its timing ECO and the ECO of release 1.2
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

The block is 2,450.40 x 1,711.50 um and is delivered in orientation R0. Its 326 signal pins lie on
two edges:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Layer
     - Pins
   * - West
     - Metal3
     - Antenna streams, ``clk``, ``ring_clk``, both resets, the ring ports, ``test_mode`` and the
       scan ports, 236 in all
   * - South
     - Metal4
     - The dump stream, 90 in all

The east and north edges have no pins, so the block is best placed with its west edge towards the
chip's inputs. The exact offsets are in ``pin_order_xe_top.rst``. The 250 x 250 um at the
south-east corner is kept free for the chip's process monitor and holds no cell, wire or strap of
the block. Signals of the block use Metal1 to Metal5. The abstract blocks every layer over the
whole outline, TopMetal2 included, so the chip routes no signal across the block.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V typical. Its supply pins are the 35
``VDD`` and 35 ``VSS`` straps on TopMetal2, 3 um wide at a 50.4 um pitch, which the chip's grid
must contact along their length. Inside, TopMetal2 feeds TopMetal1 straps that cross the tiles'
Metal5 straps and, through Metal5 straps, the SRAMs' Metal4 supply pins. The SRAMs' ``VDDARRAY!``
is joined to ``VDD`` inside the block.

The specification's static IR-drop budget is 3% per rail from the block's TopMetal2 pins down to
every cell, shared out as 1.0% inside a tile and 2.0% in the top's grid. The chip's own drop up to
those pins comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 21 21 16

   * - Part
     - Budget
     - Worst static drop, whole run
     - Worst static drop, blocks streaming
     - Runs
   * - Inside a tile, from its Metal5 pins
     - 1.0%
     - 0.048% (0.58 mV)
     - 0.088% (1.06 mV)
     - make-signoff-04, power-stream-02
   * - Top's grid, from the TopMetal2 pins
     - 2.0%
     - 0.077% (0.92 mV)
     - 0.172% (2.07 mV)
     - make-signoff-04, power-stream-02

Both figures are static, with the supply ideal at the pins, at the currents of the whole workload
run and of the window in which the blocks stream (18 to 34 us of it, about 2.2 times the current).

Clocks
------

``clk`` (137.5 MHz in func mode) and ``ring_clk`` (25 MHz) enter on the west edge and are
asynchronous to each other. In shift mode both run at 25 MHz. Each has one tree inside the block,
and the tiles' clock pins are balanced to the top's own registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, from the clock pin
     - Slow
     - Typical
     - Fast
   * - ``clk``, mean arrival at the registers
     - 2.980 ns
     - 1.850 ns
     - 1.223 ns
   * - ``clk``, latest arrival at any flop (limit 4.6 ns)
     - 3.247 ns
     - 2.023 ns
     - 1.342 ns
   * - ``clk``, arrival at the tile clock pins
     - 1.883 to 1.904 ns
     - 1.156 to 1.190 ns
     - 0.754 to 0.792 ns
   * - ``clk``, skew between the top's port-facing flops and the tiles' flops (limit 0.6 ns)
     - 0.249 ns
     - 0.160 ns
     - 0.119 ns
   * - ``clk``, spread of the port registers about the mean (limit 0.5 ns)
     - 0.115 ns
     - 0.095 ns
     - 0.079 ns
   * - ``ring_clk``, mean arrival at the registers
     - 1.863 ns
     - 1.169 ns
     - 0.780 ns
   * - ``ring_clk``, spread of the port registers about the mean
     - 0.006 ns
     - 0.011 ns
     - 0.012 ns

The mean arrivals and spreads are sign-off's (make-signoff-04, release 1.2's clocks check). The
latest arrival, the tile pins and the skew are the project's flat clock check on the same layout
(``make check-clock-insertion-stall``, make-signoff-04). The ECO put release 1.2's three new
flops on existing leaves and moved no clock cell, so every figure is within 1 ps of release 1.1's. The clock slew at the registers is at most 96 ps
at the typical corner. Release 1.1's tree, with the new clock gates, reaches the registers about
0.53 ns later than release 1.0's on average, and the tile pins stand at the 1.9 ns that the
architecture leaves them, two of them 2 and 4 ps over it. The 4.6 ns limit still holds with the
tile's own 1.2 ns.

The port budgets count from the mean arrival at the registers behind the ports, and the Liberty
views fold that arrival into every arc. The chip's tree therefore treats ``clk`` and ``ring_clk`` as
ordinary sinks timed by the views, and balances only its own registers that talk to the block
against the block's port arcs. Nothing between ``clk`` and ``ring_clk`` needs balancing.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted low without a clock, and each is released through
two-flop synchronizers of its own clock inside the top and inside every tile. Either may be pulsed
alone:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What it clears
   * - ``rst_n``
     - Everything on ``clk``: the FIFOs, the reader, the Walsh generators, the tiles' pipelines,
       accumulators and holding registers, the dump buffers and the output stage. Stored packets
       and unsent blocks are lost. Status bits 2:0 and 5 clear, a pending update is dropped and the active
       configuration takes its reset value. The ring and its shadows keep their contents.
       ``ant_tready`` rises after the third ``clk`` edge, and an update can be accepted from the
       fourth ``ring_clk`` edge after release.
   * - ``ring_rst_n``
     - All 329 ring bits and status bit 3, so ``ring_out`` reads 0. Shadows, a pending update, the
       active configuration and all traffic on ``clk`` are unaffected. The ring shifts and accepts
       updates from the sixth ``ring_clk`` edge after release. From release 1.6 ``ring_out`` reads 0
       at once and the ring clears at the first ``ring_clk`` edge after the fall, where an update is
       still decided, alike in every segment; earlier releases clear the ring at once.

The edges are named and specified in the interface specification, section Resets. Both resets
reach their synchronizers within half a ``clk`` period (3.635 ns) of the pin, and their release is
timed there. From release 1.6 the tiles take the ring reset from a register of the top on
``ring_clk``, and that path is timed as a ``ring_clk`` path to the tiles' synchronizers, for recovery
and removal; release 1.6's tile views take ``ring_rst_n`` as a ``ring_clk`` input with half the ring
period at the pin, like ``ring_in``. In shift mode ``test_mode`` passes both resets straight to the
registers.

Port budgets
------------

Each budget is the part of the period taken outside the block, counted from the mean clock arrival
at the port registers. The views and sign-off assume a ``sg13g2_buf_4`` driving each input and a
10 fF load on each output.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Clock
     - Outside
     - Mode and note
   * - ``ant_tdata``, ``ant_tuser``, ``ant_tvalid``, ``ant_tlast`` (in)
     - ``clk``
     - 2.9 ns
     - func; hold from 0 ns
   * - ``ant_tready`` (out)
     - ``clk``
     - 3.3 ns
     - func
   * - ``dump_tdata``, ``dump_tuser``, ``dump_tvalid``, ``dump_tlast`` (out)
     - ``clk``
     - 3.3 ns
     - func
   * - ``dump_tready`` (in)
     - ``clk``
     - 2.9 ns
     - func
   * - ``ring_in``, ``ring_shift``, ``ring_update`` (in), ``ring_out`` (out)
     - ``ring_clk``
     - 20 ns
     - func and shift
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - half the period
     - shift (20 ns at 25 MHz)
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``ring_clk``
     - half the period
     - shift
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 3.635 ns to every synchronizer
     - both modes, without clock latency

``scan_en`` and ``test_mode`` are static: 0 in func mode and 1 in shift mode.

Test
----

Full scan, with five chains: four on ``clk`` and one on ``ring_clk``. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz. Chain i runs from ``scan_in[i]`` through chain
i of each tile in turn and then through the top's own flops to ``scan_out[i]``, so the last flop of
every chain is one of the top's own:

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 25 25

   * - Chain
     - Clock
     - Flops
     - Of which in the tiles
     - Of which in the top
   * - 0
     - ``clk``
     - 3,274
     - 4 x 635
     - 734
   * - 1
     - ``clk``
     - 3,269
     - 4 x 634
     - 733
   * - 2
     - ``clk``
     - 3,270
     - 4 x 634
     - 734
   * - 3
     - ``clk``
     - 3,270
     - 4 x 634
     - 734
   * - 4
     - ``ring_clk``
     - 689
     - 4 x 113
     - 237

The lengths are those that ``make check-scan-top-stall`` shifted through on release 1.2's final
layout (make-signoff-04). Release 1.1's chains 3 and 4 held 3,269 and 687 flops. ``scan_out`` changes on the rising edge of its chain's clock.

Configuration ring
------------------

The host programs the block through the ring on ``ring_clk``. In normal operation:

#. Shift the whole ring: 329 rising ``ring_clk`` edges with ``ring_shift`` high, R[0] first.
   ``ring_out`` returns the old contents in the same order.
#. With ``ring_shift`` low, raise ``ring_update`` for one edge. The update is accepted if no update
   is pending, the compute side is out of reset and the block length lies in 128 to 256.
#. The update is applied with the next block, as the interface specification's section Apply
   describes. The status loads into ring bits 223:216 at every edge at which ``ring_update`` is
   high, and the next shift returns it. Bit 4 (pending) reads 1 at such edges until the update has
   been applied, and an update sent meanwhile is refused. Bit 3 (refused) is sticky until
   ``ring_rst_n``. Bit 5 (stall) tells the host that the dump stream's backpressure has held a
   block back, before a low ``ant_tready`` shows it at the inputs. Up to release 1.4 bits 0, 1, 2
   and 5 are sticky until ``rst_n``; from release 1.5 they also clear when an accepted update
   applies, so that they report what happened under the configuration in force.
#. Change the sources' L only after the update that sets it has been accepted. Bit 3 in the status
   loaded at an update edge reads 1 if that update or an earlier one was refused, so clear it with
   ``ring_rst_n`` before the shift where the answer is needed. An update stays pending until a
   block of its L or a bubble applies it, or ``rst_n`` drops it: while sources send another L
   than the pending one, no block of the pending L may start, every later update is refused, and
   only ``rst_n`` recovers.

After ``ring_rst_n`` the ring holds zeros, so an update without a full shift first is refused.
After ``rst_n`` alone the ring keeps its contents but the active configuration is back at its reset
value, and the host must shift the whole configuration in again before it sends ``ring_update``;
updates are refused up to the third ``ring_clk`` edge after release and accepted from the fourth.

Power on the workload
---------------------

Sign-off measures power at the typical corner on the sustained workload (``+test=workload``: one
sample set a cycle at 137.5 MHz, ``ring_clk`` at 25 MHz), with each tile at the power of its own
run. The run loads the configuration over the ring, streams 24 blocks and reads the status back, so
its average lies well below the power while the blocks stream. ``make power-stream`` measures the
streaming part alone (18 to 34 us into the run), with each tile at its own power over that window.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Group
     - Whole workload run
     - While the blocks stream
   * - Four tiles
     - 46.39 mW (11.60 each)
     - 104.52 mW (26.13 each)
   * - Ten SRAMs
     - 2.30 mW
     - 13.32 mW
   * - Top: clock tree and clock gates
     - 5.08 mW
     - 5.78 mW
   * - Top: registers
     - 6.93 mW
     - 10.63 mW
   * - Top: rest of the logic
     - 2.91 mW
     - 6.02 mW
   * - Total
     - 63.60 mW
     - 140.27 mW

The whole-run figures are release 1.2's power check in ``make-signoff-04``, the streaming ones
``make power-stream`` on the same layouts (``power-stream-02``). Release 1.2's nine cells add
0.01 mW to release 1.1's figures at either. The supply grid's IR drop is given above at both. The
activity comes from a simulation without cell delays, so glitch power is left out, and the SRAMs'
figures rest on the kit's Liberty.

Release 1.3: the 160 MHz grade
------------------------------

``make handoff`` writes the grade's views in ``build/handoff-1.3``, with the same files and names
as release 1.2's in ``build/handoff`` and a manifest of its own: the tile's LEF, GDS and Liberty at
three corners, the top's GDS, netlists, SPEF, constraints of both modes, abstract, Liberty at three
corners and pin order. ``make handoff`` fails if the pin order of either level differs from
``doc/pin_order_xe_tile.rst`` and ``doc/pin_order_xe_top.rst``, which are release 1.2's, and
``make check-model-top`` compares the grade's top views with its own timing at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``clk`` in func mode
     - 137.5 MHz (7.27 ns)
     - 160 MHz (6.25 ns)
   * - Port budgets
     - ``ant_*`` and ``dump_tready`` 2.9 ns in, ``dump_*`` and ``ant_tready`` 3.3 ns out, ring
       20 ns
     - the same
   * - Outline, pins, pin order, supply pins
     - 2,450.40 x 1,711.50 um, 326 signal pins on the west and south edges
     - the same
   * - Worst setup slack, slow corner, func
     - +0.647 ns
     - +0.049 ns (an antenna input into its FIFO's ready register)
   * - Worst hold slack, fast corner
     - +0.094 ns
     - +0.090 ns
   * - Mean clock arrival at the top's registers, slow / typical / fast
     - 2.980 ns at the slow corner
     - 2.765 / 1.717 / 1.129 ns
   * - Power on the workload, typical corner
     - 63.6 mW
     - 72.4 mW
   * - Static IR drop of the top's grid, whole run
     - 0.077%
     - 0.088%

The port budgets count from the mean clock arrival at the top's registers, as before, so the chip
times the grade's ports against that edge.

Release 1.4: the spare base
---------------------------

``make handoff`` writes release 1.4's views in ``build/handoff-1.4``, with the same files and names
as release 1.2's and two more, ``xe_tile/xe_tile_spares.tsv`` and ``xe_top/xe_top_spares.tsv``,
which list every spare cell of each level (instance, cell, kind, cluster, lower-left corner in um,
and whether it is used). ``make handoff`` fails if either level's pin order differs from release
1.2's (``doc/pin_order_xe_tile.rst``, ``doc/pin_order_xe_top.rst``), and the own checks compare
both outlines with release 1.2's. For the chip, the base is release 1.2's block: the same
footprint, pins, supply pins, port budgets and timing arcs by name, so it drops into release 1.2's
place.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 1.4
   * - ``clk`` in func mode
     - 137.5 MHz (7.27 ns)
     - the same
   * - Outline, pins, pin order, supply pins, port budgets
     - 2,450.40 x 1,711.50 um, 326 signal pins on the west and south edges
     - the same
   * - Worst setup slack, slow corner, func
     - +0.647 ns
     - +0.613 ns
   * - Worst hold slack, fast corner
     - +0.094 ns
     - +0.098 ns
   * - Mean clock arrival at the top's registers, slow / typical / fast
     - 2.980 ns at the slow corner
     - 3.019 / 1.895 / 1.268 ns
   * - Power on the workload, typical corner
     - 63.6 mW
     - 66.0 mW
   * - Static IR drop of the top's grid, whole run
     - 0.077%
     - 0.079%
   * - Spare cells
     - none
     - 24 clusters in the top and 20 in each tile, 2.0% of each level's cell area

Each cluster holds two scan registers with reset (``sg13g2_sdfrbp_1``), two ``nand2`` and two
``nor2``, an ``and2``, an ``or2``, two inverters, an ``xor2``, a ``mux2``, an ``a21oi``, an
``o21ai``, a ``buf_4``, four low ties and one high tie, in three rows 27.84 um wide. Every gate
input is tied and every gate output is open, so the spares draw only leakage. The spare registers
are clocked by the tree and sit in the scan chains, so they draw clock power and count in the
chain lengths: the chains of the top with its tiles hold 13,980 flops (release 1.2: 13,772). A
spare register's output feeds only the next flop's scan input, so in functional mode it is not
observable. The clusters are:

.. include:: spare_clusters.rst

Release 1.5: flags that clear at an apply
-----------------------------------------

Release 1.5 (level ``xe_top_clear``) is release 1.4's top with a fix made in the metal and via
layers alone, so it drops into release 1.4's place with only the masks listed below changed. The
tile is release 1.4's with its views unchanged. Status bits 0, 1, 2 and 5 now also clear when an
accepted update applies (interface specification, sections Status and Apply); nothing else that
the chip sees changes. The host should read the status with a refused update where it wants a read
that clears nothing, since every accepted update clears the four flags when it applies. That read
sets bit 3 until ``ring_rst_n``, so a host that needs bit 3 to tell whether a later update was
accepted clears it with ``ring_rst_n`` first and then shifts the whole configuration in again.

``make handoff`` writes release 1.5's views in ``build/handoff-1.5``, with release 1.4's files
and names and two more: ``xe_top/xe_top_spares.tsv`` marks the six spares that the fix used as
used, and ``xe_top/xe_top_changed_masks.txt`` lists the GDS layers that differ from release 1.4's top.
The tile's files are release 1.4's, and the hand-off compares their SHA-256 with those in release
1.4's hand-off when the build holds it, each SPEF without its ``*DATE`` line, which gives the time
of the extraction: a SPEF of release 1.5's hand-off may carry another date than release 1.4's and
is otherwise the same file.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.4
     - Release 1.5
   * - Outline, pins, pin order, supply pins, port budgets, clocks
     - 2,450.40 x 1,711.50 um, 326 signal pins on the west and south edges
     - the same
   * - Cells
     - 18,850 placed, 480 of them spares
     - the same cells in the same places; 6 spares used
   * - Masks that differ from release 1.4
     - the base
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (981 shapes in all); no front-end layer,
       no Via4, Metal5 or supply layer
   * - Worst setup slack, slow corner, func
     - +0.613 ns
     - +0.613 ns
   * - Worst hold slack, fast corner
     - +0.098 ns
     - +0.098 ns
   * - Power on the workload, typical corner
     - 65.98 mW
     - 65.98 mW


Release 1.6: ring reset and SRAM reads
--------------------------------------

Release 1.6 is two new top layouts: ``xe_top_fix``, release 1.5's function at 137.5 MHz around
release 1.4's tile (with its spare cells), and ``xe_top_fix_160``, release 1.3's function at 160 MHz
around release 1.3's tile. Each drops into its release's place: the tiles' layouts, the module
names, outline, pins, pin order, supply pins, clocks and port budgets are unchanged. What the chip
sees change is the ring reset (section Resets above); the SRAM reads and the header check change
inside the block only. ``make handoff`` writes release 1.6's views in ``build/handoff-1.6`` and
those of its 160 MHz grade in ``build/handoff-1.6-160``, with the files and names of releases 1.5
and 1.3. The tile's abstract, GDS, netlist and parasitics are compared with release 1.4's and
release 1.3's hand-offs where the build holds them; its Liberty views and functional constraints
are release 1.6's own, since they take ``ring_rst_n`` as a ``ring_clk`` input.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``xe_top_fix`` (137.5 MHz)
     - ``xe_top_fix_160`` (160 MHz)
   * - Outline, pins, pin order, supply pins, port budgets, clocks
     - release 1.4's
     - release 1.3's
   * - SRAM read paths, one cycle, worst slack at the slow corner
     - +0.930 ns (fix-02)
     - +0.200 ns (fix-02)
   * - Worst setup slack, slow corner, func
     - +0.427 ns
     - +0.012 ns
   * - Worst hold slack, fast corner
     - +0.088 ns
     - +0.088 ns
   * - Power on the workload, typical corner
     - 65.89 mW (goal 66.0)
     - 72.27 mW (goal 76.8)
   * - Spare cells
     - 24 clusters, 480 cells; a register lies at most 172.6 um from a cluster (bound 200 um)
     - none

Open items
----------

Release 1.6: its four levels give SIGNOFF PASS from a clean checkout, with every own check of both
tops, the spare reports, the hand-offs and the top model checks (``make-signoff-23``). The tile
comparison with release 1.4's and release 1.3's hand-offs did not run there, since that build held
neither; the tiles' DEFs equal those releases' by checksum (``fix-02``). A second run from a clean checkout compared the records of all four levels and passed every step
again (``make-signoff-24``), and the release runs of both tops pass (``release-08``).

Release 1.5: its levels give SIGNOFF PASS from a clean checkout with every own check and the
hand-off (``make-signoff-15``) and its release run passes (``release-07``), and its tile files equal
release 1.4's hand-off by SHA-256 (``handoff-01``). None at sign-off
for release 1.4: its levels give SIGNOFF PASS from a clean checkout, with the
spare report, the dry runs of the metal-only ECO, every own check and the hand-off
(``make-signoff-08``), and their release runs pass (``release-06``). None at sign-off for release 1.2: the tile, release 1.1's top and release 1.2's top give SIGNOFF
PASS from a clean checkout, and every own check passes on both tops (make-signoff-04,
make-signoff-06). Release 1.3's levels give SIGNOFF PASS and pass every own check from a clean
checkout too (make-signoff-06), and their release runs pass (release-05). The known limits of the hand-off are listed
in the release notes.
