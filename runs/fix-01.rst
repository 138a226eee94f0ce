Fix 01
======

Release 1.6's change and its layouts, ``xe_top_fix`` (137.5 MHz, around release 1.4's spare tile)
and ``xe_top_fix_160`` (160 MHz, around release 1.3's tile), in the dev build, from 06:02 to 07:48
UTC on 2026-12-23, with the working tree of the commits from d0821ba to 5622c76, seven threads a
layout and eight for sign-off. The whole sign-off runs of both tops and their tiles are those of
``make-signoff-22``, in a fresh clone. The build first made release 1.4's and release 1.3's tiles and tops from a clean
state, and their top DEFs had the checksums recorded for those releases (``make-signoff-18``: base
``23a6ee6582481aa1``, after the ECO ``7712b553998b7ee0``; release 1.3's top ``1a02625cac87f18e`` and
``a906723122155219``).

The faults in the released tops
-------------------------------

SRAM reads. OpenSTA on the released tops after their timing ECO, with the flow's own extraction
(``6_final.spef``) and the slow corner, the constraints without the two-cycle exception, gave the
worst path from each SRAM clock pin (ns)::

    SRAM        release 1.4 top (base of 1.5)   release 1.3 top (160 MHz)
    dump_lsb            +0.500                        -0.709
    dump_usb            -0.162                        -1.098
    fifo 0              +0.614                        -0.485
    fifo 1              +0.827                        -0.448
    fifo 2              +0.776                        -0.194
    fifo 3              +0.727                        -0.936
    fifo 4              +1.074                        -0.818
    fifo 5              +0.570                        -1.053
    fifo 6              +0.745                        -0.818
    fifo 7              +0.869                        -0.842

On release 1.3's worst path the macro's clock came 0.29 ns after its read register's (2.832 against
2.543 ns), the output crossed 0.31 pF through a ``buf_2`` (0.89 ns), and the register's setup was
0.56 ns at a 1.0 ns slew. Release 1.5's metal-only fix routed 17 nets near the reader's flags and
none of these paths; its top was not timed here.

Ring reset. The bench's new case (``ring_reset_update``) on copies of the RTL, seed 12, at 7.27 and
6.25 ns (the 160 MHz grade's RTL is release 1.3's)::

    RTL                         zero delay                        2 ns a tile pass-through
    release 1.5 / 1.3           FAIL: block of B's L never dumped  FAIL: block word 36 on, 17 words
    release 1.6 (both grades)   PASS                               PASS

With the delays, the first wrong word is word 36, baseline 18's, in the first three rounds (falls
2.0 to 3.0 ns before the edge); the round with the fall 2.5 ns after the edge passes. At zero delay
the old RTL refuses the edge in every segment, and only the new case's block on B shows it.

Header check. ``reset_pulse`` (300 ps ``rst_n`` pulses one to six cycles after the last TLAST of an
aligned block of L = 256) on release 1.5's and 1.3's RTL: ``header_timing`` fires in all eight
FIFOs, 16 times, and the simulator exits 1; on release 1.6's RTL it passes at both periods.

Checks of the change
--------------------

* ``make check-sram-read-cycles``: its first version passed on release 1.5's constraints, since the
  timer writes the exception over eleven lines and the script read line by line. It now joins the
  lines, and ``check-sram-read-cycles-bad`` fails on ``xe_top_clear`` and ``xe_top_160`` (two
  exceptions each); both release 1.6 levels pass (7 exceptions, none at an SRAM clock pin).
* The six faults of ``tests/cases/fix`` in the simulator on both grades: ``read_gate_early`` and
  ``read_gate_late`` fail ``workload``, ``ring_cleared_by_rst_n`` fails ``resets``, ``ring_open_late``
  and ``tile_ring_reset_raw`` fail ``ring_release``, and ``header_timing_past`` fails ``resets`` on
  the assertion.
* The four-state check failed on release 1.6's RTL: each tile's ``ring_out`` was unknown at the 4
  edges before the first ``ring_clk`` edge, since the tiles now take the ring reset from a register
  that has no value before that edge. Under ``RING_RESET_AT_EDGE`` the tiles' ring outputs are
  checked from that edge, every other output from the first; release 1.6's RTL and netlists then
  pass at both grades, release 1.5's RTL passes as before without the define, and
  ``check-four-state-bad-fix`` fails on a tile ring segment without reset.
