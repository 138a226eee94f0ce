Release notes
=============

Release 1.6
-----------

Release 1.6 mends three faults of the delivered releases 1.3 and 1.5 (review table, rows 69 to 71)
at both grades, as the levels ``xe_top_fix`` (release 1.5's function at 137.5 MHz, around release
1.4's spare tile) and ``xe_top_fix_160`` (release 1.3's function at 160 MHz, around release 1.3's
tile). Both tops are laid out anew; the tiles' layouts, every port, pin, pin order, outline,
supply grid, clock and port budget are those releases', and the tiles' timing views are written
again from the same layouts for the new ring reset. Releases 1.0 to 1.5 are delivered and rebuilt
as before, with the faults below as known limits. Unless another run is named, the figures come
from the whole sign-off runs of ``make-signoff-23``.

What changed:

* Ring reset: the top samples its ring reset synchronizer into one register, which resets the
  top's ring segment and drives the tiles' ring reset pins, so every segment takes ``ring_rst_n``
  at the first ``ring_clk`` edge after its fall, and an update at that edge is decided alike
  everywhere, as if the reset had not come (interface specification, section Resets). ``ring_out``
  still drops at once, and E6 stays the first edge that acts.
* SRAM reads: the read registers take the macros' output one cycle after the macros' clock edge,
  and release 1.6's constraints time these paths so, where earlier releases set a two-cycle path.
  The layout places the read registers beside the macros and clocks each macro from its read gate's
  leaf (plan, section Release 1.6: ring reset and SRAM reads).
* Ring reset timing at the tiles: the path from the ring reset register to the tiles'
  synchronizers is timed as a ``ring_clk`` path, and the tiles' release 1.6 views (``views-1.6``)
  take ``ring_rst_n`` as a ``ring_clk`` input with recovery and removal arcs; the hand-off's tile
  Liberty and functional constraints are these (plan, section Ring reset timing at the tiles).
* Header check: ``header_timing`` no longer fires after a ``rst_n`` pulse between two ``clk``
  edges.
* RTL and bench: ``fix/rtl.patch`` over release 1.5's and release 1.3's patched copies, and
  ``fix/tb.patch`` and ``fix/tb_160.patch`` with the cases ``ring_reset_update`` (after
  ``ring_release``) and ``reset_pulse`` (after ``resets``), applied by make in ``build/fix`` and
  ``build/fix-160``.
* Checks: ``make check-ring-delay`` (the ring case with 2 ns tile pass-throughs) and ``make
  check-sram-read-cycles`` (no exception from the SRAM clock pins), each with its bad inputs, and
  the top's own checks on both tops (``make checks-fix``, ``checks-fix-160``), with ``make
  check-flat-timing-bad-fix``, which must fail at the tiles' ``ring_rst_n`` on release 1.4's views.
* ``make signoff`` builds and signs off release 1.6; ``make signoff-1.5`` to ``make signoff-1.2``
  the earlier releases.

Figures
~~~~~~~

``make signoff`` from a fresh clone gave SIGNOFF PASS at both tiles and both tops, the two tops
with ``RECORD=1``, and every own check, report and hand-off step passed (``make-signoff-23``):

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Item
     - Target
     - ``xe_top_fix`` (137.5 MHz)
     - ``xe_top_fix_160`` (160 MHz)
   * - Top setup, func, slow corner; hold, fast corner
     - slack >= 0
     - +0.427 ns; +0.088 ns
     - +0.012 ns; +0.088 ns
   * - SRAM read paths in one cycle, slow corner
     - slack >= 0
     - +0.930 ns (fix-02)
     - +0.200 ns (fix-02)
   * - Power on the workload, typical corner
     - 66.0 mW; 76.8 mW
     - 65.89 mW
     - 72.27 mW
   * - Views against flat timing, worst port, three corners
     - within 0.100 ns
     - tile in the top 0.032 ns, top 0.007 ns
     - tile in the top 0.027 ns, top 0.007 ns
   * - Clock insertion, slow: any flop; in a tile. Skew, slow
     - 4.6 ns; 2.7 ns. 0.6 ns
     - 4.016 ns; 1.305 ns. 0.226 ns
     - 3.641 ns; 1.149 ns. 0.257 ns
   * - Largest distance from a register to a spare cluster; least routing room
     - 200 um; 2.0 free tracks
     - 172.6 um; 2.5
     - no spares
   * - Cells synthesized
     - about 76,000 with the tiles
     - 10,718
     - 10,771
   * - Bench faults caught at the top
     - every one
     - 16 of 16
     - 15 of 15

Known limits of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An update at the first ``ring_clk`` edge after ``ring_rst_n`` falls is decided as if the reset
  had not come, and a fall within setup time of an edge counts from that edge or from the next.
  Every segment treats the edge alike; the host that wants a reset to cancel an update keeps
  ``ring_update`` low for an edge after it lowers ``ring_rst_n``.
* The 137.5 MHz top meets its 66.0 mW power goal by 0.11 mW (65.89 mW).
* The 160 MHz top meets setup by 0.012 ns at the slow corner, on ``ant_tlast[2]`` to FIFO 2's
  ``s_tready``, whose trunk holds a 0.64 ns hold delay cell from the layout flow.
* The synthesized tops take their own constraints without the shared ones, as release 1.3's do, so
  the 137.5 MHz top's netlist has 201 cells more than release 1.5's reference (10,718 against 10,517).
* The split update of row 69 is shown only with a simulated 2 ns pass-through in each tile, not on
  a netlist with delays.
* Release 1.5's and release 1.3's other known limits hold, and so do their benches' (release 1.1's
  locked bench does not reach the saved lane's case).

Known limits of releases 1.1 to 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A ``ring_rst_n`` fall 2 to 3 ns before an accepting ``ring_update`` edge can leave tiles on the
  old pair map with no flag, and a tile whose reset arrives first can load zeros while the top
  accepts (review table, row 69).
