Plan
====

Nkhotakota-XE is the X-engine of an eight-antenna correlator in IHP SG13G2. It takes one sample set
per cycle at 137.5 MHz and adds all 36 antenna products, Walsh-demodulated and split into upper and
lower sideband, into 18-bit accumulators. Totals leave at each block end through a 64-bit stream.
What is seen at the ports and registers is specified in the interface specification
(doc/interface.rst).


Levels and hierarchy
--------------------

The design hardens one partition, ``xe_tile``, and places four copies of it in the top, ``xe_top``, which also
holds the ten SRAMs and its own logic.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Instance or module
     - Count
     - Contents
   * - ``xe_top``
     - 1
     - The top level, placed and routed with the tiles as macros
   * - ``xe_front``
     - 1
     - Eight input stages and deskew FIFOs, the reader with its block start and skip rules, eight
       Walsh generators, the top's active L and indices, and the bus driver to ``u_tile0``
   * - top ring segment, handshake, dump collector, output stage
     - 1 each
     - The top's own logic besides ``xe_front``
   * - ``u_tile0`` to ``u_tile3`` (``xe_tile``)
     - 4
     - Nine baseline units each, one 54-bit ring segment, bus repeat registers
   * - ``xe_sram_256x32`` (``RM_IHPSG13_1P_256x32_c2_bm_bist``)
     - 8
     - Deskew FIFO of one antenna
   * - ``xe_sram_256x64`` (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
     - 2
     - Dump buffer, one per sideband
   * - ``xe_clock_gate``, ``xe_sync``, ``xe_reset_sync``
     - many
     - Wrappers for the clock gate cell and the synchronizers

The sizing parameter is ``BASELINES_PER_TILE``, the number of baseline units in a tile. It is planned
at 9, which gives four tiles. The architects accept 6, with six tiles. The tile count is always 36
divided by it, so no unit is idle, and the ring keeps its 329 bits either way (113 + 4 x 54 or
113 + 6 x 36). The value is set once, after the first synthesis, to come nearest 16,000 cells per
tile. As an estimate, six tiles of six would each need about 225,000 um2 of cells, an outline of
about 440 x 880 um, and a die about 3,050 um wide.


Data flow
---------

The eight antenna streams enter at the west edge and are registered there. Each antenna's writer
packs four samples into a word and writes it into its own 256x32 SRAM, which serves as a FIFO of
packets. A header word is reserved ahead of each packet and written at TLAST with the index, the
length and the done and overflow bits. Four samples to a word means one write and one read every
four cycles, so the single port is free about half the time.

The reader starts a block when all eight head packets are complete and agree, or skips the heads
that do not, by the rules of the interface specification. It reads the eight packets in step, the
Walsh generators add each sample's phase, and the bus driver puts one set per cycle on the 84-bit
antenna bus at the west pins of ``u_tile0``.

Each tile registers the bus at its west edge for its own units, and again at its east edge to drive
its east pins. The east pins therefore repeat the west pins one cycle later, and tile k sees every
set k cycles after tile 0. The baseline unit pipeline, counted from the tile's west pins, is:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Stage
     - Work
   * - 1
     - West-edge bus register
     - All 84 bus bits
   * - 2
     - Distribution register
     - One copy for each group of three units, so no bus bit drives more than six selectors
   * - 3
     - Operand select
     - The unit's two antennas and their phases, by the active pair map
   * - 4
     - Product
     - Exact conjugate product (9-bit real and imaginary) and phase difference
   * - 5
     - Rotation
     - Upper and lower sideband by the phase difference, in opposite senses
   * - 6
     - Accumulate
     - 18-bit add with the block-start select, and the holding load at block end

A sample thus reaches the accumulators six cycles after the tile's west pins, against a limit of
seven. The select, the add and the write of the accumulate stage complete in one cycle. Each unit has
four 18-bit accumulators and four 18-bit holding registers, 144 bits, so a tile has 1,296.

At a block end the totals move to the holding registers while the accumulators start the next block.
The holding registers of a tile form a shift chain to its south-edge dump port. A fixed number of
cycles after it issues a block's last set (at least seven), the top shifts tile 0 nine times, then
tile 1 and so on, 36 cycles in all, and writes each pair of totals into the two 256x64 dump buffers.
Tile k loads its holding registers 6 + k cycles after the last set leaves the bus driver and is
drained from cycle 7 + 9k, so every tile is loaded before it is read. The output stage reads the two buffers in turn, so neither is read in consecutive cycles. A block
needs 36 drain cycles and 72 read cycles:

* 36 + 72 = 108 buffer cycles per block, against at least 128 cycles between block ends, so the dump
  stream keeps up with one set per cycle while ``dump_tready`` is high.
* Each buffer holds 7 x 36 = 252 of its 256 words, seven blocks, and the top issues a block's last
  set only while a block slot is free. Backpressure thus stalls the bus, then the FIFOs, then
  ``ant_tready``, and loses nothing.

The configuration ring runs on ``ring_clk`` from ``ring_in`` through the top's segment and the four
tile segments back to ``ring_out``, all at the west edge. ``ring_shift`` and ``ring_update`` pass
through the tiles without a register, so every segment acts on the same edge. Only the top decides
whether an update is taken. The update then travels to ``clk`` as a toggled request, is applied with
the bus's apply bit, and returns as an acknowledge.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Period in func
     - Period in shift
     - Registers
   * - ``clk``
     - 7.27 ns
     - 40 ns
     - Inputs, FIFOs, reader, Walsh generators, bus, baseline units, dump path, output
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - Ring shift registers, shadows, update control, refused flag

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - func
     - 0
     - 0
     - Normal operation, ``ring_clk`` asynchronous to ``clk``
   * - shift
     - 1
     - 1
     - Scan shift, both clocks at 25 MHz

The two clocks are asynchronous in func. Every signal that crosses between them does so in one of
these ways:

* The update request (one per segment) is a toggle, brought into ``clk`` by a two-flop synchronizer
  in each segment, and the acknowledge comes back the same way.
* The status flags are monotonic levels, each with its own two-flop synchronizer into ``ring_clk``.
  From release 1.5 they also clear at an apply, and each bit still crosses on its own.
* The shadows (the top's L and indices, each tile's pair map) are copied into ``clk`` registers only
  while the synchronized request says they are stable, which holds because no update is accepted
  while one is pending.
* ``rst_n`` reaches the request flags on ``ring_clk`` through a reset synchronizer of their own.


Reset, scan and clock gating
----------------------------

Both resets assert asynchronously and release through a two-flop synchronizer in each level, so the
top and every tile have three: ``rst_n`` on ``clk``, ``ring_rst_n`` on ``ring_clk``, and ``rst_n`` on
``ring_clk`` for the request flags. ``test_mode`` bypasses them. The interface specification gives
what each reset does and the first edges that act after it.

Test is full scan, and every flop is a scan flop. Chains never mix ``clk`` and ``ring_clk``. Each tile
has four ``clk`` chains and one ``ring_clk`` chain, with ports on its south edge. The top threads them
index by index, ahead of its own part of each chain, so that every tile scan pin keeps the net that
the RTL gives it and only the top's ``scan_out`` ports are driven otherwise after scan insertion:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Index
     - Clock
     - Order
   * - 0 to 3
     - ``clk``
     - ``scan_in[i]``, chain i of ``u_tile0`` to ``u_tile3``, then the top's chain i, ``scan_out[i]``
   * - 4
     - ``ring_clk``
     - ``scan_in[4]``, chain 4 of ``u_tile0`` to ``u_tile3``, then the top's ring-domain flops,
       ``scan_out[4]``

By the estimate below a tile has about 2,390 ``clk`` flops, about 600 for each of its four chains,
and about 110 ``ring_clk`` flops (the 54-bit segment, the 54-bit shadow and the request and reset
flops). So a ``clk`` chain is at least 2,400 flops long before the top's share, which the scan
insertion of the top fixes.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``xe_clock_gate``, and ``scan_en`` opens every one of
them. They gate the pipeline registers and accumulators of the tiles on bubbles, the holding
registers (on a load or a shift), the active configuration (on apply), and the ring's shift
registers and shadows (on a shift or an accepted update). From release 1.1 the top also gates the
registers of its SRAM wrappers, the deskew FIFOs' pointers and the output data register, each on
the enable that loaded it before (section Power, Clock gating of the top).

Each gate takes exactly the condition that the register's load used, in the same cycle, so a gated
register holds and loads at the same edges as the enabled register it replaces. The latch in
``sg13g2_slgcp_1`` samples the enable while the clock is low, so the enable is timed to the gate's
clock pin, which the tree reaches earlier than the registers behind the gate. A gate in front of
registers with an asynchronous reset also opens while the reset is asserted, as the FIFO head's
gate did in release 1.0, so that a simulation that starts with the reset already low still resets
them at a clock edge. In shift mode ``scan_en`` is 1 and holds every gate open, so each gated flop
shifts at every edge like any other.


Floorplan
---------

Tile
~~~~

The tile outline is an estimate, to be replaced by the first synthesis count:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Estimate
   * - Scan flops, 2,500 at 64 um2 (``sg13g2_sdfrbpq_1`` is 63.5 um2), 1,296 of them accumulator
       and holding bits
     - 160,000 um2
   * - Other cells, 13,500 at 12 um2
     - 162,000 um2
   * - Cell area
     - about 320,000 um2
   * - Core at 58% utilization, 320,000 / 0.58
     - about 552,000 um2
   * - Outline twice as tall as wide, w = sqrt(552,000 / 2)
     - about 525 x 1,050 um

The bus and ring pins sit in the lower fifth of the west and east edges (about 210 um for 87 pins
each side, a pitch of 2.4 um), at the same offsets on both edges. The dump ports, the clocks, the
resets, ``dump_shift`` and the scan ports sit on the south edge (89 pins). The units are placed
south to north in dump order, so the holding chain runs straight down to the dump port.

Tiles route signals on Metal1 to Metal4. Metal1 and Metal5 both run horizontally in this kit, so the
grid is built from three layers. Metal1 rails feed the 3.78 um rows, vertical Metal4 straps are
stacked down to every rail they cross, and horizontal Metal5 straps over them are the tile's supply
pins. The Metal4 straps take a share of the 0.48 um Metal4 tracks (about 1,090 across the tile),
which the floorplan allows for.

Top
~~~

.. code-block:: text

     y=1700 +----------------------------------------------------------------+
            |   +---------+  +---------+  +---------+  +---------+           |
            |   | u_tile0 |  | u_tile1 |  | u_tile2 |  | u_tile3 |           |
            |   |  525 x  |  |         |  |         |  |         |           |
            |   |  1,050  |  |         |  |         |  |         |           |
            |  >|bus ring |->|         |->|         |->|         |           |
      y=650 |   +---------+  +---------+  +---------+  +---------+           |
            |  clock trunk and dump ports (40 um channel)                    |
      y=610 |  bus driver, Walsh, dump collector            output stage     |
            |  [ dump buffer USB  ][ dump buffer LSB  ]     and dump_* regs  |
            |  [ deskew 4 ][ deskew 5 ][ deskew 6 ][ deskew 7 ]              |
            |  input stages, writers, reader                    +------------+
            |  [ deskew 0 ][ deskew 1 ][ deskew 2 ][ deskew 3 ] |  keep-out  |
        y=0 +---------------------------------------------------+------------+
           x=0                                              x=2200       x=2450

The die follows from the tile row and the top's logic:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - Top's own logic, 12,000 cells at 20 um2
     - about 240,000 um2
   * - Rows at 55% utilization, 240,000 / 0.55
     - about 440,000 um2
   * - Tile row, 70 + 4 x 525 + 3 x 30
     - 2,260 um, in a die 2,450 um wide
   * - Height, 1,050 tile + 40 channel + 610 south band
     - 1,700 um
   * - Die
     - 2,450 x 1,700 um, 4.2 mm2, aspect 1.44
   * - SRAM rows, 3 x 118.78
     - 356 um of the 610 um band
   * - Deskew row, 4 x 416.64; dump row, 2 x 784.48
     - 1,667 um and 1,569 um, within the 2,200 um west of the keep-out
   * - South band, 2,450 x 610
     - 1,494,500 um2
   * - Less the keep-out (62,500 um2) and the ten macros (582,000 um2)
     - about 850,000 um2, 1.9 times the rows needed

The margin over the rows pays for the macro halos, the pin escape of the SRAMs and the routes from
the band to the tiles.

* The four tiles sit along the north edge, 30 um apart, with ``u_tile0`` about 70 um from the west
  edge. The gap west of ``u_tile0`` carries the bus and ring up from the top's logic. The 190 um east
  of ``u_tile3`` carries the ring's return towards the west edge.
* A 40 um channel under the tile row carries the clock trunk to the tiles' south-edge clock pins and
  the tiles' dump ports down into the band.
* The south band holds three SRAM rows west of the keep-out. Deskew 0 to 3 sit on the south edge,
  flipped so their pins face north. Deskew 4 to 7 sit above them with pins facing south, and the
  input stages, writers and reader sit in the strip between, where all eight SRAMs' pins face. The
  two dump buffers form the third row with pins facing north, under the strip that holds the dump
  collector, the Walsh generators and the bus driver below the tiles. The output stage and the
  ``dump_*`` registers sit east of the SRAM rows, next to their south-edge pins. Strip heights are
  set from the top's first synthesis.
* The 250 x 250 um keep-out at the south-east corner holds no cell, macro, wire or strap.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Top
     - Tile
   * - West
     - ``ant_*`` (216 pins, beside the deskew strip), ``ring_*``, ``clk``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (236 pins in all)
     - ``bus_in``, ``ring_in``, ``ring_shift_in``, ``ring_update_in``
   * - East
     - none
     - ``bus_out``, ``ring_out``, ``ring_shift_out``, ``ring_update_out``
   * - South
     - ``dump_*`` (90 pins), between the SRAM rows and the keep-out
     - Clocks, resets, ``dump_shift``, ``dump_usb``, ``dump_lsb``, scan ports
   * - North
     - none
     - none

The top routes signals up to Metal5. Its grid is TopMetal1, running vertically across the tiles'
Metal5 straps, and TopMetal2, with Metal5 straps over the SRAMs' Metal4 supply pins. The top's own
rows take the same Metal1, Metal4 and Metal5 stack as the tiles.


Clocking
--------

Both clocks enter at the west edge. The ``clk`` trunk runs east along the channel under the tiles,
with one branch up to each tile's clock pin and branches south into the band for the SRAMs and the
top's logic. The insertion budget is split between the levels:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Span
     - Limit
   * - Tile clock pin to any flop in the tile
     - 2.7 ns
   * - ``clk`` port to any flop
     - 4.6 ns
   * - ``clk`` port to the tile clock pins, 4.6 - 2.7
     - 1.9 ns
   * - Skew between registers that talk to each other
     - 0.6 ns

The trunk is balanced to the four tile pins. The top's tree takes each tile's clock pin as a sink
with the tile's own insertion, from its timing model, so that it balances the top's flops at the
tile boundary (the bus driver and the dump collector) to the tiles' flops rather than to their pins.
Tile-to-tile paths run register to register through a 30 um channel, and their slack through each
tile port must lie within 100 ps of flat timing.

``ring_clk`` has its own small tree with the same limits. It needs no balance against ``clk``.

Gated branches
~~~~~~~~~~~~~~

Release 1.1 adds 55 gates to the top's ``clk`` tree, one for each group of registers in section
Power, Clock gating of the top, so the top has 138. Each gate is placed by the placer next to its
registers and drives them through its own small subtree. The tree is asked for these things:

* Balance each gated branch, the gate's delay included, against the free branches within the
  tree's own skew bound of 0.2 ns (the flow's setting, well inside the 0.6 ns limit above), so
  that the gated registers meet their neighbours as before. The gates' clock
  pins then see the clock 0.3 to 0.7 ns before their registers, and the enables are timed to that
  earlier edge.
