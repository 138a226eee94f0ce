Fix 02
======

Release 1.6's open items, in the dev build on a machine with an empty ``build/``, from 16:45 to
17:45 UTC on 2026-12-23, and the earlier releases' layouts at the end from 19:10 to 19:16: the
tiles' ``ring_rst_n`` pins timed as the ``ring_clk`` path that they now are, new layouts of both
tops, and every own check of both tops. Working tree of the commits ea3d0ad to 75f69f4; six to
eight threads a layout (the layouts do not depend on the count: the tiles' DEFs matched across
counts), four a check. The whole sign-off runs are those of ``make-signoff-23``, in a fresh clone.

Cause at the tiles' ``ring_rst_n`` pins
---------------------------------------

Release 1.6's tops drive each tile's ``ring_rst_n`` from ``ring_rst_edge_q`` on ``ring_clk``. The
top's shared constraints still bounded the tiles' reset pins by half a ``clk`` period, and the
tiles' views still took the pin as a raw reset under that bound, with the tile's ``ring_clk``
latency to its synchronizer (0.435 ns slow, 0.283 typical, 0.199 fast at the spare tile) added back
to the pin's setup arc and no hold arc. The run on views therefore ended the path at the tile pin
under the bound (2.26 ns of slack), while the flat run, where the bound names a hierarchical pin,
timed it to the synchronizer against the next ``ring_clk`` edge (38.3 ns). The views' latency
correction also made them 0.43 ns more pessimistic than flat timing for that path.

Change:

* ``constraints/xe_top/common.sdc`` bounds only the tiles' ``rst_n`` pins where a level sets
  ``tile_ring_reset`` to ``clocked`` (both release 1.6 levels in functional mode); other levels and
  the shift mode are as before.
* The tiles' release 1.6 views (``views-1.6``) are written from the same routed tile with
  ``constraints/fix/tile_ring_reset.sdc`` read after its constraints: ``ring_rst_n`` a ``ring_clk``
  input with half the ring period on each side, its exceptions dropped, recovery and removal arcs,
  no latency correction. Setup arc at the slow corner, smallest index: -0.040 ns (release 1.4's
  view: +0.394 ns); a hold arc of +0.137 ns is added. Abstract, GDS and parasitics are copied from
  the tile's views.

The first try put the file under ``constraints/xe_tile``, whose files are inputs of the tile's
synthesis and layout stamps, so the spare tile was laid out again; the file moved to
``constraints/fix``. The tiles' DEFs are those of their releases: spare tile ``931f8689e5422804``
(as ``make-signoff-18``), 160 MHz tile ``16458fd7ff965596``, and sign-off's exports of both equal
the flow's.

New layouts
-----------

Both tops were laid out again on the new views and constraints (``eco-top-fix``,
``eco-top-fix-160``). DEF checksums (SHA-256 without the first line, first 16 digits)::

    xe_top_fix       base f26fdfb168d2f2a6   eco a040181bb624e4c1
    xe_top_fix_160   base 5d9c7fe4cc1a40e4   eco 05b17ed271cc1561

The spare stage of the 137.5 MHz top: cover 162.4 um from the unit centres (164.9 um from the
farthest registers), 168.5 um after the clusters were placed legally, the largest move 19.9 um
(cluster 13); release 1.6's first layout had 182.9 and 226.3 um, its cluster 08 moved 74.6 um.

At 160 MHz the first ECO left sign-off's slack at -0.043 ns (slow, func): ``ant_tlast[2]`` to
``u_front.g_fifo[2].u_fifo.s_tready``. The ECO's setup repair had left that path at +0.108 ns; after
its repairs the ECO restores a buffer on each port whose buffer a repair folded into a gate, and
the restored ``port_buffer9392`` (``buf_4``, 0.18 ns) was on it. A second try that only kept the
setup margin in the hold repair (``repair_timing -hold -setup_margin 0.1``) gave the same layout
and the same -0.043 ns, so it was dropped. The third, kept: at that level the ECO repairs setup and
hold again after the port buffers, with them held (``ECO_REPAIR_AFTER_PORT_BUFFERS``; 7 buffers
restored, then 63 cells resized and 421 buffers added, +0.2% area, the repair's own slack +0.045
ns). Sign-off's ``slack`` with ``--only`` then gave +0.0124 ns setup and +0.0882 ns hold; the worst
path is the same, through a 0.64 ns hold delay cell that the base flow put on ``ant_tlast[2]``'s
trunk.

