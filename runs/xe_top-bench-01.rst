xe_top bench 01
===============

The top's testbench ran in the sign-off command's function checks (lock, design, bench, coverage,
mutants) on commit 948f7a5, at both levels, and its faults check on the bench of commit 2778aad. The tile's run takes the same bench with ``dut.u_tile0`` as the tile.

Before this run the bench had the eight runs that the review table names, but rows 10 to 15 had no
directed check of their own. The framing run stopped on its watchdog, and the mutants run left out
framing, which failed without a mutant, so six of 30 drawn mutants survived.

Directed checks
---------------

Each row of the review table now has a check in the run that it names, with the model as
scoreboard for every dumped word:

* framing: a packet of 1,280 samples (five packets without TLAST) at L = 256 is skipped with status
  bit 2, ``ant_tready`` of its antenna stays high through it, and the first spectrum index of every
  block dumped after each skip is compared with the expected list (rows 10 and 13). Heads 32,768
  apart, and three indices a third of the circle apart, are all skipped.
* updates: twelve updates of Walsh indices alone under gapless traffic, at offsets 0 to 121 cycles
  from a block end, with ``ant_tready`` held at ``8'hff`` throughout (row 11). A second update at the
  first and at the second ``ring_clk`` edge after an accepting one, with no traffic, is refused with
  status bits 3 and 4 read back after a ring reset cleared bit 3 (row 14).
* length_change: blocks of 200 queued behind one held antenna when the update to 136 is accepted
  run on the old configuration (row 12), and an update with no traffic changes L at once.
* resets: a configuration shifted in without an update survives ``rst_n``, ``ring_update`` held from
  F1 is refused up to F3 and accepted at F4, and that update applies the ring's contents, not the
  shadow (row 15).
* random: with ``dump_tready`` low from reset every antenna takes 11 x 256 to 11 x 256 + 240 beats
  (3,056 seen), and each antenna in turn starts its packet last while nothing may leave the reader.
* ring_release: a ``ring_rst_n`` pulse of a quarter period between two edges clears the ring and the
  refused flag.

While the reader is stalled in framing, ``ant_tready`` is compared cycle by cycle with the FIFO
rule of the specification, with and without gaps in the streams. Since the specification gives the
RTL's own figures, a lone block must give its first word L + 65 and its last L + 136 cycles after
the last TLAST, and an update counts as ready for every head set done from its accepting cycle on.

Results
-------

=====================  ======  ==============  ======  =============  =============  ========
Run                    Result  Seconds (wall)  Cycles  Blocks         Skipped heads  Applies
=====================  ======  ==============  ======  =============  =============  ========
workload               pass    0.35            8,064   24             0              2
random, seed 1         pass    1.00            24,774  22             0              2
odd_length, seed 2     pass    0.54            16,945  26             0              4
resets, seed 3         pass    0.58            18,469  39             0              5
updates, seed 4        pass    3.55            87,041  514            16             34
length_change, seed 5  pass    0.64            20,433  46             40             6
framing, seed 6        pass    0.86            35,795  34             162            7
ring_release, seed 7   pass    0.31            15,212  2              0              4
=====================  ======  ==============  ======  =============  =============  ========

The eight runs took 7.5 s of simulation in all (rtl_simulation_s), against 40 s. The workload printed
``FIGURE sets_per_cycle 1.0000``, and its first block left 193 and 264 cycles after its last TLAST
(L + 65 and L + 136 at L = 128).

==============================  ================  ===============
Figure                          Before (367d6fa)  After (948f7a5)
==============================  ================  ===============
Bench runs passing              7 of 8            8 of 8
Lines covered, top              99.2%             99.2%
Branches covered, top           98.9%             99.0%
Mutants caught, all, top        24 of 30          27 of 30
Mutants caught, control, top    16 of 20          17 of 20
Mutants caught, all, tile       not run           26 of 30
Mutants caught, control, tile   not run           17 of 20
Faults caught                   none listed       6 of 6
==============================  ================  ===============

The six faults in tests/cases/bench/ each plant one review case in the RTL: the overflow bit lost,
the apply sent with the reader's decision, the apply on a block of the old length, the pending state
one ``ring_clk`` edge late, the top's ring segment cleared by ``rst_n``, and six dump slots for seven.
Each fails the run that the review table names.

Faults found in the RTL
-----------------------

* framing, seed 6, commit 367d6fa: the run stopped on its watchdog at 1,000,000 ns with 11 blocks
  checked, after a head was skipped for an index mismatch. Fixed in b585aa3.
* framing, seed 6, commit b585aa3: heads 32,768 apart, or a third of the circle apart, were not all
  skipped. The next block was never dumped (model error at 188,326 ns, near cycle 25,900) and the
  inputs stalled until the watchdog. Fixed in 7ea305a.

Survivors
---------

No effect at the ports was found for the top's three survivors in the whole draw. A second write of
the previous data word (``previous_pending``) rewrites the same data, a spurious ``complete`` on an
idle cycle rewrites the word in progress with its own contents, and ``first_rotate`` without a reset
is cleared by the first edge after reset, before any set arrives. Of the control survivors,
``header_waiting`` without a reset appears to clear at the first edge inside the reset, since its
next value is 0 while no header is pending, and the lane 3 gate held open only matters on the
``previous_pending`` path, which needs two reads in a row that the read schedule never makes.

The tile's survivors are registers that lose their reset but are loaded or ignored before any set
reaches them, and the ring reset synchronizer of ``u_tile0``, whose one edge of delay is hidden
behind the five ignored edges after the release.

Not run here: gate-level simulation, and the faults check on the final commit.