* Keep the ten SRAM clock pins on free leaves of the register tree, as in release 1.0. A gate in
  front of a macro would save nothing, because the kit's Liberty gives the SRAM clock pin no
  internal power in a cycle without ``A_MEN``, and it would put a gate delay into the read path
  and the hold of the request registers at the macro pins.
* Leave the leaf fanout at 8 and the bound on buffer distance unchanged. The gated registers take
  their clock from fewer and quieter leaves, so the saving comes from the leaves that no longer
  toggle every cycle, not from a different tree.
* Give no gate a span wider than the tree builder's buffer reach (151.2 um on the top). A gate is
  one sink of the upper tree, and a gate whose registers follow an SRAM's pin row, up to 768 um
  long, makes the tree delay every other branch to match its subtree. Before the tree is built,
  each gate whose registers lie further apart in x gets a copy, on the same clock, enable and test
  enable, at the centre of every further group of them no wider than the reach
  (``flow/xe_top/cts_prepare.tcl``, 73 copies of 34 gates). The copies compute the same gated
  clock, which sign-off's equivalence checks prove register by register.

Without the copies, the routed tree of release 1.1 reached every register about 0.75 ns later than
release 1.0's (``make-signoff-02``), with the tile clock pins at 2.06 to 2.15 ns, over the 1.9 ns
of the table above. With them (``make-signoff-03``), its mean arrival at the slow corner is
2.980 ns (release 1.0: 2.450 ns), the latest flop 3.246 ns and the skew at the tile ports
0.249 ns, inside the 4.6 ns and 0.6 ns limits. The tile clock pins stand at 1.883 to 1.904 ns, two
of them 2 and 4 ps over the 1.9 ns share. With the frozen tile's own 1.2 ns that costs no limit,
but a tile that used its whole 2.7 ns would not quite fit. The other 0.5 ns by which the tree is
later than release 1.0's was not traced to one sink (``xe_top-clock-01``).

Hold margins
~~~~~~~~~~~~

Hold is judged at the fast corner with 50 ps of uncertainty. The layout flows repair hold to a
margin above that, so that a rebuild keeps it rather than leaving it to the placement of the day:

* In a tile, the flow repairs hold to 0.05 ns on its own wire estimates. Flat timing reads hold
  inside a block a few picoseconds worse than the block alone, and the tile's view may differ from
  flat timing by up to the 100 ps that the model check allows; the tile's own margin keeps its
  internal paths clear of the first.
* At the top, the flow repairs hold to 0.1 ns on its estimates, because the SRAMs' input pins see
  most of the difference between those estimates and the extracted wires (an earlier build kept only
  +0.015 ns at a deskew SRAM input). The timing ECO then repairs hold on sign-off's own extraction
  of the routed top at every end below 0.05 ns, not only where it fails. That margin covers the
  difference between the tile's fast view and flat timing at the tile ports (0.023 ns on the final
  layout of the RTL freeze, ``make check-flat-timing``) and leaves about 0.027 ns for the wires
  that the ECO routes again, which sign-off extracts anew.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers behind the ports. The source and
the sink outside are timed from that same edge, so the insertion delay moves launch and capture
alike and cancels out. What remains is the spread of the port registers about the mean, which
sign-off holds within 300 ps (500 ps at a level with macros, as at the top). The port registers
therefore sit next to their pins on a branch balanced to the mean. With 220 ps of uncertainty:

* Inputs on ``clk``: 7.27 - 2.9 - 0.22 = 4.15 ns from the pin to the first register.
* Outputs on ``clk``: 7.27 - 3.3 - 0.22 = 3.75 ns from the register to the pin.
* Ring ports: 40 - 20 - 0.22 = 19.78 ns.

A check that counts the insertion on the chip's side only finds ``dump_*`` about 5.0 ns after the
root edge against 3.75 ns, which is not a fault.

SRAM read timing
~~~~~~~~~~~~~~~~

The kit's slow-corner clock-to-output is 5.13 ns for the 256x32 and 5.15 ns for the 256x64, at the
smallest load. With 5% OCV that is 5.41 ns. Each wrapper registers the request at one edge, the
macro reads at the next (it samples ``A_MEN`` and ``A_REN`` high), and the read register takes the
macro's output at the edge after that, one cycle after the macro's clock edge. That leaves
7.27 - 0.22 - 5.41 = 1.64 ns at 137.5 MHz, and 6.25 - 0.22 - 5.41 = 0.62 ns at 160 MHz, for the
wire, the read register's setup and the skew from the macro's clock pin to the read register's.
The assertion ``read_capture_next_edge`` in each wrapper checks in every bench run that the read
register loads at the edge after the macro's read and at no other. Write data and controls are
registered next to the macro pins.

