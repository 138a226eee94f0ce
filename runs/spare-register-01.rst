Spare register 01
=================

Dry runs of a register fix through the spares of release 1.4, on the routed spare tile and spare
top of ``spare-base-01`` (dev build, the same layouts as ``make-signoff-08``), with the script and
make files of commits 9c4e4d6 and 6032b0c, four threads, 02:36 to 02:44 UTC. The layouts are
scratch variants (``eco_dry_reg``) beside the base; the base is not changed.

What the dry run does
---------------------

``make eco-dry-tile-register`` and ``make eco-dry-top-register`` run the metal-only ECO script
(``flow/spare/eco_metal.tcl``) with ``ECO_KIND=register``. Its query takes an unused spare register
(data and reset on tie cells, output only into the next scan input) and a register of the unit
asked for, with one load that is plain logic, all within 60 um of each other and with at least
1.0 ns of setup slack at the register's data input and output. The edit connects the spare's data
input to the register's data net and moves that one load to the spare's output. Where the spare
sits on another leaf of the clock tree, its clock pin moves to the register's leaf, which must
drive fewer than eight; where the register has a reset and the dry run asks for it, the spare's
reset leaves its tie for the register's reset net, which must drive fewer than eight too. The
spare keeps its scan input and the scan input it drives, so the chains are unchanged. Every
changed net is routed with every other net held as special wiring, and the flow writes the
variant's report, DEF, netlist and GDS. Sign-off's ``frozen``, ``equiv``, ``routing`` and ``slack``
checks then compare it with the base, on the dry-run configurations with
``-D variant=eco_dry_reg``.

Tile: a baseline unit's register with a reset
---------------------------------------------

The tile's dry run joins the reset (``ECO_DRY_RESET_JOIN=1``), so the query takes a register with
a reset first::

    eco_metal: 40 unused spare registers on 18 clock nets
    eco_metal: 199 candidates of register, load and spare register
    eco_metal: register g_unit[5].u_unit.holding[2]$_DFF_PP0_ copied into spare_19_dff1 for load
               _15065_/B1, setup slack 4.413 ns at D and 5.887 ns at Q
    eco_metal: spare register spare_19_dff1 46.0 um from the register and 12.5 um from the load,
               clock clknet_leaf_8__00019_ (7 loads), to which its clock pin moves, reset joined
               to the register's

Eight nets were routed again, with no router violation: the register's data net (89.1 um), its
output net (21.4 um), the unit's reset net ``net2775`` (96.6 um), the spare's low and high tie
nets (34.2 and 27.8 um), the spare's output net (40.0 um), the leaf that the spare left
(``clknet_leaf_34_clk``, 316.9 um) and the gated leaf it joined (118.2 um)::

    PASS  frozen       10 of 10 items passed   cells added 0, removed 0, resized 0, moved 0;
                                               nets routed again 8; base layers, ports, pins,
                                               outline and Metal5 up unchanged
    PASS  equiv        5 of 5 items passed     2651 of 2651 registers' next states, clocks and
                                               resets proved equal to the synthesized netlist
    PASS  slack        39 of 39 items passed   +1.358 / +0.062 ns (slow setup / fast hold), as
                                               the base
    PASS  routing      6 of 6 items passed

An earlier tile run of the same day, without the reset join (commits ddfc494 and 6d343f8), copied
``g_unit[3].u_unit.operand_b[6]`` into ``spare_13_dff0`` with its clock pin moved and passed the
same four checks with six nets routed again; the target now runs the case with a reset.

Top: an output-stage skid register
----------------------------------

::

    eco_metal: 45 unused spare registers on 27 clock nets
    eco_metal: 90 candidates of register, load and spare register
    eco_metal: register u_output_stage.g_skid[0].data[13]$_DFF_P_ copied into spare_00_dff0 for
               load _13716_/A2, setup slack 3.683 ns at D and 5.272 ns at Q
    eco_metal: spare register spare_00_dff0 7.4 um from the register and 17.2 um from the load,
               clock clknet_leaf_1__01168_ (6 loads), to which its clock pin moves