* Their constraints time the SRAM read paths in two cycles, which the circuit does not have. Timed
  in one cycle, release 1.4's top (the base of release 1.5) misses by 0.162 ns and release 1.3's by
  1.098 ns at the slow corner; a read register that misses takes wrong samples, headers or dump
  words with no flag (row 70).
* The assertion ``header_timing`` fires after a ``rst_n`` pulse between two ``clk`` edges a few
  cycles after a block's last TLAST; the design itself behaves as specified (row 71).

Release 1.5
-----------

Release 1.5 clears status bits 0, 1, 2 and 5 (``align``, ``length``, ``overflow``, ``stall``) when
an accepted update applies, at a block start or on a bubble, so that they report what happened
under the configuration in force (interface specification, sections Status and Apply). An event in
the cycle of an apply sets its bit; bits 3 and 4, the ring and all other behaviour are release
1.2's. It is a metal-only fix of release 1.4's routed top, after its timing ECO, on the spare cells
that release 1.4 placed, as the level ``xe_top_clear``: only metal and via masks change, and the
tile is release 1.4's with its views unchanged. Releases 1.0 to 1.4 are delivered and rebuilt as
before. Unless another run is named, the figures below come from ``make signoff`` in a fresh clone
of commit 00a2d5c (``make-signoff-13``).

What changed:

* RTL and bench: ``clear/rtl.patch`` and ``clear/tb.patch`` over release 1.2's patched copies,
  applied by make in ``build/clear``. The reader's flags take ``(flag & ~applying) | set``, where
  ``applying`` is the term that already loads the active L; the bench's model clears the flags over
  the window of edges that the interface specification gives. ``rtl/``, ``tb/`` and ``eco/`` are
  unchanged.
* Fix: ``make top-clear`` runs ``flow/spare/eco_metal.tcl`` (kind clear) on release 1.4's final
  top. It finds the apply term, the four flags' hold inputs and the nearest free spares by
  connection, puts each flag ANDed with the inverted apply term on its hold input, routes only the
  17 changed nets with every other net held, and writes a new database and GDS. It used six
  spares: cluster 13's two ``nand2`` and two inverters and its ``mux2`` for bits 0 to 2, and
  cluster 6's ``mux2`` for bit 5. No cell was added, removed, moved or resized.
* Masks: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 differ from release 1.4's top (981
  shapes); no front-end layer, no Via4, Metal5 or supply layer (``make masks-1.5``,
  ``scripts/gds_layers.py``). The route starts at Metal3 and reached clean only up to Metal4.
* Sign-off: ``signoff/xe_top_clear.toml`` keeps base layers, ports, pins, pin order and outline
  against release 1.4's top, sets the goals of cells added, removed, resized and moved at 0, nets
  routed again at most 40 and power at most 66.0 mW, and takes the synthesized netlist of the
  changed RTL (10,517 cells) as the reference of equivalence. The bench faults are release 1.2's
  twelve, moved onto release 1.5's copies, and three more: a flag left out of the clear, the clear
  over a set, and the fix wired from the wrong net.
* Synthesis of the spare levels reads the release's shared ``func.sdc``, since a level's own
  constraint file sourced ``common.sdc`` from another folder, which synthesis refused; that, and not
  the level name, gave the 15,503 cells that release 1.4 found (``synth-name-01``). Released
  levels keep their netlists.
* ``make signoff`` builds and signs off release 1.5; ``make signoff-1.4``, ``make signoff-1.3`` and
  ``make signoff-1.2`` the earlier releases.

Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Item
     - Target
     - Release 1.4
     - Release 1.5
   * - Top setup, func, slow / typical / fast
     - slack >= 0
     - +0.613 / +2.128 / +2.627 ns
     - +0.613 / +2.128 / +2.627 ns
   * - Top hold, fast corner
     - slack >= 0
     - +0.098 ns
     - +0.098 ns
   * - Worst setup of the active L's registers, slow
     - within the 0.55 ns fix budget
     - +1.101 ns
     - +0.778 ns (clear-01)
   * - Cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; at most 40
     - base
     - 0, 0, 0, 0; 17
   * - Masks that differ
     - metal and via only
     - base
     - Metal1 to Metal4, Via1 to Via3 (981 shapes)
   * - Power on the workload, typical corner
     - at most 66.0 mW
     - 65.98 mW
     - 65.98 mW (spares 0.28)
   * - Power while the blocks stream; static IR drop
     - IR drop 2.0%
     - 142.16 mW; 0.174%
     - 142.17 mW; 0.1743% (clear-01, make-signoff-19)
   * - Power while the blocks stream by group: tiles, SRAMs, top's registers, rest of the logic,
       clock, spares
     - recorded
     - 105.71, 13.32, 10.59, 6.08, 6.18, 0.29 mW
     - the same (make-signoff-19)
   * - Static IR drop, whole run
     - 2.0%
     - 0.079%
     - 0.079%
   * - Clock insertion, skew (slow)
     - 4.6 ns, 0.6 ns
     - 3.334 ns, 0.266 ns
     - 3.334 ns, 0.266 ns
   * - Bench faults caught at the top
     - every one
     - 12 of 12
     - 15 of 15
   * - Mutants caught, top
     - 85% of 30, 70% of 20
     - 28, 18
     - 28, 18

Known limits of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every accepted update clears the four flags when it applies, also one that changes nothing.
* The set's priority over the clear in one cycle cannot be seen at the ports, since no flag event
  falls in the cycle of an apply; equivalence with the changed RTL, not the bench, shows that the
  fix keeps it (fault ``clear_over_set``).
* The fix used cluster 13's and cluster 6's free gates. Cluster 13 has no unused ``mux2``, ``nand2``
  or inverter left and cluster 6 no ``mux2``; 22 of 24 clusters are complete, and the worst register
  now lies 275.2 um from a complete cluster (55 of 3,172 beyond 200 um), though none lies beyond
  200 um of some cluster. A next fix near the reader must take its gates farther away.