From release 1.6 the constraints time these paths in one cycle, and the layout meets them at both
grades (section Release 1.6: ring reset and SRAM reads). Releases 1.1 to 1.5 carried a two-cycle
setup path from each SRAM clock pin, which this schedule does not have, so their layouts were
signed off without these paths being timed against one cycle (release notes, known limits of
release 1.5).


Power
-----

Workload power
~~~~~~~~~~~~~~

Power is signed off on the sustained workload at the typical corner, with the activity of the
netlist simulated on that run. Each tile counts at the power of its own whole run. Release 1.0
drew 70.4 mW (``make-signoff-01``), and release 1.1 recovers 6.8 mW of it in the top's own logic
(``xe_top-power-01`` and ``xe_top-clock-01``):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group (mW)
     - 1.0 placed
     - 1.0 routed
     - 1.1 placed
     - 1.1 routed
   * - Four tiles, 11.60 each
     - 46.39
     - 46.39
     - 46.39
     - 46.39
   * - Ten SRAMs
     - 2.27
     - 2.29
     - 2.27
     - 2.30
   * - Top: clock tree and clock gates
     - 6.41
     - 6.14
     - 5.27
     - 5.08
   * - Top: registers
     - 12.00
     - 12.10
     - 6.79
     - 6.92
   * - Top: rest of the logic
     - 2.98
     - 3.48
     - 2.68
     - 2.91
   * - Total
     - 70.04
     - 70.39
     - 63.38
     - 63.59

Placed figures are the estimate of ``make top-power-placed`` after the clock tree, routed ones the
power check of sign-off (``xe_top-power-01`` for release 1.0, ``xe_top-clock-01`` for 1.1 with the
clock gate copies of section Clocking, Gated branches; without them 1.1 gave 63.51 and 63.74 mW).
The four tiles are 66% of the total. Their registers accumulate at every cycle of a block and
already sit behind the bubble gates, so the job is in the top's own 21.7 mW.

Clock gating of the top
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 a top register with a load enable was a multiplexer that fed the register's own
output back, in front of a flop clocked at every edge. Such a flop took 5 to 6 uW on the workload
whether it loaded or not, as much as a register that changes every cycle, while one behind a gate
took about 1 uW. The registers below load on one cycle in five to ten of the workload, or once a
block, and held 6.6 mW, so each group gets a gate on the condition that loaded it. Duty is the
share of the workload run's cycles in which a group loads, from the activity of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 36 10 30 12 12

   * - Registers
     - Flops
     - Gate enable
     - Duty
     - Power in 1.0
   * - Deskew SRAM address (8 wrappers)
     - 64
     - read or write request
     - 20%
     - 0.41 mW
   * - Deskew SRAM write data
     - 256
     - write request
     - 10%
     - 1.43 mW
   * - Deskew SRAM read data
     - 256
     - ``read_wait``
     - 10%
     - 1.48 mW
   * - FIFO ``fill`` and ``previous_address``
     - 136
     - a word opens (``new_word``), or reset
     - 9%
     - 0.69 mW
   * - FIFO ``saved_lane0``
     - 64
     - lane 0's gate (``new_word``)
     - 9%
     - 0.34 mW
   * - FIFO ``rd_pointer``
     - 72
     - launch, data read, skip outside a block, or reset
     - 9%
     - 0.37 mW
   * - FIFO ``complete_packets``
     - 64
     - header write, launch or skip, or reset
     - 1%
     - 0.38 mW
   * - Dump SRAM address, write data, read data (2 wrappers)
     - 232
     - request, drain write, ``read_wait``
     - 11 to 21%
     - 1.31 mW
   * - Output stage ``out_data``
     - 36
     - ``load``
     - 21%
     - 0.21 mW

The workload run loads the configuration over the ring before its 24 blocks of 128 sets and reads
the status back after them, so samples stream in about 3,100 of its 8,064 cycles. While they
stream, a deskew SRAM is written and read once every four cycles or so, and the deskew and dump
groups load about 2.5 times as often as the duties above. The power target is set on the whole run
as sign-off measures it, like release 1.0's figure. The power of the streaming part alone is
measured separately (``make power-stream``) and given in the run records.

``saved_lane0`` was clocked at every edge and copied lane 0 of the word register, which changes
only at lane 0's gated edge. It is read only while ``previous_pending``, in the cycle right after
such an edge, so on lane 0's clock it holds the same value in every cycle in which it is read. An
assertion in the FIFO (``saved_lane0_current``) checks that value whenever it is read. A saved
lane clocked on another lane's gate would go wrong only after a packet's last word that holds lane 0
alone, and no bench run reaches that case with the write held back (``tb/pending``). The reset also loads ``previous_address``, which nothing
reads before the first word.

From these duties the registers were expected to fall by about 5 mW and the clock tree by about
1 mW, since the leaves behind the gates toggle as seldom as their registers, while the 55 new gate
cells add about 0.15 mW. Synthesis drops the feedback multiplexers (10,469 cells, from 12,402),
which saves some of the rest of the logic. The top's other registers either change at most cycles
on the workload (the input registers, the bus and the counters) or are already gated.

IR drop
~~~~~~~

Static IR drop may reach 3% per rail in all. Because the drops of the two levels add, it is shared
out: 1.0% inside a tile, from its Metal5 pins to its cells, and 2.0% in the top's grid, up to the
tile pins and the SRAM pins. At the typical corner's 1.20 V that is 12 mV in a tile and 24 mV in the
top, 36 mV in all.


Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - ``clk`` in func
     - 7.27 ns (137.5 MHz)
   * - ``ring_clk``, and both clocks in shift
     - 40 ns (25 MHz)
   * - Setup
     - Slow corner, 1.08 V, 125 C, maximum RC
   * - Hold
     - Fast corner, 1.32 V, minimum RC
   * - Uncertainty
     - 220 ps setup, 50 ps hold
   * - On-chip variation
     - 5% derate, early and late, on cells and nets
   * - Clock insertion and skew
     - As in `Clocking`_
   * - Port budgets
     - As in the interface specification's port table
   * - Utilization
     - 58% in a tile, 55% for the top's rows, tile channels at most 30 um
   * - Static IR drop
     - As in `Power`_

The longest logic paths in a tile are the stage-4 product and the stage-6 add, both short of one
cycle.


Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 25

   * - Part
     - Cells each
     - Count
     - Cells
   * - ``xe_tile``
     - 16,000
     - 4
     - 64,000
   * - Top's own logic
     - 12,000
     - 1
     - 12,000
   * - All
     -
     -
     - 76,000
   * - SRAM 256x32 and 256x64
     -
     - 8 and 2
     -

These are estimates. The first synthesis count replaces them, and with them the tile outline, the
strip heights and ``BASELINES_PER_TILE``.

The limits of each level carry a planned-size ceiling on cells (``cells``) at twice its estimate:
32,000 for a tile and 24,000 for the top's own logic. Synthesis settings alone move a count by
about half (a different mapping script, buffers kept or removed), so the ceiling bounds the design's
size without binding it to one set of settings, and the estimates above stay the planned sizes.


First synthesis
---------------

The first synthesis of both levels at full size (``make synth-tile``, ``make synth-top``; records
xe_tile-place-01 and xe_top-synth-01 in runs/) gave these counts. Registers keep their names, so
no register is joined or dropped.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``xe_tile``
     - ``xe_top`` own logic
     - Plan
   * - Standard cells
     - 13,601
     - 12,398
     - 16,000 and 12,000
   * - Without buffers and ties
     - 12,874
     - 11,445 (earlier RTL)
     -
   * - Registers
     - 2,650
     - 3,175 (earlier RTL)
     - about 2,500 per tile
   * - Clock gates
     - 32
     - 83 (earlier RTL)
     -
   * - Standard cell area
     - 236,159 um2
     - 240,286 um2 (earlier RTL)
     - 320,000 and 240,000 um2

The tile count comes from commit 1aa044f, whose tile RTL is unchanged since. The top's total comes
from the committed RTL of commit 8fab665; its other figures come from a synthesis of a slightly
earlier top RTL. In all, four tiles and the top's logic give about 66,800 cells before scan, clock
tree and repair, against the 76,000 of the estimate.

``BASELINES_PER_TILE`` stays at 9. Six baselines a tile would give about 9,500 cells a tile, further
from the planned 16,000 than the 13,600 of nine, and would need six tiles and a die about 3,050 um
wide.

The first tile outline came from this count. With 38,500 um2 for the scan twins and 15% for the
clock tree and repair, 236,200 um2 of cells became 315,800 um2, which gave a die of
531.84 x 1,062.18 um at 58%. Routed (xe_tile-route-01), that tile held 293,795 um2 of cells, only
53.3% of that core, because the tree and repair added 3.5% and not 15%.

At RTL freeze (commit d818f14) the outline was derived again from that routed area. At 58% it needs
506,543 um2 of core. Twice as tall as wide, on whole sites (0.48 um) and rows (3.78 um), that is a
core of 503.04 x 1,005.48 um (1,048 sites by 266 rows, 58.1%). The margins stay at 4.80 um across and
3.78 um up, so the die is 512.64 x 1,013.04 um. The bus pins still fit in the lower fifth of the west
edge (up to 197.5 um of 202.6 um). Routed on this outline (xe_tile-route-02), the tile holds
293,330 um2 of cells, 58.0% of its core. The placed tile's utilization is projected with the growth
that placement to routing showed (1.035).


RTL freeze
----------

The RTL is frozen at commit d818f14. Later RTL changes need a reason from a report, a review or a
failing test.

Release 1.1 changes the RTL for one reason, the power recovery of section Power: the clock gates of
commit 9b18e34 and the saved lane's assertion of commit 5228bd5, after the review of rows 17 to 22
of the review table. The RTL of release 1.1 is frozen at commit 5228bd5. The clock gate copies
of commit 3c55b67 change only the top's layout flow. The tile's RTL, the outlines below and the
limits are unchanged. The outlines at freeze follow from the tile's 58% utilization and the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 20 28 28 24

   * - Level
     - Die (um)
     - Core (um)
     - Die area
   * - ``xe_tile``
     - 512.64 x 1,013.04
     - 503.04 x 1,005.48
     - 519,325 um2
   * - ``xe_top``
     - 2,450.40 x 1,711.50
     - 2,410.08 x 1,666.98
     - 4,193,860 um2 (4.19 mm2)