Own checks in the dev build
---------------------------

With sign-off's extraction (``--only parasitics``) of the four layouts:

* ``checks-fix``: every item passed: four-state RTL and netlist (21 of 21 each), scan shift (5 chains,
  13,981 flops), flat timing, clock insertion, reach, break cases (3), outline, ring delay and its
  bad inputs, four-state bad input, and the new ``check-flat-timing-bad-fix``.
* ``checks-fix-160``: every item passed (scan shift 13,773 flops).
* Flat timing against the views, worst difference: 137.5 MHz 0.032 / 0.016 / 0.010 ns (slow / typ
  / fast), 160 MHz 0.027 / 0.014 / 0.007 ns. At ``u_tile0/ring_rst_n``, 137.5 MHz, setup and hold
  slack flat against views (ns)::

      slow   37.7746 / 1.6327   37.7759 / 1.6312
      typ    38.5653 / 0.9625   38.5667 / 0.9610
      fast   39.0142 / 0.5846   39.0155 / 0.5832

* ``check-flat-timing-bad-fix`` (release 1.4's tile views, slow corner) failed as intended: setup
  0.434 ns over the limit at all four tiles' ``ring_rst_n``, hold on one side only.
* Clock insertion, slow: 137.5 MHz 4.016 ns to any flop, 1.292 to 1.305 ns in a tile, skew 0.226 /
  0.140 / 0.105 ns; 160 MHz 3.641 ns, 1.145 to 1.149 ns, skew 0.257 / 0.146 / 0.086 ns.
* Hand-offs 1.6 and 1.6-160 (28 and 26 files) and the top model checks: 0.007 / 0.005 / 0.002 ns
  and 0.007 / 0.003 / 0.001 ns; at the 160 MHz top's ``ring_rst_n`` port flat and model agree to
  0.000 ns (2.833, 2.947, 3.006 ns). Why the earlier layout's model check differed there by 0.245 ns
  was not traced.
* ``make spare-report-fix``: 6 of 6 items; worst register ``u_dump_lsb.write_data_q[6]`` 172.6 um from
  ``spare_22`` (bound 200), mean 85.7 um; routing room at least 2.5 horizontal tracks (``spare_19``),
  6.6 vertical (``spare_13``); share 2.09%.
* ``check-sram-read-cycles``: both levels pass.
* OpenSTA (``sta``) on sign-off's slow extraction with each level's functional constraints and the
  tiles' release 1.6 views, the worst path from each SRAM clock pin (ns)::

      SRAM        xe_top_fix   xe_top_fix_160
      dump_lsb      +1.518        +0.570
      dump_usb      +1.397        +0.476
      fifo 0        +1.223        +0.497
      fifo 1        +1.270        +0.667
      fifo 2        +1.063        +0.535
      fifo 3        +1.031        +0.200
      fifo 4        +1.374        +0.680
      fifo 5        +0.930        +0.701
      fifo 6        +1.060        +0.708
      fifo 7        +1.224        +0.536

Earlier releases' layouts
-------------------------

The shared files that release 1.6 changed (``common.sdc``, the tile's views script, the top's ECO
script and make rules) keep their earlier behaviour where a level does not set the new settings.
After the change, release 1.4's and release 1.3's tops were laid out again in the dev build on the
tiles' views as the changed script writes them (``make eco-top-spare``, ``make eco-top-160``, the
ECO stage redone since its script changed) and gave the recorded DEF checksums: release 1.4's top
base ``23a6ee6582481aa1``, after the ECO ``7712b553998b7ee0``; release 1.3's top ``1a02625cac87f18e``
and ``a906723122155219``. No sign-off of those levels was run.