* Release 1.4's and release 1.3's tops were laid out again after ``common.sdc`` and
  ``cts_repair.tcl`` changed (the two-cycle exception under a condition, the read gate leaf as an
  option): both restarted at the floorplan and gave the DEF checksums above.

Layouts
-------

First layouts, with the exception dropped and nothing else changed (the flow's own extraction,
before the ECO): the SRAM paths had at least +0.781 ns at 137.5 MHz, and -0.119 ns (dump_usb),
-0.078 (fifo 3) and -0.017 (fifo 5) at 160 MHz, where the read registers already sat at the macros
and the macros were clocked 0.41 ns after them. At 160 MHz the timing ECO, on sign-off's
parasitics, took the worst path from -0.625 to -0.291 ns, on the empty FIFOs' term into the Walsh
index gate, and stopped: the tool priced 1% of the period at 1.7% of area with 192% of the cells'
area free. ``signoff --only slack`` on both ECO layouts also failed ``ring_rst_n`` to ``ring_out`` in
shift mode (-3.35 and -4.28 ns), since the first ``ring_out`` mask let the pin through in test mode.

Second layouts, with the mask in functional mode only, each SRAM clock pin on its read gate's leaf,
and the grade's repairs at 20 times the area per period: the ECO took 137.5 MHz from -0.347 ns and
160 MHz from -0.630 ns to no violation (setup margin 0.4 and 0.1 ns). ``signoff --only slack``::

    xe_top_fix       setup +0.3821 ns   hold +0.0883 ns   45 of 45 items
    xe_top_fix_160   setup +0.175 ns    hold +0.0865 ns   45 of 45 items

and OpenSTA on sign-off's slow extraction, the worst path from each SRAM clock pin (ns)::

    SRAM        xe_top_fix   xe_top_fix_160
    dump_lsb      +1.121        +0.360
    dump_usb      +0.934        +0.272
    fifo 0        +1.139        +0.625
    fifo 1        +0.971        +0.439
    fifo 2        +1.160        +0.358
    fifo 3        +1.369        +0.254
    fifo 4        +0.577        +0.512
    fifo 5        +0.785        +0.432
    fifo 6        +1.001        +0.397
    fifo 7        +0.852        +0.505

On the worst, the macro's clock comes 0.03 ns before its read register's at 137.5 MHz (2.642
against 2.670 ns, 0.08 ns of wire) and 0.11 ns after it at 160 MHz (2.766 against 2.653 ns, 0.004 ns
of wire).

Spare report of the 137.5 MHz top
---------------------------------

``make spare-report-fix`` fails two of its six items::

    PASS  clusters:      24 clusters, 480 spare cells, 24 complete
    FAIL  distance:      worst u_front.g_fifo\[5\].u_fifo.u_sram.read_data\[21\]$_DFF_P_ at 1002.48 406.35,
                         214.1 um from spare_10; mean 86.5 um, 95th percentile 149.2 um over 3173
                         registers, 5 beyond the limit of 200 um
    PASS  share:         2.10% (7141 of 340817 um2 of cells), limits 1.5% to 2.5%
    FAIL  routing room:  least 1.4 horizontal at spare_10; 1 below 2.0: spare_10

The spare stage's cover had 182.9 um before its clusters were placed legally and 226.3 um after:
cluster 08's centre fell between the SRAM rows and its nearest legal place was 74.6 um away. Two
tries in a scratch clone, kept out of the tree: 25 clusters (cover 164.8 um, 219.8 um at the end,
routing room passing) and a legal place chosen for the registers that the cluster serves rather
than for its centre (226.3 um). Neither met the bound, so release 1.6 keeps release 1.4's spare
stage and lists the two misses.

Whole sign-off in the dev build
-------------------------------

``make signoff-top-fix RECORD=1`` in the dev build passed every check up to ``equiv``, ``routing``,
``bench``, ``coverage``, ``gatesim``, ``mutants``, ``macros`` and ``power``, and ended ``lvs`` with an
error: ``inside/xe_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give
its gds and sign that off first``, since the dev build had not run the tile's sign-off. The run was
stopped in its DRC step, and the whole runs of both tiles and both tops were made in a fresh clone
in the order that ``make signoff`` takes (``make-signoff-22``).