These die areas are also the goals of the limits (``die_area_um2`` at most 519,325 um2 for
``xe_tile`` and 4,193,860 um2 for ``xe_top``), so sign-off fails a layout that outgrows the frozen
outline.

The top keeps the die of its first placement. The four tiles sit 29.76 um apart from 70.08 um east
of the west die edge and hang from the top of the core, so the narrower and shorter tile leaves an
89 um channel under the tile row for the clock trunk and the dump ports, where the estimate above
had 40 um.


Release 1.2: stall flag by ECO
------------------------------

Release 1.2 adds status bit 5, ``stall``, which tells the host that a block's last set has waited
for a dump slot. The bit is set in the reader on ``clk``, crosses to ``ring_clk`` through a two-flop
synchronizer like bits 0 to 2, and loads into the status at every update edge (interface
specification, section Status). No port, pin or width changes.

The change is made as an ECO on release 1.1's routed top, after its timing ECO. The RTL and the
testbench of release 1.1 stay as they are, so that make still rebuilds release 1.1's layout. The
RTL change is ``eco/rtl.patch`` and the bench change ``eco/tb.patch``. make applies both to copies
in ``build/eco``, from which the ECO's synthesis, bench and sign-off read. The tile is not touched.

RTL change
~~~~~~~~~~

* ``xe_reader`` gets the register ``flag_stall``, reset by ``rst_n`` and set at every edge at which
  ``last_load & ~block_room`` holds, the same condition that stops ``body_load``.
* ``xe_front`` passes it out, and ``xe_top`` widens ``flags`` to four bits, so the synchronizer
  loop ``g_flag_sync`` gets a fourth copy, ``g_flag_sync[3]``.
* ``xe_ring_top`` loads ``flags[3]`` into status bit 5 in place of the constant 0.

Netlist change
~~~~~~~~~~~~~~

The ECO script (``flow/xe_top/eco_stall.tcl``) finds every object it needs by name or by its
connections in release 1.1's routed database and changes only these cells:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Function
     - Cells
     - Connections
   * - ``flag_stall``
     - 1 ``sg13g2_sdfrbpq_1``
     - Clock, reset and test enable from leaves of the ``clk``, ``rst_n`` and ``scan_en`` trees that
       serve ``flag_overflow``
   * - Set term ``last_load & ~block_room | flag_stall``
     - 2 ``sg13g2_nor4_1``, 1 ``sg13g2_and4_1``, 1 ``sg13g2_and3_1``, 1 ``sg13g2_a21o_1``
     - From the registers ``active``, ``remaining[8:0]`` and ``occupied[2:0]``
   * - ``g_flag_sync[3]``
     - 2 ``sg13g2_sdfrbpq_1``
     - Clock, reset and test enable from leaves of the ``ring_clk``, ring reset and ``scan_en``
       trees that serve ``g_flag_sync[2]``
   * - Status bit 5 load
     - 1 ``sg13g2_mux2_1`` in place of the ``sg13g2_and2_1`` that loaded 0
     - Select is the update net that also loads bits 0 to 2

That is nine new logic cells and one removed. The new flops are named as synthesis names them in
the patched RTL, so equivalence matches them register by register.

Every new load goes on a net with fewer than eight loads, the kit's fanout limit. Where the nearest
leaf of a clock, reset or test-enable tree is full, the script takes the nearest leaf of the same
tree that has room.

Scan: ``flag_stall`` joins the ``clk`` chain of ``flag_overflow`` right behind it, and the two
synchronizer flops join chain 4 behind ``g_flag_sync[2].u_sync.stage2``, first stage then second,
so no chain ends on a first stage and the first stage feeds only the second. The ``clk`` chain gets
one flop more and chain 4 two.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each new cell goes into the nearest run of filler cells, in one row, that is wide enough, measured
from the centre of the pins it connects. Only the fillers under it are removed, and the rest of the
run is filled again. No other cell moves, and the tiles, SRAMs, pins and outline are untouched.
The script then destroys the wires of every net that gained or lost a pin, routes them again
incrementally, checks antennas, and writes the database. The flow writes the final report,
parasitics and the GDS from it, as for the timing ECO.

New timing paths are short. The set term is three gates between ``clk`` registers, and the
synchronizer is timed only by the crossing bound of the constraints. The path from the second
stage through the mux to status bit 5 is on ``ring_clk``, like that of bits 0 to 2. Hold at the fast
corner is judged on the estimated wires before routing, and a delay cell is put before each new
endpoint with less than 0.05 ns, the timing ECO's hold margin.

Goals
~~~~~

The ECO's own sign-off configuration (``signoff/xe_top_stall.toml``) includes the top's locked
limits and keeps release 1.1's power goal of 66.0 mW. Its frozen figures have these bounds,
set from the table above before the first run:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - 13
     - Nine logic cells and up to four hold delay cells (fillers are not counted)
   * - ``cells_removed``
     - 1
     - The ``and2`` that loaded 0 into status bit 5
   * - ``cells_moved``
     - 0
     - No cell of release 1.1 moves
   * - ``cells_resized``
     - 0
     - No cell of release 1.1 changes size
   * - ``nets_rerouted``
     - 120
     - About 40 nets gain or lose a pin, and the router may take up neighbours to clear its
       violations

The ECO met every bound (``make-signoff-04``): 9 cells added, 1 removed, none resized or moved,
and 48 nets routed again, 35 opened by the script and 13 more taken up by the router. Slack at
every mode and corner and the IR drop are those of release 1.1, the clock arrivals lie within
1 ps of its own, and power on the workload rose by 0.01 mW to 63.60 mW.


Release 1.3: 160 MHz grade
--------------------------

Release 1.3 is a faster speed grade of release 1.2: the same function, status bit 5 included, with
``clk`` at 6.25 ns (160 MHz) at the slow corner, and release 1.2's pins, pin order and outlines at
both levels, so that it takes the same place on the chip. Both levels are laid out anew from
release 1.2's RTL (release 1.1's with ``eco/rtl.patch``) at the new period; nothing is an ECO of
release 1.2's layout. The levels are ``xe_tile_160`` and ``xe_top_160``, with their own limits
files, sign-off configurations, constraints, synthesis and build folders, and the same flow
scripts as ``xe_tile`` and ``xe_top``.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target of the grade
   * - ``clk`` in func
     - 6.25 ns (160 MHz), setup at the slow corner, hold at the fast corner
   * - ``ring_clk``, and both clocks in shift
     - 40 ns, as before
   * - Uncertainty and on-chip variation
     - 220 ps setup, 50 ps hold; 5% early and late on cells and nets, as before
   * - Port budgets in ns
     - 2.9 ns input delay on the antenna streams and ``dump_tready``, 3.3 ns output delay on the
       dump stream and ``ant_tready``, 20 ns on the ring ports: unchanged, since the delays
       outside the block do not shrink with its clock
   * - Outlines, pins, pin order
     - Release 1.2's at both levels: tile 512.64 x 1,013.04 um, top 2,450.40 x 1,711.50 um,
       channels at most 30 um, the 250 x 250 um keep-out
   * - Layers
     - Tiles on Metal1 to Metal4 with their grid on Metal5; the top to Metal5, TopMetal1 and
       TopMetal2 for power
   * - Tile utilization
     - Follows from the grade tile's cell area in the kept outline, and is reported. The floorplan
       target of 58 +- 3% at placement (``make check-targets-160``) still applies
   * - Clock insertion and skew
     - 2.7 ns within a tile, 4.6 ns from ``clk`` to any flop, skew 0.6 ns
   * - Static IR drop
     - 1.0% in the tile, 2.0% in the top, on the workload and while the blocks stream
   * - Power
     - At most 76.8 mW on the workload at the typical corner: release 1.1's goal of 66.0 mW scaled
       by 160 / 137.5, the same energy per sample set. A goal of ``signoff/xe_top_160.toml``
   * - Throughput
     - One sample set a cycle in the sustained workload with the bench at ``+period_ns=6.25``

One flow
~~~~~~~~

The flow is set by the level's name and its clock. A grade's constraints create its clock at the
grade's period and source the level's shared constraints, which take the period from that clock and
derive every share from it (``constraints/xe_tile_160/func.sdc``, ``constraints/xe_top_160/func.sdc``).
No share of the period is typed as a figure. The make rules take the flow scripts, the layout's
design name and the constraints from the level (``xe_tile_160`` uses ``flow/xe_tile`` and the
design name ``xe_tile``; ``xe_top_160`` uses ``flow/xe_top`` and ``xe_top``), and every build folder,
result and hand-off view is by level: ``build/xe_tile_160``, ``build/xe_top_160``,
``build/signoff/xe_tile_160``, ``build/signoff/xe_top_160``. Releases 1.1 and 1.2 rebuild from the
same rules, and their ``record`` checks compare their figures with the recorded runs.

The grade's tile keeps the cell name ``xe_tile``, so the grade's top instantiates it as release
1.2's does, and the grade tile's views (LEF, GDS, Liberty at three corners) lie in
``build/xe_tile_160/views`` under the same file names as release 1.1's.

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

