CI 01
=====

The whole CI ran from a fresh clone of commit 25a04ee with an empty ``HOME``, four threads and
``CI_KEEP_GOING=1``, as ``bash .ci/run`` with ``CI=true``. It took 620 s. Ten steps passed and
one failed.

Steps
-----

=============  ======  =====  ================================================================
Step           Result  Time   Last line
=============  ======  =====  ================================================================
tools          PASS    1 s    tools found, kit in ``/opt/pdk``
function-tile  FAIL    89 s   bench 12 of 13 items, the pending row on the framing run is stale
function-top   PASS    96 s   lock, design and bench (12 of 12 items)
place-tile     PASS    62 s   utilization 51.5% (15,096 cells, 283,823 um2 in 550,765 um2)
place-top      PASS    94 s   top placed around the tile's stand-in
placed-checks  PASS    54 s   constraints of both modes, placement, macros, supplies, both levels
equivalence    PASS    5 s    placed tile netlist proved equal to the RTL
early-tile     PASS    29 s   SIGNOFF PARTIAL, exceptions, constrained, sdc and lock pass
early-top      PASS    27 s   SIGNOFF PARTIAL, exceptions, constrained, sdc and lock pass
targets        PASS    8 s    every floorplan and scan target of both levels
bad-inputs     PASS    155 s  all 19 damaged inputs caught
=============  ======  =====  ================================================================

The tile's bench now passes the framing run, which the top's bench shows too, so sign-off fails the
tile on its pending row for that run::

    fail pending/run/test=framing,seed=6: nothing fails under the pending row
    xe_tile:bench:run/test=framing,seed=6: remove the row

Equivalence
-----------

The placed tile netlist, with its scan flops swapped and its chains stitched, was proved equal to
the RTL with scan enable held low. The registers were matched freely, not one to one. The scan
outputs are taken off both sides, and the check of clock and reset pulses is off because the tile
has two clocks, so glitches and crossings are left to sign-off. The reference had no finding
beyond the removed port. With one NAND gate swapped for a NOR gate the same job finds the two
unequal.

Damaged inputs
--------------

=====================  ========================  ==============================================
Case                   Check                     Line that caught it
=====================  ========================  ==============================================
unknown_port           names matched             port 'bus_input' not found
unconstrained_dump     endpoints constrained     72 of 10828 unconstrained
unbounded_input        inputs bounded            no input delay and no bound: dump_shift
no_ring_clock          clocks and loops          113 unclocked register/latch pins
overlap                placement legal           site aligned check failed
cut_rail               supply VDD connected      270 unconnected shapes or pins
macro_overlap          macros legal              u_dump_lsb.u_macro overlaps u_dump_usb.u_macro
routing_layer          routing layers            MAX_ROUTING_LAYER Metal5 (planned Metal4)
plain_flop             every flop a scan flop    1 others: missed_flop
mixed_chains           scan chains               chain 0 mixes clk and ring_clk
sparse                 utilization               34.3% placed, 39.4% projected
wide                   aspect                    height / width 1.664
pin_side               pins south                scan_en (west)
moved_pin              east twins level          bus_in[5] at 27.30, bus_out[5] at 29.40
high_bus               bus in lower fifth        1 pairs above 212.44 um
keepout_cell           keep-out empty            1 inside
turned_sram            SRAM orientation          first deskew SRAM R0, not MX
wide_channel           tile channels             channels 29.76, 29.76, 39.76 um
swapped_gate           equivalence               not equivalent, exit 1
=====================  ========================  ==============================================

Not checked
-----------

* The top is placed around the stand-in of the tile, whose Liberty has no arcs at the reset pins.
  Its reset bound to ``u_tile*/rst_n`` then reads as "not a valid endpoint" (STA-1551), which the
  placed checks do not count.
* The top's early run has no Liberty for the tile, so paths into and out of the tiles are not
  judged there.
* Mutants and coverage are not in CI yet. ``CI_FUNCTION_CHECKS`` takes them.