* Ten spare pins lie under a clock wire and cannot be reached while the clock nets are held: the
  ``and2`` of seven clusters, one ``mux2``, one ``nand2`` and one inverter.
* The apply term now drives four more gate inputs; the active L's registers lost 0.32 ns at the slow
  corner (worst +0.778 ns), within the 0.55 ns fix budget of release 1.4's plan. The top's worst
  setup and hold slack are unchanged.
* The top's power on the workload is release 1.4's, 65.98 mW, with 0.02 mW to the 66.0
  mW goal.
* Release 1.4's known limits hold.

What was run for release 1.5:

* The fix's first layout and partial runs in the dev build (``clear-01``), the review of the
  change (review table rows 53 to 65) and the findings on release 1.4 (rows 66 to 68,
  ``synth-name-01``).
* ``make signoff`` from fresh clones: of c1de6e0 and 03c4e38 both levels gave SIGNOFF PASS and the
  runs stopped at the hand-off (``make-signoff-12``, ``make-signoff-13``); of 00a2d5c every step
  passed in 34 minutes (``make-signoff-15``).
* The release run of ``xe_top_clear``: SIGNOFF PASS (``release-07``).
* ``make signoff-1.4`` from a fresh clone of 057eb53 (``make-signoff-11``); ``make signoff-1.2``
  and ``make signoff-1.3`` from fresh clones of 00a2d5c (``make-signoff-16``, ``make-signoff-17``).
* CI from a fresh clone with release 1.5's bench (``ci-13``).
* Release 1.5's hand-off beside release 1.4's in one build: the tile's 13 files equal by SHA-256
  (``handoff-01``).
* ``make signoff-1.4`` again from a fresh clone of 533d514 (``make-signoff-18``), and in its build
  ``make signoff-1.2``, ``make signoff-1.3``, ``make signoff``, ``make handoff`` of releases 1.2 to
  1.5 and the power by group while the blocks stream (``make-signoff-19``). Release 1.5's hand-off
  failed there once, since it compared the tile's SPEF files with release 1.4's hand-off including
  the extraction's date; from 97d1199 it leaves the ``*DATE`` line out of that comparison.
  ``make signoff`` from a fresh clone of 97d1199 passed every step (``make-signoff-20``), and CI
  passed there (``ci-14``).

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Check out commit 00a2d5c or a later one, make ``build/`` an empty folder and run ``make
signoff``. It builds release 1.4's tile and top, makes the fix, signs off the tile and the fixed top
with their records compared, runs the fixed top's own checks, the spare reports, the mask
comparison, the paths through the used spares and the strict antenna deck, and writes the hand-off
of release 1.5 with its model check. In a build that already holds release 1.4's hand-off from an
earlier run of the tile's sign-off, release 1.5's hand-off needs 97d1199 or a later commit.

Release 1.4
-----------

Release 1.4 is a new base of release 1.2's function at 137.5 MHz, with spare cells in both levels
for fixes that change only the metal and via layers. Its levels ``xe_tile_spare`` and
``xe_top_spare`` were laid out anew from release 1.2's netlists, with release 1.2's clocks,
constraints, locked limits, pins, pin order and outlines, so that the base drops into release
1.2's place on the chip. Releases 1.1 to 1.3 are delivered and rebuilt as before. Unless another
run is named, the figures below come from the whole sign-off runs of ``spare-base-01`` (commit
e7b979c records them).

What changed:

* Spare stage: after global placement the layout flow adds spare clusters, 20 in the tile and 24
  in the top, each with two scan registers with reset, two NAND and two NOR gates, an AND, an OR,
  two inverters, an exclusive-or, a multiplexer, an and-or-invert, an or-and-invert, a
  ``sg13g2_buf_4`` and their tie cells (``flow/spare/spares.tcl``). Gate inputs are tied and
  outputs open. The spare registers sit on clock leaves of the clock that most registers near them
  are on and join the scan chains, so a fix that uses one keeps full scan. The clusters are placed
  to cover every register within 200 um and held in place, outside the keep-out, the SRAM halos,
  the channels between tiles and the strip under the tile row.
* Netlists: the spare levels take release 1.2's synthesized netlists unchanged.
* Timing ECO: the spare top's repairs keep 0.4 ns of setup in hand (0.1 ns for the other tops), so
  that a later fix's detour has room.
* Metal-only ECO script (``flow/spare/eco_metal.tcl``): finds a net and spare cells by query,
  rewires them, routes only the changed nets with every other net held as special wiring, and
  writes a new variant of the level. Its dry runs pass sign-off's ``frozen`` (base layers, ports,
  pins, outline), ``equiv``, ``routing`` and ``slack`` checks at both levels. It is release 1.5's
  ECO stage.
* Spare report (``make spare-report``): clusters, the largest distance from any register to a
  complete cluster, the share of cell area, ties, the routing room at global route, and the list of
  every spare, which the hand-off delivers.