The shares of the period follow from the constraints; at 6.25 ns with 0.22 ns of setup uncertainty
they are:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Budget
     - 7.27 ns (releases 1.1, 1.2)
     - 6.25 ns (release 1.3)
   * - Tile bus, each side: half the period less the uncertainty
     - 3.635 - 0.22 = 3.415 ns
     - 3.125 - 0.22 = 2.905 ns
   * - Tile-to-tile bus in flat timing: the period less two sides and the uncertainty, for the
       30 um channel
     - 0.22 ns
     - 0.22 ns
   * - Tile dump outputs: 35% less the uncertainty; the top's collector is charged 65%
     - 2.545 - 0.22 = 2.325 ns
     - 2.188 - 0.22 = 1.968 ns
   * - ``dump_shift``: the tile's nine holding gates, 60% less the uncertainty; the top's drain
       control is charged 40%
     - 4.362 - 0.22 = 4.142 ns
     - 3.750 - 0.22 = 3.530 ns
   * - Reset bound, ``rst_n`` and ``ring_rst_n`` to every register and tile pin (50%)
     - 3.635 ns
     - 3.125 ns
   * - Crossing bound, ``ring_clk`` to ``clk`` and back (one ``clk`` period)
     - 7.27 ns
     - 6.25 ns
   * - Top inputs on ``clk``: the period less 2.9 ns and the uncertainty
     - 4.15 ns
     - 3.13 ns
   * - Top outputs on ``clk``: the period less 3.3 ns and the uncertainty
     - 3.75 ns
     - 2.73 ns
   * - Ring ports: 40 - 20 - 0.22
     - 19.78 ns
     - 19.78 ns
   * - Scan ports in func (50% each side)
     - 3.415 ns
     - 2.905 ns
   * - SRAM read, one cycle less the uncertainty and the slow clock-to-output with OCV (5.41 ns);
       release 1.3's constraints allowed two cycles (section SRAM read timing)
     - 7.27 - 0.22 - 5.41 = 1.64 ns
     - 6.25 - 0.22 - 5.41 = 0.62 ns
   * - SRAM inputs, and clock gate enables, whose gates see the clock 0.3 to 0.7 ns before their
       registers: one period less the uncertainty
     - 7.05 ns
     - 6.03 ns

The shares that scale with the period lose their share of the 1.02 ns (the bus side 0.51 ns, the
reset bound 0.51 ns, the tile's dump outputs 0.36 ns, the tile's side of ``dump_shift`` 0.61 ns).
The top's own port paths lose all of it, since their budgets are fixed in nanoseconds, and so does
every register-to-register path, every clock gate enable and every path into a tile pin that is
timed against the tile's view.

The tile-to-tile bus keeps 0.22 ns at either period for the channel, and in flat timing most of it
goes to the 5% derate on the top's tree between neighbouring tile clock pins. The split closes
because each tile's side is short of its share: on the first layouts of the grade the flat slack
from one tile's ``bus_out`` to the next tile's ``bus_in`` is +3.93 ns setup at the slow corner and
+0.26 ns hold at the fast one.

Paths near the limit at 7.27 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/near_paths.tcl`` lists every setup endpoint within a margin of its limit on sign-off's
export and extraction of a routed level. On release 1.2's routed top (``make-signoff-05``, slow
corner, func) 35 endpoints lie within 1.1 ns of their limit; on release 1.1's tile none does, and its
worst ``clk`` ends are the dump outputs at +1.602 ns, a 35% share that loses 0.36 ns. The top's
paths into a tile pin were timed there against release 1.1's tile views, and at 6.25 ns they are
timed against the grade tile's. The top's endpoints fall into eight groups. Each loses up to
1.02 ns at 6.25 ns, and each gets its means:

.. list-table::
   :header-rows: 1
   :widths: 30 13 57

   * - Group (endpoints)
     - Slack at 7.27
     - What closes it
   * - Reader to the bus register: ``u_reader.set_lane[1]`` into ``bus_data[24..74]`` (8)
     - +0.647 to +1.087
     - Synthesis for the period, which maps the lane select for speed; the timing-driven
       placement, which pulls the bus register between the reader and ``u_tile0``'s west pins;
       sizing in the flow's repair. Needs about 0.37 ns on the worst end.
   * - FIFO read pointers and heads from the SRAM read data and the reader's controls
       (``read_data``, ``launch``, ``next_length``, ``ev_state`` into ``rd_pointer``, ``head``) (15)
     - +0.762 to +1.080
     - Synthesis for the period and sizing; the read data registers sit at the SRAM pins and the
       pointer logic between them and the reader.
   * - Antenna inputs into ``s_tready`` (``ant_tvalid[0..6]``) (6)
     - +0.882 to +1.038
     - Fixed 2.9 ns input delay, so the whole 1.02 ns comes off. The port buffer next to the pin
       (the timing ECO restores it where repair folded it into logic), sizing of the repeaters to
       the FIFO's control, and synthesis of the ready logic for the period.
   * - Reset bound, ``rst_n`` to ``u_tile3/rst_n`` (1)
     - +0.794
     - A 50% share: loses 0.51 ns and keeps about +0.28 ns on the same tree. The flow's buffering
       of the reset net.
   * - Fill gate enable from the reset synchronizer (1)
     - +0.798
     - Sizing; the gate's clock pin is early by its place in the tree (section Gated branches).
   * - Drain control into ``u_tile0/dump_shift`` (1)
     - +0.823
     - Timed against the grade tile's view, whose setup at ``dump_shift`` comes from a tile
       synthesized and placed for its 60% share at 6.25 ns. Placement of the drain register near
       ``u_tile0``'s south pins.
   * - FIFO packet count from ``in_first`` (2)
     - +0.970, +1.040
     - Synthesis for the period and sizing.
   * - Output stage from the dump buffer's ``read_valid`` into ``out_data`` (2)
     - +1.037, +1.053
     - Synthesis for the period and sizing.

The RTL changes only where a path report shows that placement, sizing and the clock tree can't
close a path. Such a change is a patch in a folder of its own, applied after ``eco/rtl.patch``, with
each hunk naming its path report, and it keeps the cycle behaviour at every port and of every
register that the interface specification names, so that the locked bench passes unchanged at both
periods. The clock tree is given skew only where a path report supports it. Should 160 MHz still be
missed after three different, well-founded attempts, the grade's setup goes onto the pending list
with its best period and the path that limits it, and the release goes on.

The first attempt closed every group with synthesis, placement and repair at the period alone
(``grade-160-01``): no RTL patch, no floorplan change and no skew. Before the timing ECO the routed
top missed by 0.32 ns at 18 ends (the output stage, the antenna inputs, the reader's checks of the
SRAM read data), and after it the worst end is ``ant_tvalid[7]`` into ``s_tready`` at +0.049 ns.
Of the 35 ends above, FIFO 4's ``rd_pointer[8]`` comes closest at 6.25 ns (+0.224 ns), and the
reader's ``set_lane[1]`` into ``bus_data[37]`` has +2.363 ns.

Power, IR drop and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is mostly dynamic and scales with the clock: release 1.2's 63.60 mW on the workload becomes
about 63.60 x 160 / 137.5 = 74.0 mW with the same cells, under the 76.8 mW goal, and the cells that
synthesis and repair add for the shorter period spend part of the 2.8 mW between them. The goal is
the average over the workload run, whose ring phases are fixed in nanoseconds, so at 6.25 ns the
run takes 8,669 cycles against 8,064 and its average rises by less than the clock ratio. The
grade's whole run measured 72.40 mW (``grade-160-01``), 3,923 nJ over the run against release
1.2's 3,729 nJ. Static IR
drop scales with the current: release 1.2's 0.077% at the top and 0.048% in the tile become about
0.09% and 0.06%, and the streaming window's 0.172% (at 140.3 mW) about 0.20%, far inside 2.0% and
1.0%.

The clock trees are built by the same settings as before. A tile synthesized for the shorter
period has more cells but the same 2,650 flops, so its tree keeps its depth: release 1.1's tile tree
reaches its latest flop at 1.2 ns of the 2.7 ns limit, and the top's tile clock pins at 1.9 ns of
the 4.6 ns limit, which leaves 1.5 ns for a tree that grows. Hold is repaired to the same margins
(section Clocking, Hold margins) on the grade's own extraction, so a faster tree gets its own hold
buffers. An SRAM clock pin joins the nearest register leaf with room, which at the grade's top
was a ``sg13g2_buf_1`` 296 um from FIFO 4's macro, against 166 um at most in release 1.2. Its wire
broke the clock slew limit of 150 ps at the typical corner (203 ps at the leaf's flops), so the
timing ECO sizes any leaf buffer of the two smallest sizes that drives an SRAM pin more than
200 um away to ``sg13g2_buf_4`` before its repairs. Scan is swapped in and stitched by location anew, so the chains of the grade differ from
release 1.2's, and the scan shift check runs on the grade's netlists.


Spare cells for metal-only changes (release 1.4)
------------------------------------------------

Release 1.4 is a new base of release 1.2's function at 137.5 MHz, for the product's next tapeout.
Both levels carry spare cells, so that a fix found after the base masks are made changes only the
metal and via layers. Release 1.5 will make one such fix. The levels are ``xe_tile_spare`` and
``xe_top_spare``, laid out anew by the flow of releases 1.1 and 1.2 from release 1.2's netlists,
with release 1.2's clocks, constraints, limits, pins, pin order and outlines, so that the base
drops into release 1.2's place on the chip. The RTL and bench are release 1.2's and do not change.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Function
     - Release 1.2's, by its bench (release 1.1's with ``eco/tb.patch``) and all twelve bench
       faults at the new top
   * - Clocks, budgets, limits
     - Release 1.2's: ``clk`` 7.27 ns, ``ring_clk`` and shift 40 ns, the locked limits of
       ``xe_tile`` and ``xe_top``
   * - Outlines, pins, pin order
     - Release 1.2's: tile 512.64 x 1,013.04 um, top 2,450.40 x 1,711.50 um, channels at most 30 um,
       the 250 x 250 um keep-out
   * - Tile utilization
     - 58 +- 3% with the spares counted, in the kept outline
   * - Clock insertion and skew
     - 2.7 ns within a tile, 4.6 ns from ``clk`` to any flop, skew 0.6 ns
   * - Static IR drop
     - 1.0% in the tile, 2.0% in the top, on the workload and while the blocks stream
   * - Power
     - At most 66.0 mW on the workload at the typical corner, release 1.1's goal, a goal of
       ``signoff/xe_top_spare.toml``
   * - Spares
     - About 2% of each level's standard-cell area, every register within the distance bound
       below of a complete cluster

Netlists
~~~~~~~~

The spare levels take release 1.2's synthesized netlists as they are: the tile's
(``build/synth/xe_tile``, unchanged since release 1.1) and the top's resynthesized patched RTL
(``build/synth/xe_top_stall``). Synthesis of the same tile RTL under another level name gave
15,503 cells in place of 13,601 (9% more area), which would have pushed the tile out of its
utilization target, so the netlists are copied and not synthesized again. Equivalence and the
``rtl`` check of sign-off compare each layout with that netlist and with release 1.2's RTL.

