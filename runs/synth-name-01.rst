Synthesis by level name 01
==========================

Release 1.4 found that synthesis of the tile's RTL under the level name ``xe_tile_spare`` gave
15,503 cells where ``xe_tile`` gives 13,601, close to the 160 MHz grade's 15,481, and copied
release 1.2's netlists into the spare levels instead. This record finds the cause. The runs were
made on 2026-12-22 with the synthesis script and settings of commit ef0d02c, four threads, each
into a scratch folder, so that no build was changed.

Cause
-----

Synthesis reads one constraint file, ``SYNTH_SDC``, which the flow takes from the level's own
folder (``constraints/LEVEL/func.sdc``) unless the level names another. The synthesis tool lets a
constraint file read only files in its own folder, and ``constraints/xe_tile_spare/func.sdc``
creates release 1.2's clock and then sources ``constraints/xe_tile/common.sdc`` from another
folder. That line is refused with a warning, and the tile is synthesized with its clock but
without the port budgets, the uncertainty and the exceptions of ``common.sdc``::

    Warning: [SDC-002] constraints/xe_tile_spare/func.sdc:11: couldn't read
             "constraints/xe_tile/common.sdc": no such file in the folders that may be read
    Warning: [SDC-006] 259 port bits have no input or output delay

The synthesis log then estimates the worst path at 2.54 ns at 7.27 ns, against 3.66 ns with
``common.sdc`` read, and the tile's speed goal maps for it, which gives about 1,900 more cells. The
layout flow follows the ``source`` line, so the layouts of every level were placed, routed and
timed with their full constraints.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 35 12 13

   * - Level name and files
     - Constraint file read by synthesis
     - Cells
     - Warning
   * - ``xe_tile_spare``, ``build/eco`` copies
     - ``constraints/xe_tile_spare/func.sdc``
     - 15,503
     - SDC-002
   * - ``xe_tile``, ``rtl/``
     - ``constraints/xe_tile_spare/func.sdc``
     - 15,503
     - SDC-002
   * - ``xe_tile_spare``, ``build/eco`` copies
     - ``constraints/xe_tile/func.sdc``
     - 13,601
     - none
   * - ``xe_tile_160`` as built in release 1.3
     - ``constraints/xe_tile_160/func.sdc``
     - 15,481
     - SDC-002
   * - ``xe_tile_160`` with ``common.sdc`` readable
     - ``constraints/xe_tile_160/func.sdc``
     - 13,621
     - none
   * - ``xe_top_spare``
     - ``constraints/xe_top_spare/func.sdc``
     - 10,705
     - SDC-002
   * - ``xe_top_spare``
     - ``constraints/xe_top/func.sdc``
     - 10,466
     - none

The third and the last rows are byte for byte the netlists of ``xe_tile`` and ``xe_top_stall``,
under the spare level's name and output folder, so neither the level name nor its output folder
enters the result. The second row shows that the RTL files (``rtl/`` or the identical tile files in
``build/eco/rtl``) do not either. Each run took 4 to 9 s.

Fix
---

The spare levels and release 1.5's reference synthesis (``xe_top_clear``) now give synthesis the
release's shared ``func.sdc`` (``constraints/xe_tile/func.sdc``, ``constraints/xe_top/func.sdc``),
which creates the same clocks and sources ``common.sdc`` from its own folder, while the layout keeps
each level's own constraints. With that setting and the copy of release 1.2's netlists switched off,
the make rule gave netlists byte for byte equal to the copies (13,601 and 10,466 cells) with no
warning. Synthesis of one RTL with one set of constraints therefore gives one netlist under any
level name. The spare levels still copy release 1.2's netlists, so that release 1.4's layout inputs
keep their stamps, and the inputs stamps of ``xe_tile``, ``xe_top``, ``xe_top_stall``,
``xe_tile_160`` and ``xe_top_160`` are unchanged by the setting. Release 1.5's reference takes
10,517 cells with it, 10,702 without.

Left as it is
-------------

Release 1.3's grade levels were synthesized without their shared constraints (``xe_tile_160``
15,481 cells, ``xe_top_160`` with the same warning). Released levels keep their netlists, so the
grade is not synthesized again. It passed sign-off with its full constraints in layout, and its
placed utilization projection (60.8%) already reflects the larger netlist. A guard that fails
synthesis on SDC-002 would protect every level, but it changes every level's stamp and the grade's
netlists, so it belongs with a new release.

Not checked: which lines of ``common.sdc`` account for the extra cells one by one.