* ``make signoff`` builds and signs off release 1.4; ``make signoff-1.2`` and ``make signoff-1.3``
  the earlier releases.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Item
     - Target
     - Release 1.2
     - Release 1.4
   * - Top setup, func, slow / typical / fast
     - slack >= 0
     - +0.647 / +1.907 / +2.520 ns
     - +0.613 / +2.128 / +2.627 ns
   * - Top hold, fast corner, func and shift
     - slack >= 0
     - +0.094 ns
     - +0.098 ns
   * - Top setup in shift, slow
     - slack >= 0
     - +12.423 ns
     - +12.790 ns
   * - Tile setup, func, slow / typical / fast
     - slack >= 0
     - +1.371 / +1.533 / +1.625 ns
     - +1.358 / +1.525 / +1.621 ns
   * - Tile hold, fast corner
     - slack >= 0
     - +0.055 ns
     - +0.062 ns
   * - Power on the workload, typical corner
     - at most 66.0 mW
     - 63.60 mW (tile 11.60)
     - 65.98 mW (tile 12.02)
   * - Static IR drop, whole run, top / tile
     - 2.0% / 1.0%
     - 0.077% / 0.048%
     - 0.079% / 0.052%
   * - Placed cells, top / tile
     - none set
     - 17,954 / 15,916
     - 18,850 / 16,283, of which 480 / 400 spares
   * - Spare cell area, top / tile
     - about 2%
     - none
     - 7,141 um2 (2.03%) / 5,951 um2 (1.99%)
   * - Largest distance from a register to a complete cluster, top / tile
     - 200 um
     - none
     - 188.0 / 139.4 um
   * - Tile utilization
     - 58 +- 3%
     - 58.0% routed
     - 57.2% placed, 59.1% routed
   * - Scan flops in the chains, top with tiles / tile
     - every flop
     - 13,772 / 2,650
     - 13,980 / 2,690
   * - Mutants caught, top
     - 85% of 30, 70% of 20
     - 28, 18
     - 28, 18
   * - Bench faults caught at the top
     - every one
     - 3 of 3
     - 12 of 12

Known limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clocked spare registers and their leaves cost 2.4 mW on the workload, and the top meets its
  66.0 mW goal with 0.02 mW to spare.
* The top's worst register lies 188.0 um from a complete cluster, 12 um inside the bound. A fix on
  one of the paths that have less than 1.1 ns must time its own detour.
* A fix that needs more registers than the spares near it, such as a pipeline stage on the 64-bit
  dump stream, is beyond a metal-only change.
* The dry runs prove a pair of spare inverters and, since ``spare-register-01``, a spare
  register that copies a register, its clock pin moved to that register's gated leaf and, in the
  tile, its reset joined to the register's reset leaf. A full reset leaf, a spare on the other
  clock or a chain rejoined is described in the plan and not exercised before release 1.5. On the
  top the router moved two neighbouring nets a few um to reach a spare's pin in the inverter dry
  run, since the top does not route on Metal1.
* A fix inside the tile changes all four copies and the tile's views, and the top must then be
  signed off again on them.
* Release 1.2's known limits hold, the bench's among them.

What was run for release 1.4:

* The layouts of both levels, their whole sign-off runs with ``RECORD=1``, the spare report and
  its bad inputs, the dry runs of the metal-only ECO, the own checks, the hand-off, the power while
  the blocks stream and each antenna's worst input path (``spare-base-01``).
* The review of the spare plan (review table rows 42 to 52), whose first finding moved the spare
  clusters from unit centres to a cover of every register.
* ``make signoff`` from a fresh clone of ee72ff6 (``make-signoff-08``): every step passed in 81
  minutes, with both records compared, and layouts byte for byte those of ``spare-base-01``.
* ``make signoff-1.2`` and ``make signoff-1.3`` from fresh clones (``make-signoff-07``,
  ``make-signoff-09``): releases 1.1, 1.2 and 1.3 rebuild to their recorded figures.
* The release runs of the sign-off command on both spare levels (``release-06``): SIGNOFF PASS.
* CI from a fresh clone with release 1.4's steps: 10 of 10 in 1,052 s on an idle machine
  (``ci-10``). CI later failed once on b34a107, when three makes rewrote the patched RTL copies at
  once; commit 9708584 fixed the make files (no design file changed) and CI passed 10 of 10 in
  1,106 s (``ci-11``), and in 1,102 s on e95833e (``ci-12``).
* ``make signoff`` from a fresh clone of 58d185d, with the register dry runs and the reports of
  paths through the used spares among its steps: every step passed in 77 minutes, layouts byte for
  byte those of the dev build (``make-signoff-10``).

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Check out commit e7b979c or a later one, make ``build/`` an empty folder and run ``make signoff``
(``make signoff-1.4`` from a commit on which ``make signoff`` builds release 1.5). It builds
release 1.4's tile and top, signs them off with their records compared, runs their own
checks, the spare report and the dry runs, and writes the hand-off of release 1.4.

Release 1.3
-----------

Release 1.3 is a faster speed grade of release 1.2: the same function, status bit 5 included, with
``clk`` at 6.25 ns (160 MHz) instead of 7.27 ns, and release 1.2's pins, pin order and outlines at
both levels, so that it takes release 1.2's place on the chip. Both levels, ``xe_tile_160`` and
``xe_top_160``, were laid out anew from release 1.2's RTL at the new period by the same flow as
release 1.2's levels. Releases 1.1 and 1.2 are delivered and rebuilt as before. Unless another
run is named, the figures below come from the grade's whole sign-off runs in the build of
``grade-160-01`` (commit e2bb062 records them).

What changed:

* Constraints: each grade's functional constraints create ``clk`` at 6.25 ns and source the
  level's shared ones, which derive every share from the period (``constraints/xe_tile_160``,
  ``constraints/xe_top_160``). The port budgets in nanoseconds are unchanged.
* Flow: one flow for every level, set by the level's name and its clock. The grade's tile uses the
  tile's flow scripts and design name, the grade's top the top's with ``TOP_LEVEL=xe_top_160``,
  and every build folder, result and hand-off view is by level. The timing ECO sizes up a smallest
  leaf buffer that drives an SRAM clock pin more than 200 um away, which the grade needed at FIFO
  4's macro (203 ps of clock slew at the typical corner against 150 ps); no leaf of release 1.1's
  top is that far, so its layout is unchanged.
* No RTL change: synthesis, placement and repair at the period closed every path that lay within
  1.1 ns of its limit at 7.27 ns (plan, section Release 1.3: 160 MHz grade). The first of the
  three attempts that the plan allows met every limit.
* Sign-off configurations ``signoff/xe_tile_160.toml`` and ``signoff/xe_top_160.toml`` with the
  locked limits of the grade, a power goal of 76.8 mW, and all twelve bench faults of releases 1.1
  and 1.2, release 1.1's moved onto the patched RTL by make.
