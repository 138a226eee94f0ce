Clear 01
========

Release 1.5's metal-only fix (``xe_top_clear``) on release 1.4's routed top after its timing ECO,
in the dev build that holds ``spare-base-01``'s layouts (byte for byte those of ``make-signoff-11``),
made and measured from 05:03 to 06:37 UTC on 2026-12-22 with the commits from f7d74f9 to c1de6e0,
four threads for the fix and eight for sign-off. The whole sign-off of the fixed top from a fresh
clone is ``make-signoff-12``; this record keeps the fix's own steps, its partial sign-off runs and
the measurements that compare it with release 1.4.

Query and edit
--------------

``make top-clear`` runs ``flow/spare/eco_metal.tcl`` with ``ECO_KIND=clear`` in four sessions of the
layout tool. The query found the apply term, the flags' hold inputs and the spares::

    eco_metal: apply term _07716_ from _14844_ (sg13g2_a21oi_1), low in the cycle of an apply,
               reaches 9 registers of u_front.u_reader.active_length*
    eco_metal: 40 and2 or mux2 with a low input, 47 nand2 and 47 inverters unused
    eco_metal: u_front.u_reader.flag_align holds through _15427_/B1, takes spare_13_nand1 and
               spare_13_inv0, 136.0 um of wire, farthest 59.8 um
    eco_metal: u_front.u_reader.flag_length holds through _15428_/B1, takes spare_13_nand0 and
               spare_13_inv1, 105.4 um of wire, farthest 36.4 um
    eco_metal: u_front.u_reader.flag_overflow holds through _15429_/B1, takes spare_13_mux0,
               110.4 um of wire, farthest 59.8 um
    eco_metal: u_front.u_reader.flag_stall holds through _15430_/A, takes spare_06_mux0,
               178.7 um of wire, farthest 123.1 um

Ten spare pins lie under a clock wire, which the route holds, and their gates were passed over:
the ``and2`` of clusters 6, 7, 9, 10, 11, 13 and 22, the ``mux2`` of cluster 3, a ``nand2`` of
cluster 1 and an inverter of cluster 5. The first query, before that test, took cluster 13's
``and2`` for bit 0, and no route reached its output (DRT-0073 with every neighbour free, since a
clock leaf's Metal2 wire and via sit on the pin). The edit moved each hold input to the spare
gate's output and the gates' inputs from their ties to the flag and the apply term, and listed
15 nets to route: the four flags, ``_07716_``, six new gate outputs and four tie nets that lost
pins.

Route and masks
---------------

Every other net is held as special wiring. The route tries the top layers in turn::

    up to Metal3, every other net held: DRT-0073, spare_13_nand1/Y and spare_13_inv1/Y shut in
    up to Metal3, nets on the connected pins free: DRT-0073, spare_13_inv1/Y shut in
    up to Metal4, every other net held: DRT-0073, as above
    up to Metal4, nets on the connected pins free: clean, 0 violations

A neighbour that has wire above the top layer stays held, since the router cannot put it back.
Before that rule the Metal3 try freed such nets and left 3,228 violations, and the route ended
only up to Metal5, which changed Via4 and Metal5 too (nine layers, 979 shapes). With it, two
neighbours gave way (``net9194``, 19.0 um, and ``net9608``, 85.0 um). The new wires: ``_07716_``
157.0 um, the flags 102.0, 65.5, 92.1 and 50.9 um, the gate outputs 64.0, 15.7, 44.1, 20.0, 35.5
and 27.3 um, the ties 36.8, 35.8, 6.9 and 11.6 um. The whole fix, query to GDS, takes 3 to 4
minutes.

``make masks-1.5`` against release 1.4's top GDS, 12.9 s::

    layer    name                  before only  after only  changed  allowed
    8/0      Metal1.drawing                 22          34       56  yes
    10/0     Metal2.drawing                115         227      342  yes
    19/0     Via1.drawing                   22          34       56  yes
    29/0     Via2.drawing                   48         114      162  yes
    30/0     Metal3.drawing                 79         200      279  yes
    49/0     Via3.drawing                    8          30       38  yes
    50/0     Metal4.drawing                 10          38       48  yes
    PASS  7 layers differ, all allowed, 981 changed shapes

Neither GDS has a fill datatype on any metal: the flow's density fill is off and the GDS merge
adds none, so the fix redoes no fill. ``make masks-bad`` moves one ``sg13g2_sdfrbpq_1`` of the top
by 3 um in a copy, and the comparison fails on Activ (68 shapes), GatPoly, Cont, pSD, NWell and
prBoundary with status 1.

Partial sign-off
----------------

``signoff run signoff/xe_top_clear.toml --only frozen,equiv,routing,slack`` on the Metal4 layout::

    PASS  equiv        6 of 6 items passed   (compared with scan_en = 0)
    PASS  slack       45 of 45 items passed
    PASS  frozen       9 of 9 items passed   cells added 0, removed 0, resized 0, moved 0;
                                             nets routed again 17
    PASS  routing      6 of 6 items passed

Equivalence takes release 1.5's reference netlist (10,517 cells). With the stall flag's gate wired
from the apply term's inverted copy (the fault ``fix_wrong_net``, the fix run again into a scratch
variant) it failed: ``1 of 3172 registers' next states differ from the synthesised netlist:
u_front.u_reader.flag_stall``. With the clear over a set in the reference's RTL (the fault
``clear_over_set``, synthesized into a scratch folder) it failed on the same register.

