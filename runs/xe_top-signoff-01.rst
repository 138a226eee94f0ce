xe_top sign-off 01
==================

The first sign-off of the top ran on the ECO layout of xe_top-route-01's second build
(``signoff run signoff/xe_top.toml --out build/signoff/xe_top -j 8 --record``), with the tile views
of its rebuild at 19:03 and the RTL of the working tree over commit 3db16d5, whose reader, input
FIFO, Walsh, ring and configuration fixes were still open. The run stopped without a verdict after
26 of its checks, while the kit's DRC deck was still working on the top's GDS (80 minutes in). The
checks that were left were run as groups into folders of their own (``xe_top.rest``,
``xe_top.levels``, ``xe_top.drc``), and the LVS and equivalence settings were tried again in
``xe_top.fix``.

Results
-------

=============================  ========  ==================================================================
Check                          Verdict   Figure or first line
=============================  ========  ==================================================================
lock, design, size             pass
structure, crossings           pass      9 crossings, the tiles' reset pins listed as taking raw resets
placement, macros, grid        pass      cell area 356,820 um2
routing, antenna               pass      0 violations, 0 opens, 0 shorts
power, ir                      pass      static drop 0.05% on VDD and 0.08% on VSS (limit 2%)
corners, clocks, sdc           pass
constrained, exceptions        pass      13 exceptions
coverage, mutants, gatesim     pass      16 of 16 netlist runs
equiv, rtl                     fail      5 of 2,192 macro inputs differ: ``u_tile0/scan_in[0..4]``
lvs                            error     nothing showed the tile's GDS clean (see below)
bench, goals                   pass      12 of 12 bench runs, one sample set a cycle
parasitics, slack, electrical  pass      setup +0.450 ns (slow), hold +0.046 ns (fast)
levels                         fail      no run of the tile's own has judged this GDS
drc                            open      8 of 10 parts of the deck clean when the run stopped
=============================  ========  ==================================================================

Slack of every mode and corner, from ``xe_top.rest`` (the same layout):

========  ===========  ==========  ==========  ==========
Mode      Corner       Setup WNS   Hold WNS    TNS
========  ===========  ==========  ==========  ==========
func      slow         +0.450 ns   +0.186 ns   0.000
func      typical      +1.900 ns   +0.114 ns   0.000
func      fast         +2.456 ns   +0.046 ns   0.000
shift     slow         +12.282 ns  +0.186 ns   0.000
shift     typical      +15.241 ns  +0.114 ns   0.000
shift     fast         +16.866 ns  +0.046 ns   0.000
========  ===========  ==========  ==========  ==========

Causes
------

- LVS accepts a macro of the project's own on a sign-off run of the same GDS file, or on its SPICE
  netlist. The tile was rebuilt after its own sign-off, and its GDS, though drawn the same, carries
  a new time stamp. Given the tile's netlist, written from its routed database, LVS passed all 13
  items in 38 minutes. Sign-off then no longer takes the tile for a hardened block, and ``levels``
  drops its demand for the tile's own run (N/A). We took the netlist out again, so that LVS and
  ``levels`` wait for the tile's sign-off of the GDS that the top merges.
- Equivalence compares the inputs of macros. Scan stitching hangs ``u_tile0/scan_in`` on the ends
  of the top's own chains, as the plan's chain order asks, where synthesis had the ``scan_in``
  ports. ``[[inserted]]`` takes top ports only (``u_tile0/scan_in*`` was refused), so the five pins
  stay as a listed miss, with the scan shift simulation standing in.

A stricter copy of the kit's antenna deck, in which a diode protects only the net it sits on, found
no violation in this layout's GDS, tiles included.

A second group run on the frozen RTL of commit d818f14 (``build/signoff/xe_top.final2``) gave the
same equivalence result, now matched by its pending row.

Own checks
----------

On sign-off's export of this layout and of the tile's views, at 4 threads:

- Scan shift: chains of 3,274, 3,269, 3,270, 3,269 and 687 flops, all 13,769 scan flops, pass.
- Four-state reset: RTL and synthesized netlists, 21 of 21 outputs known after reset.
- Clock insertion: 3.208 ns at most from ``clk`` to a flop (slow), 1.38 ns inside a tile, skew at
  the tile ports 0.410 ns slow, 0.243 ns typical, 0.155 ns fast (limits 4.6, 2.7 and 0.6 ns).
- Flat timing: slow 0.065 ns and fast 0.050 ns from the tile's views. The typical corner is
  0.119 ns apart at ``u_tile3/scan_out[0]`` (hold, flat 1.021 ns, view 0.901 ns). The port
  budget of ``scan_out`` counts from the register nearest the mean clock arrival, which is a tile
  flop in the flat session (required time 1.758 ns) and a top flop on the view (1.875 ns), so the
  two sessions judge these four ports against different edges.

Not checked
-----------

- The run stopped before its verdict, so ``runs/signoff.csv`` holds no row of the top, and no
  single run judged every check. The cause of the stop was not found.
- The DRC run of ``xe_top.drc`` had not ended when this record was written.
- The tile's outline was frozen afterwards at 512.64 x 1,013.04 um, so this layout, on the tile of
  531.84 x 1,062.18 um, is superseded, and no whole run has judged the top on the frozen tile.