Kinds of fix
~~~~~~~~~~~~

Release 1.2's ECO is the one fix this design has had. It took nine cells: three registers (one on
``clk``, a two-flop synchronizer on ``ring_clk``), two ``nor4``, an ``and4``, an ``and3`` and an
``a21o`` for a set term, and a ``mux2`` in place of an ``and2``. The places where a fault is most
likely are those with the most control:

* The reader's framing, header and block-room conditions: an inverted or missing term, which needs
  an inverter, a two-input gate of either polarity, or an and-or-invert.
* The Walsh generators: a wrong sign or sequence bit, which needs an exclusive-or or an inverter.
* The ring: a status bit or a configuration field, which needs a ``ring_clk`` register pair and a
  multiplexer, as in release 1.2.
* The output stage: a missing pipeline register or a wrong select, which needs a register with
  reset and a multiplexer.
* The baseline unit's bank select and dump: a wrong select or enable, which needs a multiplexer,
  a two-input gate or an inverter, and a register where a condition must wait a cycle.

Clusters
~~~~~~~~

Each cluster holds one of every kind above, in three abutting rows 27.84 um wide (11.34 um tall),
297 um2 in all:

.. list-table::
   :header-rows: 1
   :widths: 25 25 10 40

   * - Kind
     - Cell
     - Count
     - Use
   * - Register with reset
     - ``sg13g2_sdfrbp_1``
     - 2
     - A new register or a synchronizer pair
   * - NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Two-input terms of both polarities
   * - AND, OR
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - Terms without an inverter
   * - Inverter
     - ``sg13g2_inv_1``
     - 2
     - An inverted condition, or a pair as delay for hold
   * - Exclusive-or
     - ``sg13g2_xor2_1``
     - 1
     - A sign or parity fix
   * - Multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - A select, or a hold loop for a register with an enable
   * - And-or-invert, or-and-invert
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - A term added to a condition
   * - Buffer
     - ``sg13g2_buf_4``
     - 1
     - A net across a unit (a tile's baseline unit is about 150 um across)
   * - Tie cells
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - Every spare input, at most eight loads each, the library's fanout limit

Every gate input is tied low and every gate output is left open. The registers are scan flops
with their data tied low and their reset tied high. Twenty clusters in the tile are 5,951 um2,
2.0% of the 293,330 um2 of cells in release 1.2's routed tile; 24 in the top are 7,142 um2, 2.1%
of the top's 341,887 um2. The top has one cluster more than its 2.0% share, since with 23 the
largest distance on its first placement came to 188 um, close to the bound below.

Placement
~~~~~~~~~

The spares are added by the layout flow after global placement (``flow/spare/spares.tcl``), ahead
of the scan stitching, and not by the RTL, so no coverage or mutant figure counts them. The
clusters are first shared out over the level's units in proportion to their cells (largest
remainders) and put at the centres of each unit's placed cells (k-means). A register's unit is the
first level of its name in the tile (``g_unit[4]``, ``u_ring``) and the first two in the top
(``u_front.g_fifo[3]``, ``u_front.u_reader``). An unnamed cell belongs to the unit of the registers
that it feeds, found by a search backward from every register.

Unit centres alone leave the corners of a level far from any cluster: on the tile's first layout
a register in ``g_unit[8]`` at the north-west corner was 250 um from the nearest one, and in the
top the output stage, the ring and the Walsh generators got no cluster. The centres therefore
move, in 60 rounds, to cut the largest distance from any register to its nearest centre: each goes
to the middle of the diamond that holds the registers nearest to it, which is the point of least
largest distance under the Manhattan metric, and the best round is kept. The rounds run from two
starts, the unit centres and centres taken one by one at the register farthest from those already
taken, and the better cover is kept. On the tile's global placement this took the largest
distance from 250 to 141 um, and on the top's to 174 um. Each cluster then takes the unit of most
of the registers nearest to it, for its name in the reports.

Each cluster goes to the nearest place where three rows exist under the whole cluster and no fixed
cell, blockage or other cluster lies within 5 um. Cut rows and blockages keep them out of the
keep-out, the SRAM halos and the channels between tiles. The band between the tile row and the
dump buffers (587.48 to 676.62 um) is where the top's own logic under the tiles sits: the ring's
registers, the Walsh generators' active masks and the tile bus registers. Keeping clusters out
of all of it left those registers 216 um from the nearest one. On release 1.2's global route the
band has 6.3 free tracks a gcell on Metal2, 5.0 on Metal3 and 11 on Metal4, like the dump
collector strip below it, while the 30 um right under the tile row, where the tiles' pins escape,
holds most of its full gcells (Metal2 and Metal4 full in the last gcell row, 29 full Metal3 gcells
in the one below). Only those 30 um (646.62 to 676.62 um) are kept free of clusters.

The clusters are placed FIRM, so that the legalizer and every later step place other cells around
them. Gates, ties and the tie nets are don't-touch, so that repair neither sizes nor removes them.
The registers are not, since a don't-touch register stops the clock tree builder.

Fill goes round the clusters in the base and stays there. A metal-only fix moves no cell.

Registers and scan
~~~~~~~~~~~~~~~~~~

The spare registers sit on clock leaves. A cluster's registers take the clock of most of the
registers nearest to it, found by tracing their clock pins back through buffers and clock gates,
and a clock that no cluster took goes to the cluster nearest to most of its registers. So one
cluster by the ring in the tile and one by ``u_ring_top`` in the top have ``ring_clk`` registers
and every other cluster ``clk``. The clock tree builder then balances them with the rest. A register with a tied clock would need a new wire from
a leaf, which no tree balances and which could break the skew limit or a leaf's fanout of eight.

The spare registers are scan flops with their test enable on ``scan_en``, and the stitching takes
them into the chains by location like every other flop: 40 more flops in each tile's chains and
48 in the top's. A fix that uses a spare register rewires its data input and its reset, and its
scan input and output stay in the chain, so full scan is kept without an entry. A register whose
function needs a clock enable uses the cluster's multiplexer as a hold loop, since a clock gate
cannot be added, or, where the unit already has a gate for that enable, moves its clock pin to a
leaf of that gate that drives fewer than eight registers: the spare then takes the same gated clock
as the registers beside it, and sign-off's equivalence proves it so. A register on the other clock than its cluster's (a ``ring_clk`` fix outside the
ring unit) has its clock pin moved to the nearest leaf of that clock with room; it then sits in a
chain of the other clock, which mixes clocks, so it is taken out of the chain by joining its
neighbours and listed as unscanned.

Clocked spares cost power. On the workload at the typical corner the 40 spare registers and
their leaves add 0.43 mW to each tile (11.60 to 12.02 mW) and the 48 in the top, with the top's
own tree, 0.67 mW to the top's logic. With four tiles that is 2.4 mW, and the base's 65.98 mW
meets the 66.0 mW goal with 0.02 mW to spare (``spare-base-01``). Tied clocks would save most of
it, at the cost of a new leaf wire for every fix that uses a register.

The two registers of a cluster need not be neighbours in their chain. A fix that makes a
synchronizer of them rewires the chain by metal so that the first stage's output feeds only the
second stage, as release 1.2's ECO did, since the crossing check fails a chain that taps a first
stage.

Distance bound
~~~~~~~~~~~~~~

A fix puts spare cells into a path whose ends stay where they are, so the wire to the cluster and
back is what distance costs. At the slow corner, without on-chip variation, a pair of spare
inverters inserted in a net driven by a ``sg13g2_nand2_2`` adds 0.10 ns with the cluster at the
net, and each micron of distance adds 2.2 ps more: two legs of wire at 0.173 fF/um, driven by the
net's own driver and by the weak spare. Their resistance adds 14 ps at 200 um. With the cluster's
``sg13g2_buf_4`` driving the way back, a spare gate and the buffer add 0.23 ns at the net and
1.55 ps a micron.

Every endpoint of the tile has at least 1.3 ns at the slow corner (release 1.2: +1.371 ns), and
all but 35 of the top's have at least 1.1 ns (section Paths near the limit at 7.27 ns). We let a
fix cost 0.55 ns, half of those 1.1 ns, and keep the other half for the new parasitics, the fix's
own logic and margin. A pair of inverters 200 um away costs 0.54 ns, so the bound is **200 um**
from any register of either level to the centre of the nearest complete cluster. The spare report
measures it on each routed layout. The base keeps to the budget: at the slow corner 42 of the spare
top's endpoints have less than 1.1 ns and none less than 0.55 ns (``spare-base-01``), and the
spare tile's worst is +1.358 ns. A fix on one of those 42 paths (the reader's length and lane
select into the FIFOs' read pointers and the bus register above all, +0.613 ns) must use the
nearest cluster and time its own path.

Hold is not at risk from the detour, which only adds delay. A new short path (a spare register
next to its source) is judged at the fast corner, and a spare inverter pair or buffer gives the
delay that a hold miss needs, since no delay cell can be added.

Routing room
~~~~~~~~~~~~