* Own checks on the grade's layouts (``make checks-160``, ``make check-targets-160``), the hand-off
  of release 1.3 beside release 1.2's (``build/handoff-1.3``), the bench at 6.25 ns in CI, and a
  check that every level's design file and constraints give the same period.

.. image:: images/xe_top_160.png
   :width: 600
   :alt: Routed xe_top_160 with the four grade tiles along the north edge and the SRAM rows below

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Item
     - Target
     - Release 1.2
     - Release 1.3
   * - ``clk`` period
     - 6.25 ns for the grade
     - 7.27 ns
     - 6.25 ns
   * - Top setup, func, slow / typical / fast
     - slack >= 0
     - +0.647 / +1.907 / +2.520 ns
     - +0.049 / +1.236 / +1.904 ns
   * - Top hold, fast corner, func and shift
     - slack >= 0
     - +0.094 ns
     - +0.090 ns
   * - Top setup in shift, slow
     - slack >= 0
     - +12.423 ns
     - +12.449 ns
   * - Tile setup, func, slow / typical / fast
     - slack >= 0
     - +1.371 / +1.533 / +1.625 ns
     - +1.422 / +1.575 / +1.646 ns
   * - Tile hold, fast corner
     - slack >= 0
     - +0.055 ns
     - +0.069 ns
   * - Power on the workload, typical corner
     - at most 76.8 mW
     - 63.60 mW (tile 11.60)
     - 72.40 mW (tile 13.29)
   * - Energy of the workload run
     - none set
     - 3,729 nJ in 8,064 cycles
     - 3,923 nJ in 8,669 cycles
   * - Static IR drop, whole run, top / tile
     - 2.0% / 1.0%
     - 0.077% / 0.048%
     - 0.088% / 0.060%
   * - Cells synthesized, top / tile
     - none set
     - 10,466 / 13,601
     - 10,760 / 15,481
   * - Tile utilization, routed
     - follows from the cell area
     - 58.0%
     - 60.4% (305,320 um2 of cells in 505,797 um2 of core)
   * - Mutants caught, top
     - 85% of 30, 70% of 20
     - 28, 18
     - 29, 18
   * - Coverage, top lines / branches
     - 90%
     - 99.7% / 99.0%
     - 99.7% / 99.0%
   * - Bench faults caught at the top
     - every one
     - 3 of 3
     - 12 of 12

The workload run takes more cycles at 6.25 ns because its ring phases are fixed in nanoseconds,
so its average power rises by less than 160 / 137.5 (plan, section Release 1.3, and review row 33).

Known limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The worst setup end of the top, ``ant_tvalid[7]`` into ``s_tready``, keeps +0.049 ns at the
  slow corner. An antenna input's budget is fixed at 2.9 ns, so this path took the whole 1.02 ns
  of the shorter period, and its margin rests on the port buffer and the sizing of the timing ECO.
* The grade tile holds 60.4% of its core, above the 58% of release 1.1, since synthesis for the
  shorter period adds 14% of cells in the kept outline.
* Release 1.2's known limits hold, the bench's among them.

What was run for release 1.3:

* The first layouts of both levels and the fix of the SRAM clock leaf (``grade-160-01``).
* Whole sign-off runs of ``xe_tile_160`` and ``xe_top_160`` with ``RECORD=1``: SIGNOFF PASS.
* The review of the grade's plan (review table rows 29 to 38) and the findings on release 1.2
  (rows 39 to 41).
* The own checks on the grade's layouts, its hand-off and the top's model check on its views, in
  the same build (``grade-160-01``).
* The strict antenna deck on the grade's top GDS and on release 1.2's ECO nets
  (``antenna-strict-03``), the power while the blocks stream (``power-stream-03``), and the worst
  path of each clock by mode and corner (``slack-by-clock-01``).
* CI from a fresh clone with release 1.3's bench at 6.25 ns: 10 of 10 steps in 1,334 s on a loaded
  machine (``ci-09``).
* ``make signoff`` from a fresh clone of commit e2bb062 (``make-signoff-06``): SIGNOFF PASS for
  all five levels, the grade's among them, with their records compared, every own check, both
  hand-offs and the tops' model checks, in 3 hours 12 minutes.

* The release runs of the sign-off command on both grade levels (``release-05``): SIGNOFF PASS,
  with the kit's extra DRC rules left out as for every release over 10,000 cells.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Check out commit e2bb062, make ``build/`` an empty folder and run ``make signoff``. It builds and
signs off releases 1.1 and 1.2 as before, then the grade's tile and top, runs the own checks on
every top and grade, and writes the hand-offs of releases 1.2 and 1.3 (``make-signoff-06``,
3 hours 12 minutes at eight threads). From a later commit on which ``make signoff`` builds release
1.4, ``make signoff-1.3`` builds the grade alone.

Release 1.2
-----------

Release 1.2 adds status bit 5, ``stall``, which tells the host that the dump stream's backpressure
has held a block's last set back, before a low ``ant_tready`` shows it upstream (interface
specification, section Status). It is an ECO of release 1.1's routed top, after its timing ECO.
The tile, every port and pin, the outline, the grid, the clocks, the constraints and the limits
are release 1.1's. The RTL and bench of release 1.1 are kept as they are, so that make still
rebuilds release 1.1's layout, and the change is a patch to each in ``eco/``. The design files
are those of commit 5bc739c, and every figure below comes from ``make signoff`` in a fresh
clone of it (``make-signoff-04`` in ``runs/``) unless another run is named. Later commits add only
documents, run records and release 1.2's top to ``make power-stream``.

What changed:

* RTL (``eco/rtl.patch``): the reader's sticky ``flag_stall``, set at every edge at which a block's
  last set waits because all seven dump slots are taken, a fourth copy of the flags' two-flop
  synchronizer, and bit 5 of the status load.
