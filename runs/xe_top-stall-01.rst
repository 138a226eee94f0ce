xe_top stall 01
===============

The first runs of release 1.2's ECO (``flow/xe_top/eco_stall.tcl``) on release 1.1's routed top
after its timing ECO, the layout of ``make-signoff-03``, in a working checkout whose ``build/`` held
that run's build. Each ECO run was ``make top-stall-run`` at eight threads, about a minute from the
extraction of the start database to the written GDS, followed by sign-off runs with ``--only`` on
``signoff/xe_top_stall.toml``. The script of commit 3e6916c is that of the third run.

Runs
----

The first ECO run wrote a netlist in which two new cells had the names of two new nets
(``eco_stall_last_load``, ``eco_stall_slots_full``), and the sign-off command's netlist reader
stopped on them, so structure, crossings and frozen could not run. The cells were renamed.

The second run passed structure and crossings, and the frozen check failed only on its own
exception ``FILLER_*``, which matched no change: the check counts no fillers. The parasitics check
found 9 of 18,558 loaded nets with no or partial parasitics at every corner, all of them nets of the
new synchronizer flops::

    fail slow_1p08V_125C: 9 of 18558 loaded nets have no or partial parasitics (unrouted or open?):
    clknet_leaf_16_ring_clk, g_flag_sync[3].u_sync.stage1, g_flag_sync[3].u_sync.stage2,
    g_flag_sync\[2\].u_sync.stage2, net4200 and 4 more

The database holds the names of the synthesized generate loop with escaped brackets
(``g_flag_sync\[2\].u_sync.stage2``), and the script had made the new flops and nets without the
escape, so the extraction wrote them in another form. The review of the ECO plan found the same
case (review table, row 24), with the filler exception (row 26), the and2's five empty sites
(row 28), the missing bench patch (row 25) and the missing own checks (row 27). The script now
derives the new names from ``g_flag_sync[2]``'s and fills the and2's sites again, and the
exception names only the and2.

The third run passed every check that was run on it: structure, placement, crossings, equiv,
electrical, parasitics, slack, frozen and routing, then lock, size, grid, antenna, corners, rtl,
macros, clocks, constrained, exceptions, sdc, power, ir, lvs, drc and levels. The bench and its
faults were run on the patch of the bench separately.

What the ECO did
----------------

::

    eco: clknet_leaf_12_ring_clk has 8 loads, the new CLK goes on clknet_leaf_16_ring_clk
    eco: net5229 has 8 loads, the new RESET_B goes on net5230
    eco: net4355 has 8 loads, the new SCE goes on net4200
    eco: 35 nets to route again

The leaf, reset net and test-enable net of ``g_flag_sync[2]`` were full, so the synchronizer's
flops went on the nearest nets of the same trees with room. ``flag_stall`` took the nets of
``flag_overflow``. The nine cells went into filler runs 1.3 to 33 um from their targets, the
``and3`` of ``occupied`` next to the dump collector at (1,898, 624) um and the rest between the
reader and the ring's status registers around (1,220 to 1,390, 580 to 660) um
(``doc/images/xe_top_stall_cells.png``). The router took up 13 nets beyond the 35 that the script
opened, and reported no violation and no antenna fault.

====================  ========  ===========
Frozen figure         Bound     Third run
====================  ========  ===========
``cells_added``       13        9
``cells_removed``     1         1
``cells_moved``       0         0
``cells_resized``     0         0
``nets_rerouted``     120       48
====================  ========  ===========

Hold at the fast corner on the new ends, before routing with no wire on the new nets, was 0.156 ns
at the least (the synchronizer's first scan input), so no delay cell was added. After routing and
extraction, the review read 0.144 to 0.351 ns on the same ends.

Slack before and after
----------------------

======================  =====================  ====================
Mode, corner            Release 1.1            Third run
                        (``make-signoff-03``)
======================  =====================  ====================
func, slow              +0.647 / +0.259 ns     +0.647 / +0.259 ns
func, typical           +1.907 / +0.164 ns     +1.907 / +0.164 ns
func, fast              +2.520 / +0.094 ns     +2.520 / +0.094 ns
shift, slow             +12.423 / +0.259 ns    +12.423 / +0.259 ns
shift, typical          +15.353 / +0.164 ns    +15.353 / +0.164 ns
shift, fast             +17.018 / +0.094 ns    +17.018 / +0.094 ns
======================  =====================  ====================

Setup and hold are given as setup / hold. No worst path moved. Power on the workload was
63.604 mW against release 1.1's 63.594 mW.

With the bench patch in place (commit 68c47b4), a whole run of ``signoff/xe_top_stall.toml`` with
``--record`` on the third run's layout gave::

    SIGNOFF PASS xe_top_stall: 32 passed; not applicable: rebuilt, record

in 22 minutes at eight threads, with coverage 99.7% of lines and 99.0% of branches, mutants 93.3%
(90.0% in control), the three planted faults caught, and the ECO's goals met. Its 16 figures are
release 1.2's rows of ``runs/signoff.csv`` (commit 5bc739c), which ``make-signoff-04`` compares.