A cluster is only useful if wires can reach it. The spare report counts the free tracks per
direction (capacity less usage of the global router, summed over the level's signal layers) in each
gcell under a cluster and one gcell all round, and fails where their mean is below two in either
direction. It also gives the least single gcell. The tile routes on Metal1 to Metal4 at about 60%
utilization, and the top's clusters keep out of the strip under the tile row.

Setup in hand
~~~~~~~~~~~~~

The budget above needs slack in the base. The first spare top came out of routing with +0.102 ns
at sign-off's extraction, on a path from the reader's ``next_length`` to FIFO 4's read pointer
through a gate that drove the wire across the die in 1.75 ns, and the timing ECO, which repairs
setup below 0.1 ns, left it. The spare top's timing ECO therefore repairs setup below 0.4 ns, which
buffered that net, and the whole run measured +0.613 ns (release 1.2: +0.647 ns). The tile needs
no ECO (+1.358 ns).

What a metal-only fix must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``frozen`` check with ``keep = ["base_layers", "ports", "pins", "outline"]`` compares the
fixed layout with the base: the same cells in the same places, fill included, and the same pins
and outline. A fix therefore:

* uses spares and tie cells only, and changes connections by metal and via;
* repairs hold with spare inverter pairs or buffers, not with new delay cells;
* cannot add an antenna diode, so a long new net must be routed with the router's layer changes,
  and the spare report's distance keeps new nets short;
* lifts the don't-touch of the tie nets and spares it uses in its own session, and leaves the
  rest as they are;
* is proved by equivalence against the changed RTL's netlist, and by slack on the new parasitics.

Limits of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A change that needs more registers than the clusters near it hold is beyond the spares. A missing
  pipeline stage on the 64-bit dump stream needs 61 registers, each with a hold loop, against 48
  spare registers and 24 multiplexers in the whole top. Such a fix needs a new base.
* A fix inside the tile changes all four copies and the tile's views. The top is then signed off
  again on the new views, flat timing and the model check included, even when the top's own
  layout does not change.
* The dry runs below prove an inverter pair and a spare register that copies a register of a
  unit, with its clock pin moved to that register's gated leaf and, in the tile, its reset joined
  to a leaf of the unit's reset tree. A reset leaf that already drives eight needs a spare buffer
  as a new branch, a spare on the other clock leaves its chain, and a synchronizer may rewire the
  chain. Those steps are described here and are not exercised before release 1.5.

A dry run on each level proves that the spares serve before release: the project's metal-only ECO
script (``flow/spare/eco_metal.tcl``) finds a pair of spare inverters by query and inserts it into
one net of a unit's logic, which keeps the function, and sign-off's ``frozen``, ``equiv``,
``routing`` and ``slack`` checks must pass against the base. That script is release 1.5's ECO stage.

A second dry run on each level proves a spare register (``make eco-dry-tile-register``,
``make eco-dry-top-register``), the register fix of the review's first case. The script finds by
query a register with a reset in a baseline unit of the tile, or one without in the top's output
stage, with a spare register within reach, and the spare copies it: its data input leaves its tie
for the register's data net, one of the register's loads moves to the spare's output, the spare's
clock pin moves to the register's leaf, behind the unit's clock gate, and in the tile its reset
leaves its tie for the register's reset net, a leaf of the reset tree. The spare keeps its scan
input and the scan input it drives, so the chains are unchanged, and the function is the same, so
the same four checks must pass. A report then gives the setup and hold of the paths into and out
of the spare and the register at the slow and fast corners (``scripts/spare_paths.tcl``).

Antenna inputs and ready
~~~~~~~~~~~~~~~~~~~~~~~~

Each FIFO's input side sits by its deskew SRAM, not by the antenna pins on the west edge: the input
register (``in_data``, ``in_index``, ``in_valid``), the ``s_tready`` register with the accept term
and the ready logic, the fill counter and the write pointer. The ready term is computed from
``fill - rd_pointer`` and the packet position, nine-bit values that the write side keeps, and the
input register feeds the SRAM's write port, so the whole input side belongs with the SRAM. All 26
input nets of an antenna (``ant_tdata``, ``ant_tuser``, ``ant_tvalid``, ``ant_tlast``) therefore
cross from the west edge to the FIFO, each with its port buffer and the repeaters that repair
puts in. The input budget of 2.9 ns leaves 7.27 - 2.9 - 0.22 = 4.15 ns for that crossing and the
ready logic. The ready logic is the longer part: at 6.25 ns FIFO 7's ``ant_tvalid`` to
``s_tready`` path set the grade's worst margin (+0.049 ns) with about 0.75 ns of repeaters and
1.7 ns of gates. In release 1.2 at 7.27 ns every antenna's worst input path ends at its ready
register, with 0.88 to 1.36 ns to spare. The inputs cannot be registered by the pins first, since ``ant_tready`` must count
every beat taken up to and including the edge that sets it (interface specification, section
Deskew FIFOs). The record of the base gives the worst path
from each antenna's inputs to its ready register at 7.27 ns (``make ready-paths``).


Flags that clear at an apply (release 1.5)
------------------------------------------

Release 1.5 clears status bits 0, 1, 2 and 5 (``align``, ``length``, ``overflow``, ``stall``)
when an accepted update applies, so that they report what happened under the configuration in
force (interface specification, sections Status and Apply). Until release 1.4 a change of L left
bit 1 set until ``rst_n``, since packets of the new length that end before the update is ready are
skipped by rule 1. The change is made as a fix after the base masks would be made: a metal-only
change of release 1.4's routed top, after its timing ECO, on the spares that release 1.4 placed.
The level is ``xe_top_clear``, its RTL module still ``xe_top``. The tile is release 1.4's
``xe_tile_spare`` with its views as they are, and clocks, modes, constraints, ports, pins, pin
order, outline and grid are release 1.4's top's.

RTL change
~~~~~~~~~~

Release 1.2's patched RTL and bench stay as they are. Release 1.5's change is ``clear/rtl.patch``
and ``clear/tb.patch``, applied by make to copies of release 1.2's patched copies in
``build/clear``, so that releases 1.1 to 1.4 rebuild as before.

* ``xe_reader`` gets ``applying``, which is ``act_apply | idle_apply``, the term that already loads
  the active L and clears ``armed``.
* Each of ``flag_align``, ``flag_length`` and ``flag_overflow`` takes
  ``(flag & ~applying) | (skipping & check_...)``, and ``flag_stall`` takes
  ``(flag_stall & ~applying) | (last_load & ~block_room)``. The set term wins over the clear.
* No flag event falls in the cycle of an apply: a head check either starts a block or skips heads,
  a bubble apply needs the reader idle, and the next block is decided only while the current one
  has at least eight sets to go, so its last set cannot be waiting for a slot. An assertion
  (``apply_not_on_flag_event``) states it. The set's priority is therefore kept in the logic but
  cannot be seen at the ports; equivalence, not the bench, proves that the fix keeps it.

Synthesis of the changed RTL (``make synth-top-clear``, 10,517 cells) is the reference of
sign-off's equivalence; it is never laid out.

Netlist change
~~~~~~~~~~~~~~

In release 1.4's netlist each flag holds through one input of the gate that drives its data
input: the ``B1`` input of an ``sg13g2_a21o_1`` for bits 0 to 2 and the ``A`` input of an
``sg13g2_or2_1`` for bit 5. The change puts the flag ANDed with the inverted apply term on that
input and leaves every other load of the flag (its synchronizer, its scan neighbour, a hold buffer)
as it is. The inverted apply term exists: it is the output of the ``sg13g2_a21oi_1`` that drives
the ``sg13g2_inv_4`` whose output selects the active L.

The fix's query (``flow/spare/eco_metal.tcl``, kind clear) finds all of it by connection, not by
the names that synthesis gave the gates:

* the apply term is the output of the one gate after ``check_apply`` from which all nine
  ``active_length`` registers are reached, and it must fall as ``check_apply`` rises, read from
  the cell's Liberty function;
* each flag's hold input is its one load on the gate that drives its data input, and that gate
  must be positive in it;
* the gates are the nearest unused spares: an ``and2``, a ``mux2`` whose other input is tied low
  (the flag on ``A1``, the apply term on the select), or a ``nand2`` and an inverter of one
  cluster, within 200 um of the flag register, its gate and the apply term;
* a spare whose pin lies under a clock wire is passed over, since the route holds every clock net
  and the top routes no Metal1, so such a pin has no access point. Seven of the 24 clusters' and2
  are shut in this way, among them that of the cluster next to the reader.

In release 1.4's top the query takes cluster 13 next to the reader for bits 0 to 2 (two nand2 and
inverter pairs and the mux2) and cluster 6 next to ``flag_stall`` for bit 5 (its mux2). No cell is
added, removed, moved or resized, and the scan chains do not change, since no register is used.

Route and masks
~~~~~~~~~~~~~~~

Every net whose pins change loses its wires and is routed again in a scratch session in which
every other net is held as special wiring, then merged into the edited database, as in release
1.4's dry runs. The route starts with the top layer at Metal3 and widens it only where the route
does not end clean. With every other net held, wire over the spare outputs shuts them in, so the
route is run again with the nets that have wire on a connected pin free to give way, except those
with wire above the route's top layer, which the router could not put back. Up to Metal3 one spare
output stays shut in; up to Metal4 the route ends clean, and two neighbour nets give way. The fix
thus changes Metal1 (pin access) to Metal4 and Via1 to Via3, and keeps Via4, Metal5 and the supply
layers above. The base has no metal fill (the flow's density fill is off and the GDS merge adds
none), so no fill is redone. A script compares release 1.4's and release 1.5's top GDS layer by
layer (``scripts/gds_layers.py``, ``make masks-1.5``) and fails where a layer outside Metal1 to
Metal5 and Via1 to Via4 differs; the record lists the masks that change.

Timing
~~~~~~