* Layout (``flow/xe_top/eco_stall.tcl``, ``make top-stall``): nine cells added and one removed on
  the routed top, each found by query, placed in fillers near its loads with no other cell moved,
  and 48 nets routed again. The new flops are scan flops in the chains of their own clocks: chain
  3 has 3,270 flops and chain 4 has 689.
* Bench (``eco/tb.patch``): the model gains the bit, and three runs are added (``stall``,
  ``stall_resets``, ``saved_lane0``), with three planted faults that they catch. The
  ``saved_lane0`` run reaches the case that release 1.1's bench could not (``tb/pending``).
* Sign-off configuration ``signoff/xe_top_stall.toml``, with the top's locked limits, a frozen
  table whose start is release 1.1's routed top, the power goal of release 1.1 and bounds on the
  ECO's figures.

.. image:: images/xe_top_stall_cells.png
   :width: 700
   :alt: Part of the routed top under the tile row, with the nine cells of the ECO marked

The ECO's cells lie under the tile row, between the reader and the ring's status registers, with
the ``and3`` of the dump collector's slot count to the east (``make image-stall``).

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Item
     - Target
     - Release 1.1
     - Release 1.2
   * - Cells added, removed, resized, moved
     - at most 13, 1, 0, 0
     - none
     - 9, 1, 0, 0
   * - Nets routed again
     - at most 120
     - none
     - 48
   * - ``clk`` setup, slow corner, func
     - slack >= 0
     - +0.647 ns
     - +0.647 ns
   * - Hold, fast corner, func and shift
     - slack >= 0
     - +0.094 ns
     - +0.094 ns
   * - Power on the workload, typical corner
     - at most 66.0 mW
     - 63.59 mW
     - 63.60 mW
   * - Static IR drop of the top, whole run
     - at most 2.0%
     - 0.077%
     - 0.077%
   * - Strict antenna deck, worst cumulative ratio
     - 200
     - 199.5
     - 199.5 (81.1 on the ECO's nets)
   * - Scan flops in the top with its tiles
     - none set
     - 13,769
     - 13,772

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The bench decides bit 5 from what it can see at the ports. It requires 1 only where a stall
  is certain and 0 only where none can have happened, and accepts either value in between, within
  three ``ring_clk`` periods of the flag changing, and right after ``rst_n`` unless the reset was
  low over two ``ring_clk`` edges. In the twelve runs every update edge got a required value. Two
  of its bounds, 64 cycles a skip round and 32 cycles to a block's first set, are margins over the
  RTL's idle-case figures, not figures of the specification.
* The ``saved_lane0`` run reaches its case only while blocks issue back to back. A change of the
  read schedule could stop it from reaching the case without the bench seeing it.
* The bench has twelve runs, as many as the sign-off command takes.
* The fill gate's reset term, and release 1.1's other limits, still hold.

What was run for release 1.2:

* ``make signoff`` from a fresh clone with an empty ``build/`` (``make-signoff-04``).
* The release run of the sign-off command on release 1.2's top (``release-04``): SIGNOFF PASS,
  with the kit's extra DRC rules left out as for every release over 10,000 cells.
* ``make checks-bad`` in the clone of ``make-signoff-04``: every own check failed on its bad input.
* CI from a fresh clone with an empty ``HOME``, with release 1.2's bench: 10 of 10 steps in 652 s
  (``ci-07``).
* The power and IR drop of every level while the blocks stream (``power-stream-02``): release
  1.2's top 140.27 mW and 0.172%, against the limit of 2.0%.
* The ECO's first runs and the review of its plan (``xe_top-stall-01``, review table rows 24 to
  28).
* The stricter antenna deck on release 1.2's top GDS (``antenna-strict-02``).

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Check out commit 5bc739c, make ``build/`` an empty folder and run ``make signoff``. It
builds release 1.1's tile and top, makes the ECO on the top, runs the sign-off command on all three
and writes the hand-off of release 1.2 (``make-signoff-04``). From a later commit on which ``make
signoff`` builds release 1.4, ``make signoff-1.2`` in a fresh clone builds releases 1.1 and 1.2
alone.

Release 1.1
-----------

Release 1.1 recovers power in the top's own logic. The design files are those of commit ebc2f3c,
with the RTL of release 1.1 frozen at commit 5228bd5. The tile, the outlines, the clocks, the port
budgets, the constraints and the limits are release 1.0's. Every figure below comes from
``make signoff`` in a fresh clone of commit ebc2f3c (``make-signoff-03`` in ``runs/``).

What changed:

* 55 clock gates in front of the top's registers that load seldom: the address, write data and
  read registers of the ten SRAM wrappers, the deskew FIFOs' fill and read pointers, packet counts
  and saved lane, and the output data register (plan, section Power). Synthesis drops their
  feedback multiplexers, so the top has 10,469 cells instead of 12,402.
* Before the top's clock tree is built, the layout flow copies each clock gate whose registers
  lie further apart than the tree builder's buffer reach, 73 copies of 34 gates, so that no gated
  subtree has to span an SRAM's pin row. Without them the tree came out 0.75 ns later than
  release 1.0's and the tile clock pins over the architecture's share (``xe_top-clock-01``).
* An assertion in each SRAM wrapper of the edge at which the read register loads, the edge after
  the macro's read (not the second, as release 1.1 took it; see release 1.6), and one in each FIFO
  for the saved lane. Two planted faults, the read register
  one edge early and one edge late, are caught by the workload run.
* A power goal of 66.0 mW on the workload in the top's sign-off configuration.
* ``make signoff`` compares both levels with ``runs/signoff.csv``. ``RECORD=1`` renews the
  figures, and ``make image-top`` the top's picture, so a build leaves the checkout unchanged.