No output-stage register without a reset shares an ungated leaf with a spare register: with the
clock pin held, the query found no candidate (60 um at 1.0 ns; 150 and 250 um at 0.5 ns; it fails
and says so), so the top's case needs the moved clock pin. With the reset join as well, no
output-stage register with a reset has a spare within 60 um whose clock leaf has room (the nearest
is a skid read pointer 80 um from ``spare_00_dff1``), so the top's target copies a data register. Six nets were routed again, with no router
violation and no neighbour giving way: the register's data net (1,024.7 um, shared by the four
skid entries), its output net (19.9 um), the spare's tie net (38.6 um), the spare's output net
(39.5 um), the leaf that the spare left (``clknet_leaf_212_clk``, 226.9 um) and the gated leaf it
joined (102.4 um). The run with 6d343f8 and the run with 6032b0c gave the same pick, nets and
figures::

    PASS  frozen       8 of 8 items passed     cells added 0, removed 0, resized 0, moved 0;
                                               nets routed again 6; base layers, ports, pins,
                                               outline and the supply layers unchanged
    PASS  equiv        6 of 6 items passed     3173 of 3173 registers' next states, clocks and
                                               resets, 2192 macro inputs proved equal
    PASS  slack        45 of 45 items passed   +0.613 / +0.098 ns (slow setup / fast hold), as
                                               the base; shift +12.790
    PASS  routing      6 of 6 items passed

Paths through the spares
------------------------

``scripts/spare_paths.tcl`` (run by the same targets) times the worst paths into any input and out
of the outputs of each used spare and of the copied register, on sign-off's export and extraction,
under the functional constraints:

===================================  ==============  ===============  =============  ==============
Cell                                 Setup in, slow  Setup out, slow  Hold in, fast  Hold out, fast
===================================  ==============  ===============  =============  ==============
tile ``spare_19_dff1``               +4.477          +5.931           +0.794         +0.144
tile ``holding[2]`` (copied)         +4.478          +6.358           +0.792         +0.172
top ``spare_00_dff0``                +3.368          +5.209           +0.184         +0.157
top ``g_skid[0].data[13]`` (copied)  +3.370          +6.343           +0.123         +0.167
===================================  ==============  ===============  =============  ==============

In the tile the worst path into both the spare and the register is the reset's recovery from the
reset synchronizer, 1 ps apart; in the top it is the data input, 2 ps apart. The spare's output
feeds the moved load (tile: on to ``g_unit[4].u_unit.holding[2]``; top: ``out_data[13]``), at
+5.931 and +5.209 ns. The worst hold paths out of the flops are the scan paths. The report fails
on an unused spare, which has no timed path (``make eco-dry-paths-bad``: ``FAIL  4 paths
missing`` on ``spare_13_nand0``).

The same report on the inverter dry runs (``make eco-dry-tile-paths``, ``make eco-dry-top-paths``)
gives +5.973 / +0.266 ns through the tile's pair and +4.761 / +0.296 ns through the top's.

The inverter dry runs unchanged
-------------------------------

The script's edit step was split into shared parts for the register kind. ``make eco-dry-tile``
and ``make eco-dry-top`` were run again with the script of ddfc494: both DEFs equal the earlier
ones line for line but for the header, and the four checks pass as before. Commit 9c4e4d6 changes
only the register kind.

What is not exercised
---------------------

A spare register on the other clock (out of its chain and listed as unscanned), a reset net of
eight loads or more (a new branch of the reset tree, which needs a spare buffer), and a
synchronizer's chain rewire remain described in the plan only.

Time
----

Each register dry run's layout took under a minute, and its sign-off 3.5 (tile) and 3.6 (top)
minutes, both levels side by side at four threads.