The main figures were recorded with ``--record`` on the checks that make them (bench, size,
placement, routing, slack, power, exceptions, constrained), so that the whole run compares with
them: power 65.98 mW, setup +0.613 ns, hold +0.098 ns.

Timing of the apply term
------------------------

Slack at the data inputs, slow corner, from sign-off's extraction of each layout (release 1.4's
whole run, this record's partial run):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint
     - Release 1.4
     - Release 1.5
     - Change
   * - ``active_length[0]``, the worst of nine
     - +1.101 ns
     - +0.778 ns
     - -0.323 ns
   * - ``armed``
     - +1.742 ns
     - +1.448 ns
     - -0.294 ns
   * - The four flags
     - +3.907 to +4.633 ns
     - +1.093 to +1.142 ns
     - new path from FIFO 0's ``in_valid``
   * - Register data inputs under 1.1 ns, under 0.9 ns
     - 38, 9
     - 49, 15
     -
   * - Worst setup, func / hold, fast
     - +0.613 / +0.098 ns
     - +0.613 / +0.098 ns
     - none

The loss on the active L's paths is within the 0.55 ns fix budget of release 1.4's plan.

Power
-----

``make power-groups`` with release 1.5's recorded run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group (mW)
     - Release 1.4
     - Release 1.5
   * - 4 tiles
     - 48.10
     - 48.10
   * - 10 SRAMs
     - 2.30
     - 2.30
   * - Top: registers
     - 6.92
     - 6.92
   * - Top: rest of the logic
     - 2.97
     - 2.97
   * - Top: clock tree and clock gates
     - 5.42
     - 5.42
   * - Top: spare cells
     - 0.28
     - 0.28
   * - Total
     - 65.98
     - 65.98

The spare cells' own power is almost all the 48 spare flops' clock pins; the gates and ties draw
less than 0.001 mW, and the six gates that the fix wired add too little to show. The leaves of the
clock tree that reach the spare flops count with the clock tree, so the 2.4 mW that release 1.4's
notes put on the clocked spares is not split out here. While the blocks stream (18 to 34 us,
``make power-stream-xe_top_clear``) the top takes 142.17 mW with a static IR drop of 0.1743%
(release 1.4: 142.16 mW, 0.174%).

Spares and antenna
------------------

``make spare-report-clear``: 22 of 24 clusters complete (cluster 6 has no unused ``mux2``, cluster
13 no unused ``mux2``, ``nand2`` or inverter); 480 spares, 474 unused, the six of the fix listed as
used; share 2.03%; ties and routing room as release 1.4. The worst register now lies 275.2 um from
a complete cluster (``ev_state[1]`` of the reader, from cluster 21), and 55 of 3,172 registers lie
beyond 200 um; none lies beyond 200 um of any cluster. On a fixed layout the report prints the
distance as a note and does not judge it.

``make antenna-strict-clear``: the strict deck finds 0 markers in 31 rules; the worst cumulative
metal ratio is 199.3 (limit 200) on ``ant_tuser[90]``, a net the fix did not touch; on the fix's 17
nets (45 gate pins) the worst is 52.0 up to Metal3 on ``net9608``, and every via ratio is below 2.

Not run here: the whole sign-off, the own checks and the hand-off on the final commit, which are
``make-signoff-12`` and ``make-signoff-13``.