* ``make top-power-placed`` estimates the placed top's power, and ``make power-stream`` measures
  both levels over the part of the workload in which the blocks stream.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 20 23 23

   * - Item
     - Target
     - Release 1.0
     - Release 1.1
   * - Power on the workload, typical corner
     - at most 66.0 mW (1.1)
     - 70.39 mW
     - 63.59 mW
   * - Tiles, SRAMs, the top's own cells
     - none set
     - 46.39, 2.29, 21.72 mW
     - 46.39, 2.30, 14.91 mW
   * - Power while the blocks stream
     - none set
     - 145.33 mW
     - 140.26 mW
   * - ``clk`` setup, slow corner
     - 7.27 ns, slack >= 0
     - tile +1.371 ns, top +0.175 ns
     - tile +1.371 ns, top +0.647 ns
   * - Hold, fast corner
     - slack >= 0
     - tile +0.055 ns, top +0.097 ns
     - tile +0.055 ns, top +0.094 ns
   * - Synthesized cells of the top
     - at most 24,000
     - 12,402
     - 10,469
   * - Clock insertion, ``clk`` to any flop, slow
     - at most 4.6 ns
     - 2.745 ns
     - 3.246 ns
   * - Skew between registers that talk to each other
     - at most 0.6 ns
     - 0.251 ns slow
     - 0.249 ns slow
   * - Static IR drop, top
     - 2.0%
     - 0.077%
     - 0.077%
   * - Views against the layout's own timing
     - within 100 ps
     - 0.030 ns at worst
     - 0.032 ns at worst
   * - Coverage of the top's RTL
     - 90% of lines and branches
     - 99.2% and 99.0%
     - 99.3% and 98.6%
   * - Mutants caught, top and tile
     - 85% of 30, 70% of 20
     - 27 and 17, 28 and 17
     - 28 and 18, 28 and 17
   * - Faults caught
     - every one listed
     - 7 of 7
     - 9 of 9
   * - DRC and LVS
     - clean
     - clean at both levels
     - clean at both levels

Release 1.0's figures come from ``make-signoff-01`` and, for the power split and the streaming
power, from ``xe_top-power-01``; release 1.1's streaming power comes from ``release-03``. The
die, the tile and its figures, the ring, throughput and the port budgets are release 1.0's.

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The workload run averages over loading the configuration, streaming 24 blocks and reading the
  status back, and samples stream in about 3,100 of its 8,064 cycles. While the blocks stream the
  block draws 140.3 mW (release 1.0: 145.3 mW), with each tile at 26.1 mW (``make power-stream``,
  ``release-03``).
* The top's clock tree reaches the registers about 0.53 ns later than release 1.0's on average,
  after the clock gate copies took back 0.22 ns of it. The tile clock pins stand at 1.883 to
  1.904 ns at the slow corner, at the architecture's 1.9 ns share of the insertion, two of them 2
  and 4 ps over. The 4.6 ns limit holds with the frozen tile's own 1.2 ns, but a tile that used
  its whole 2.7 ns would not quite fit. The rest of the lateness was not traced to one sink
  (``xe_top-clock-01``).
* No bench run reaches the one case in which the saved lane on lane 0's clock could differ from the
  register it replaced (``tb/pending``). A copy of the RTL with the saved lane on lane 1's clock
  passes every run, and a directed case needs a change to the locked testbench.
* The fill gate of each deskew FIFO also opens while ``rst_n`` is low (``new_word | ~rst_n``), a
  term that no test needs. The asynchronous reset clears ``fill`` without a clock, and a copy of
  the RTL without the term passes the four-state check on the RTL and on its synthesized netlist,
  every bench run in four states and from zeros, and the sign-off command's gate-level simulation
  of that netlist from three random starts and from ones, whose flop models take one edge at time
  zero so that a reset low from the start acts. Only the bench from a random two-state start in
  the simulator, which no check runs, shows what the term is for: the reset synchronizer's output
  can then start low and never fall, so ``fill`` keeps its start value and ``read_behind_fill``
  fires right after reset (two starts of three).
* Release 1.0's other limits below still hold.

What was run for release 1.1:

* ``make signoff`` from a fresh clone with an empty ``build/``, which compared both levels with
  their recorded figures (``make-signoff-03``), and ``make checks-bad`` in the same clone, in
  which every own check failed on its bad input.
* The release runs of the sign-off command on the same build (``release-03``): SIGNOFF PASS at both
  levels, with 590 of the deck's 862 DRC rules as in release 1.0, and the power of both levels
  while the blocks stream.
* CI from a fresh clone with an empty ``HOME``, with coverage and mutants: 10 of 10 steps in
  878 s (``ci-06``).
* The placed and routed power of each step (``xe_top-power-01`` for the clock gates,
  ``xe_top-clock-01`` for the copies).
* The same runs on release 1.1 before the clock gate copies, commit 7d6039b (``make-signoff-02``,
  ``release-02``, ``ci-05``), which also passed.
* The static IR drop of both levels while the blocks stream, after the release (``make
  power-stream``, ``power-stream-01``): 0.088% in the tile and 0.172% in the top, against 1.0% and
  2.0%.
* The stricter antenna deck of release 1.0, after the release, on the same GDS of the top
  (``make antenna-strict``, ``antenna-strict-01``): no marker, and a worst cumulative ratio of
  199.5 against the limit of 200.


Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Check out commit ebc2f3c (or a57e4fa, which adds only documents and run records), make ``build/``
an empty folder and run ``make signoff``. Its records are ``make-signoff-03``, ``release-03`` and
``ci-06``. From release 1.2's commits, ``make signoff`` also builds release 1.1's layouts, byte for
byte (``make-signoff-04``), as the start of the ECO, and ``make handoff HANDOFF_RELEASE=1.1``
collects release 1.1's views into ``build/handoff-1.1``.


Release 1.0
-----------

Release 1.0 of Nkhotakota-XE is ``xe_top`` as a hard block for chip integration: the top with four
hardened ``xe_tile`` and ten SRAMs of the kit, in IHP SG13G2, for 137.5 MHz. Its design files are
those of commit e29883f, with the RTL frozen at commit d818f14, and the commits up to 423a1c3 add
documents and run records only. Both levels give SIGNOFF PASS from a clean
checkout, in the whole runs of ``make signoff`` and in the release runs of the sign-off command
(``signoff run --release``), and every check of the project's own passes on the final layouts.