The apply term is the output of an ``sg13g2_a21oi_1``, and the fix adds four gate inputs and
about 160 um of wire to it. That costs its own paths at the slow corner: the nine ``active_length``
registers lose 0.32 ns (worst +1.101 to +0.778 ns) and ``armed`` 0.29 ns (+1.742 to +1.448 ns),
within the fix budget of release 1.4's plan (0.55 ns). The flags' data inputs, which had 3.9 to
4.6 ns, now end the apply term's path from FIFO 0's ``in_valid`` through the bubble apply, with
+1.093 to +1.142 ns. The top's worst slack (+0.613 ns) and hold at the fast corner (+0.098 ns) do
not change, and the register data inputs under 1.1 ns go from 38 to 49 (figures of the fix's first
layout, from sign-off's extraction). A spare ``buf_4`` after the apply term would shield the active
L's paths, for one more spare and two more nets, and was not needed. ``make clear-paths`` reports
setup and hold of every path through a used spare.

Goals
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - Metal-only: the spares are in place
   * - ``nets_rerouted``
     - 40
     - Four flags, the apply term, up to eight new gate outputs and the ties that the spares leave,
       about 15, and room for neighbours that give way at a pin
   * - ``power_mw``
     - 66.0
     - Release 1.1's goal on the sustained workload at the typical corner, as for release 1.4

Bench and faults
~~~~~~~~~~~~~~~~

The bench is release 1.2's with ``clear/tb.patch``. Its model clears the flags at each apply, over
the window of edges that the interface specification gives (the seventh or eighth ``clk`` edge
after the accepting edge for a bubble, from the edge that ends cycle 8 up to the block's first word
for a block start), and it accepts either value only inside that window and the synchronizer's
three ``ring_clk`` periods. Sign-off allows twelve runs, so two existing runs go on with the
clear's directed cases after a restart of both resets: ``ring_release`` (seed 7) with a refused
update, an apply at a block start and on a bubble, one that keeps L, two in a row and a wait for a
slot across an apply, and ``resets`` (seed 3) with an update dropped by ``rst_n``, the first update
edges after each reset and an update that applies across ``ring_rst_n``. Each case reads all four
flags and the run fails if a case was never reached. The case of a set in the cycle of an apply
cannot be reached (section RTL change); the bench checks that bit 5 reads set across an apply
during a wait for a slot, and the assertion stands for the rest.

All twelve bench faults of releases 1.1 and 1.2 are planted in the clear copies; the two of bit 5
are rewritten for the new flag logic. Three faults are new. One flag left out of the clear fails
the ``ring_release`` run. The clear taking priority over a set changes nothing that a run can see,
so sign-off synthesizes the reference again from the faulty copy and its equivalence with the
fixed layout, which lets the set win, must fail. The fix wiring the stall flag's gate from the
wrong net (the apply term's inverted copy) is run again from release 1.4's top in the faulty copy,
and equivalence must fail on ``flag_stall``.

Release 1.6: ring reset and SRAM reads
--------------------------------------

Three faults hold in the delivered releases 1.3 and 1.5, which share the top's RTL and common
constraints (review table, rows 69 to 71). Release 1.6 mends them at both grades: the level
``xe_top_fix`` is release 1.5's function at 137.5 MHz around release 1.4's spare tile, and
``xe_top_fix_160`` release 1.3's function at 160 MHz around release 1.3's tile. Both tops are laid
out anew from their own netlists with the flows of release 1.4's spare top and release 1.3's top;
the tiles' layouts, every port, pin, pin order, outline, supply grid, clock and port budget are
those releases'. The tiles' timing views are written again from the same layouts for release 1.6's
ring reset (section Ring reset timing at the tiles). Releases 1.1 to 1.5 rebuild as released.

RTL change
~~~~~~~~~~

Release 1.5's and release 1.3's patched RTL and benches stay as they are. Release 1.6's change is
``fix/rtl.patch``, which applies to both, and ``fix/tb.patch`` and ``fix/tb_160.patch``, applied by
make to copies in ``build/fix`` and ``build/fix-160``.

* Ring reset. The ring reset reached the top's ring segment at once and cleared it, so ``accept``
  fell and reached tile k through k unregistered pass-throughs, while the requests and shadows that
  it loads are outside that reset. The top now samples the output of its ring reset synchronizer
  into one register on ``ring_clk``, ``ring_rst_edge_q``, with no reset of its own. That register
  resets the top's ring segment and drives the four tiles' ``ring_rst_n`` pins (the pin itself in
  test mode), so the ring reset reaches every segment just after a ``ring_clk`` edge, and the update
  decision and all that it loads see it only from the edge after the fall. An update at the first
  edge after the fall is decided as if the reset had not come, alike in every segment (interface
  specification, section Resets). ``ring_out`` is masked with the synchronizer's output in
  functional mode, so it still drops at once. The tiles release their segments through their own
  synchronizers two edges after the register, so the top's ring opens two edges after the register
  releases instead of three after the synchronizer, and E6 stays the first edge that acts. A fall
  within the register's setup time of an edge counts from that edge or from the next; the register
  has a whole ``ring_clk`` period to settle before anything samples its output.
* Header check. ``header_timing`` looked three edges back past a reset that a pulse between two
  ``clk`` edges keeps low at only two; it now takes the header read from ``header_age[2]``, which the
  reset clears. No other assertion of the RTL looks back over more than two edges.
* SRAM wrappers. The comments and the assertion, now ``read_capture_next_edge``, state the capture
  at the edge after the macro's read, which is what the RTL always did.

Synthesis reads each level's own ``func.sdc``, as the 160 MHz grade's does, so it builds without
the shared constraints (review table, row 66): 10,718 cells at 137.5 MHz against 10,517 for release
1.5's reference, and 10,771 at 160 MHz against 10,760 for release 1.3.

SRAM read paths
~~~~~~~~~~~~~~~

The levels set ``sram_read_cycles`` to 1 before they read ``common.sdc``, which then sets no
exception from the SRAM clock pins (section SRAM read timing). Timed in one cycle, release 1.5's
top misses by 0.162 ns on the dump buffer's read and release 1.3's by 1.098 ns: the read registers
sat next to their readers, 0.7 to 0.8 ns of wire from the macros' outputs, and the macros were
clocked 0.3 to 0.4 ns after their read registers (``fix-01``). Two changes meet the paths:

* The constraints alone make the paths critical, so the timing-driven placement puts each read
  register beside its macro's output pins, and the reader's paths from the read registers take the
  wire instead, with a whole cycle.
* Each SRAM clock pin joins the leaf of the register tree that clocks its own wrapper's read gate
  (``SRAM_CLOCK_LEAF = read_gate`` in the levels' flow configurations, ``flow/fix``), where that leaf
  has room, instead of the nearest leaf, so that the macro is clocked with the gate ahead of its
  read register. On the worst read path of the signed-off layouts the macro's clock comes 0.03 ns
  before its read register's at 137.5 MHz and 0.11 ns after it at 160 MHz, and the read register
  takes the output after 0.08 ns and 0.004 ns of wire, where release 1.3's top lost 0.29 ns of skew,
  0.89 ns of wire and buffer and 0.24 ns more setup to the slow edge (``fix-01``). The request registers ahead of the
  macro keep most of a cycle.

At 160 MHz the first layout then met the SRAM paths, but the timing ECO stopped 0.29 ns short on the
empty FIFOs' term into the Walsh index gate with most of the rows free, since the layout tool's
repairs priced 1% of the period at 1.7% of area. The grade's top lets every repair stage spend more
area per period (``tools/top.mk``), and met. Its ECO restores a port buffer where a repair has
folded one into a gate, and that buffer adds its delay to a path that the repairs have already
judged, so at that level the ECO repairs setup and hold once more after the port buffers, with them
held. The 137.5 MHz top keeps release 1.4's setup margin of 0.4 ns at its ECO.

Ring reset timing at the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode each tile's ``ring_rst_n`` pin takes ``ring_rst_edge_q`` through the test-mode
multiplexer, so the path to the tile's ring reset synchronizer is an ordinary ``ring_clk`` path,
launched at one edge and captured for recovery and removal at the next. Both levels set
``tile_ring_reset`` to ``clocked`` before they read ``common.sdc``, which then bounds only the tiles'
``rst_n`` pins by half a ``clk`` period and leaves ``ring_rst_n`` to the ``ring_clk`` timing; the
shift mode, where the pins take the top's pin, keeps the bound at both.

The tile's own constraints, layout and sign-off take ``ring_rst_n`` as a raw reset under the half
``clk`` period bound, which is the stricter at the synchronizer, and stay as released. The views
that release 1.6's tops read (``views-1.6``) are written from the same routed tile, parasitics and
constraints with ``constraints/fix/tile_ring_reset.sdc`` read after them: ``ring_rst_n`` is a
``ring_clk`` input with half the ring period on each side, as ``ring_in``, its path exceptions are
dropped, and the views carry its recovery and removal arcs without the clock latency correction
that the raw resets' arcs take (``flow/xe_tile/views.tcl``). Abstract, GDS and parasitics are the
tile's views' own; the hand-off delivers this Liberty and these constraints for the tile, and its
layout files equal those of the release whose tile it keeps. With them the flat run and the run on
views time the same path at that pin and agree within the limit at every corner at both grades
(review table, row 72).

Tests and checks
~~~~~~~~~~~~~~~~

* ``make check-flat-timing-bad-fix`` (in ``checks-fix``) runs the flat-timing check of the 137.5 MHz
  top with release 1.4's tile views, which take ``ring_rst_n`` as a raw reset; it must fail at the
  tiles' ``ring_rst_n`` pins.
* ``ring_reset_update`` follows the ``ring_release`` run (seed 7): configuration A applied, B shifted
  in, ``ring_update`` held for the next edge U and ``ring_rst_n`` falling 2.0 to 3.0 ns before U, or
  2.5 ns after it, for one or two periods; then C from E6 and one aligned block of C's L, or first a
  block of B's L. It fails on release 1.5's and release 1.3's RTL on the block on B, since U was
  refused there, and passes on release 1.6's. A zero-delay run cannot show the split update itself,
  so the own check ``make check-ring-delay`` runs the same case on a model of the tile whose
  ``ring_update`` pass-through takes 2 ns, the share of the ring period that the tile's constraints
  allow (``fix/xe_tile_delay.sv``): it passes on release 1.6's copies at both periods and, in
  ``check-ring-delay-bad``, must fail on release 1.5's and release 1.3's RTL with wrong words from
  baseline 18 on.
* ``reset_pulse`` follows the ``resets`` run (seed 3): L = 256, one aligned block, ``rst_n`` low for
  300 ps between two ``clk`` edges one to six cycles after the last TLAST, then the configuration
  again and the next block. It fails on release 1.5's and release 1.3's RTL on ``header_timing``.
* ``make check-sram-read-cycles`` reads each level's functional constraints on its synthesized
  netlist, writes them out as the timer holds them and fails where any exception starts at an SRAM
  clock pin; ``check-sram-read-cycles-bad`` must fail on release 1.5's and release 1.3's
  constraints. Sign-off's slack check times the paths.
* Sign-off allows twelve runs, so the two cases go on in existing runs after a restart of both
  resets. The bench faults are releases 1.1, 1.2 and 1.5's, moved onto the copies, with release
  1.6's versions of those whose lines changed, and four of release 1.6: the ring opening one edge
  late, the tiles taking the ring reset raw from the pin, and the header check looking back past the
  reset, besides release 1.6's versions of the read gate and ``ring_cleared_by_rst_n`` faults.

Goals
~~~~~

The power goals stay those of the function and clock: 66.0 mW at 137.5 MHz and 76.8 mW at 160 MHz
on the sustained workload at the typical corner. The spare report holds the 137.5 MHz top to
release 1.4's bounds.
