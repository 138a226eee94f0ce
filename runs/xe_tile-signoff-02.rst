xe_tile sign-off 02
===================

Two more whole sign-off runs judged the routed tile of ``xe_tile-signoff-01``, the same DEF
(SHA-256 cbfb3246...), with the pending list of that record. The top's RTL and bench had changed in
the meantime. No layout or constraint of the tile changed, so no ``--only`` run was needed between
them.

Second run
----------

The framing test now passed, and with it the coverage and mutant runs. Their three pending rows
failed the run for matching nothing::

    FAIL  bench        12 of 13 items passed, 508 s
            fail pending/run/test=framing,seed=6: nothing fails under the pending row xe_tile:bench:run/test=framing,seed=6: remove the row
    FAIL  coverage     3 of 4 items passed, 596 s
    FAIL  mutants      2 of 3 items passed, 1081 s
    OPEN  gatesim      0 of 16 items passed, 856 s

The three rows were removed, and the gatesim row kept.

Third run
---------

``SIGNOFF OPEN``, with 26 checks passed and gatesim open (17 minutes)::

    PASS  slack        39 of 39 items passed, 500 s
    PASS  lvs          9 of 9 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 1008 s
    SIGNOFF OPEN xe_tile (not signed off): 26 passed; open: gatesim; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The layout and timing figures are those of ``xe_tile-signoff-01`` to the picosecond: setup
+1.483 ns (slow), hold +0.062 ns (fast), no DRC or router violation, static IR drop 0.052%. Coverage
reached 100% of lines and 97.4% of branches, and the bench caught 90% of the mutants (85% in control
logic).

==============  =================  =================  =================
Check           signoff-01         Second run         Third run
==============  =================  =================  =================
bench           FAIL (framing)     stale row          PASS
coverage        ERROR (framing)    stale row          PASS
mutants         ERROR (framing)    stale row          PASS
gatesim         FAIL, 0 of 16      OPEN, 0 of 16      OPEN, 0 of 16
all others      PASS               PASS               PASS
Verdict         FAIL               FAIL               OPEN
==============  =================  =================  =================

Open item
---------

Every netlist run still fails, in the top's RTL around the tiles and not in a tile. From random start
seed1 the reader's ``search_quiet`` assertion and from all ones the configuration synchronizer's
``apply_when_pending`` assertion fire at 4 ns, the first clock edge. From seed2 the bench reads 18
bits of the top's own ring segment (chain bits 224 to 261) and status bits 2 and 7 as 1 after
reset. The chain's bits 0 to 215 are the four tile segments, and none of them is wrong. Seed3
passes every test. The synthesized and the final tile netlist fail alike.

Not checked
-----------

* The random-start failures were not reproduced with the tile as RTL, since that run is sign-off's
  own.