What it contains:

* The RTL of both levels, the testbench with its reference model, the constraints of both modes and
  the layout flow of both levels, all in the repository.
* The hand-off views that ``make handoff`` builds in ``build/handoff`` from the databases that
  sign-off judged, listed with their sizes and SHA-256 sums in its ``manifest.txt``: GDS, abstract,
  Liberty at three corners, netlists, parasitics at three corners, the constraints of both modes and
  the pin order, for the top and for the tile. The integration notes say how to use them.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure comes from ``make signoff`` in a fresh clone of commit cda9395 (``make-signoff-01`` in
``runs/``). The one later change to a layout input, in the top's scan stitching, leaves the top's
routed database, netlist, parasitics and GDS the same byte for byte (``release-01``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Target
     - Release 1.0
   * - ``clk`` setup, slow corner
     - 7.27 ns, slack >= 0
     - tile +1.371 ns, top +0.175 ns
   * - Hold, fast corner
     - slack >= 0
     - tile +0.055 ns, top +0.097 ns
   * - ``ring_clk`` and scan shift
     - 40 ns
     - met in both modes at every corner
   * - Throughput
     - 1.0 sample set a cycle
     - 1.0 on the sustained workload
   * - Clock insertion, ``clk`` to any flop, slow
     - at most 4.6 ns
     - 2.745 ns
   * - Clock insertion inside a tile, slow
     - at most 2.7 ns
     - 1.203 ns
   * - Skew between registers that talk to each other
     - at most 0.6 ns
     - 0.251 ns slow, 0.141 ns typical, 0.078 ns fast
   * - Static IR drop
     - 1.0% in a tile, 2.0% in the top
     - 0.048% and 0.077%
   * - Tile utilization, channels between tiles
     - 58%, at most 30 um
     - 58.0%, 29.76 um
   * - Die
     - tile 519,325 um2, top 4,193,860 um2
     - 512.64 x 1,013.04 um and 2,450.40 x 1,711.50 um, exactly these
   * - Views against the layout's own timing
     - within 100 ps at every corner
     - tile in the top 0.030 ns, tile alone 0.001 ns, top 0.006 ns
   * - Coverage of the RTL
     - 90% of lines and branches
     - top 99.2% and 99.0%, tile 100% and 97.4%
   * - Mutants caught
     - 85% of 30, 70% of 20 in control logic
     - top 27 and 17, tile 28 and 17
   * - Power on the workload, typical corner
     - none set
     - 70.4 mW: tiles 46.4 mW, SRAMs 2.3 mW, the top's own cells 21.7 mW
   * - DRC and LVS
     - clean
     - clean at both levels

What was run
~~~~~~~~~~~~

* Sign-off, whole, at both levels from a clean clone (``make signoff``), and again with the release
  bars (``signoff run --release``).
* The project's own checks on the final layouts: scan shift through all five chains at both levels,
  four-state reset on the RTL and the synthesized netlists, flat timing against the tile's views at
  three corners, the tile's and the top's model checks, clock insertion and skew across the levels,
  the reach of the ``header_busy`` run, and the floorplan and scan targets. Each of them fails on
  its bad input (``make checks-bad``).
* CI from a fresh clone with an empty ``HOME`` (``.ci/run``), with coverage and mutants: 10 of 10
  steps in 1,178 s (``ci-04``).
* A stricter copy of the kit's antenna deck, in which a diode protects only its own net, on the
  top's final GDS with the tiles: no marker (``release-01``).
* ``make handoff`` again at commit e29883f with a clean tree: the same 26 files, byte for byte.

What was not run
~~~~~~~~~~~~~~~~

* Metal density, which the DRC deck leaves out at both levels. The release runs also leave out the
  kit's extra DRC rules (590 of 862 rules); the whole runs of ``make signoff`` ran all 862.
* DRC and LVS inside the SRAMs, which are the kit's own. The top's runs take them, and the tiles,
  as black boxes; each tile passed DRC and LVS in its own run.
* Dynamic IR drop and electromigration. The IR-drop figures are static, with ideal supplies at the
  block's pins.
* Timing with a chip-level clock tree or with real board loads: the port budgets assume a
  ``sg13g2_buf_4`` driver and a 10 fF load.
* ATPG. The scan chains are shifted in simulation only.

Known limits
~~~~~~~~~~~~

* The top's Liberty views cover func mode only. Shift mode is given by its constraints and
  the netlist with parasitics.
* The reset arcs of the top's views are raised by a single offset per clock for the clock latency
  that flat timing counts and the model writer leaves out. The offset is exact at zero input slew,
  and the top's model check compares those two ports with the same flat timing it was taken from.
* The abstract blocks every layer over the whole outline.
* Power leaves out glitches, since the activity comes from a simulation without cell delays, and the
  SRAMs' share rests on the kit's Liberty at the typical corner.
* Two deliberate faults of the reader are caught first by RTL assertions. With assertions compiled
  out, the bench catches them only through its watchdog.
* The ``header_busy`` run reaches a deferred search after a block has ended only for sets 0 to 3
  cycles behind it. ``make check-reach`` fails if the run stops reaching it, but it runs in
  ``make checks``, not in CI.
* The tile's RTL keeps clock-gated registers with an asynchronous reset. Gate-level simulation
  passes from random starts.

Open items
~~~~~~~~~~

None. The list of open items was empty.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Check out commit e29883f (or 423a1c3, which adds only documents), make ``build/`` an empty folder
and run ``make signoff``. Its records are ``make-signoff-01`` (the whole build and sign-off),
``release-01`` (the release runs, the byte-for-byte rebuild of the top and the hand-off folder) and
``ci-04`` in ``runs/``. The correction of its power split is in ``make-signoff-01`` and
``xe_top-power-01``.
