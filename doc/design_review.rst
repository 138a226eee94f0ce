Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it step by step and reported only
faults they could show. The plan was then fixed. A second review of the fixed plan, on the same
terms, found the cases in rows 10 to 15. The fixes of rows 1 to 15 are now part of the
specification. Row 16 was found later by a testbench run, and its fix is in the RTL. Release 1.1's
clock gating of the top was reviewed on the same terms, with the requirements, the changed plan and
the interface specification, and its cases are rows 17 to 22. Row 23 is a case of the clock gate copies that the
layout flow adds before the top's clock tree (``xe_top-clock-01``), raised in that work and not by
a reviewer. Release 1.2's ECO plan (plan, section Release 1.2: stall flag by ECO) was reviewed on
the same terms, with the requirements, the interface specification, the ECO plan and the RTL
patch, against the first layout that its script made. Its cases are rows 24 to 28. Release 1.3's
plan for the 160 MHz grade (plan, section Release 1.3: 160 MHz grade) was reviewed on the same
terms, with the requirements, the interface specification, the plan and the constraints, against
the grade's first layouts. Its cases are rows 29 to 38. The cases of hold at the fast corner on the
faster trees, the port budgets and the crossing bound at 6.25 ns, the clock insertion if the tile's
tree grows, and scan shift on the new netlists held up, with the figures of the first layouts.
Rows 39 to 41 are findings on release 1.2's records and make targets, raised when release 1.2 was
read as it landed. Release 1.4's plan for spare cells (plan, section Spare cells for metal-only
changes) was reviewed on the same terms, with the requirements, the interface specification and
the plan, against the spare tile's first routed layout and the spare stage run on release 1.3's
top placement. Its cases are rows 42 to 52. Utilization with the spares, tie fanouts, the tile's
baseline-unit fixes and their routing room, hold at the fast corner and the don't-touch steps held
up. Release 1.5's plan for flags that clear at an apply (plan, section Flags that clear at an apply)
was reviewed on the same terms, with the requirements, the interface specification, the plan, the
RTL patch and the fix's script, against the fix's first layout and a partial sign-off run of it.
Its cases are rows 53 to 65. An apply on a bubble, a refused update while one is pending,
``rst_n`` alone with an update pending, ``ring_rst_n`` alone and hold at the fast corner held up.
Rows 66 to 68 are findings on release 1.4's records, raised when release 1.4 was read as it landed.
Rows 69 to 71 are faults found in the delivered releases 1.3 and 1.5, which release 1.6 mends (plan,
section Release 1.6: ring reset and SRAM reads); row 19 is corrected by row 70.

Testbench runs are named by their plusarg (``+test=NAME``). A fault is a deliberate change to a copy
of the RTL (``tests/cases/bench/NAME.patch``) that the named run must catch, in sign-off's faults
check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Each ring segment ignored an update while its own request was open. The top and tile 3
       close their handshakes up to one ``ring_clk`` edge apart, so an update in that edge reached
       the top and tiles 0 to 2 but not tile 3, and baselines 27 to 35 kept the old pair map with
       no flag.
     - high
     - Only the top accepts an update, and only while the compute side reports nothing pending. It
       forwards accepted updates to the tiles. The pending state stays until apply has passed the
       last tile.
     - ``updates``, with updates back to back and at every phase of the apply window, and every
       baseline's pair checked
   * - 2
     - At L = 128 antenna 5 ended a packet at beat 100. The reader found headers by counting,
       took the next packet's data for a header and never matched indices again until reset.
     - high
     - The writer records the index, the real length and a done bit in the header at TLAST. A block
       starts only from eight complete heads of one index and an allowed length, and bad packets
       are skipped by their recorded length.
     - ``framing``, ``odd_length``, ``length_change``
   * - 3
     - The active L was 256 and the source moved to 128 before the host updated. Every packet
       failed the length check, no block started, and the apply, which waited for a block start,
       never came, so every later update was refused.
     - high
     - While an update is pending, heads of the pending length are allowed and start the applying
       block. With the reader idle and the FIFOs empty, apply goes out at once on a bubble.
     - ``length_change``, with the source's length changed before and after the update, and an
       update without traffic
   * - 4
     - L = 160 and s90 of antenna 0 changed from 0 to 32, applied at the block of spectrum 160. The
       top loaded the indices on the edge that put the first set on the bus, so that set took the
       old s90, and seven baselines added one product a quarter turn wrong in both sidebands.
     - high
     - The top's active configuration changes ahead of the Walsh stage. Row 11 refines when.
     - ``updates``, with every block after a Walsh index change checked against the model
   * - 5
     - An update was accepted with the next block start 1.85 us away. A ring reset 0.4 us later
       cleared the shadows but not the pending state, so the block start copied reset values, or a
       mix of old and new if the reset fell in the copy window.
     - high
     - ``ring_rst_n`` resets neither the shadows nor the compute side's pending state.
     - ``resets``, with ``ring_rst_n`` alone while an update is pending and in traffic
   * - 6
     - ``ring_rst_n`` rose just before an edge and the five synchronizers released a cycle apart.
       With ``ring_shift`` high from the first cycle, tile 2 missed one shift and tiles 2 and 3 ended
       one bit out of place.
     - high
     - The top blocks ``ring_shift`` and ``ring_update`` to every segment until the fourth
       ``ring_clk`` edge after its own synchronizer releases. The specification names E6 as the
       first edge that acts.
     - ``ring_release``, with an access in the first cycle after release and the first shifting
       edge read back on ``ring_out``
   * - 7
     - Metal1 and Metal5 both run horizontally in the kit. With Metal5 straps every 75.6 um over
       3.78 um rows, about 19 of every 20 rails reached no strap.
     - high
     - Vertical Metal4 straps, stacked to every rail, are a fixed part of the tile grid and join
       the Metal5 straps, which remain the supply pins. The floorplan allows for their Metal4
       tracks.
     - The tile's sign-off grid and ir checks, and the flow's unconnected-supply check in CI
   * - 8
     - With a 520 um south band, three SRAM rows took 356 um and left about 400,000 um2 of strips,
       against about 414,000 um2 of rows for 12,000 cells at 58%, before halos and pin escape.
     - medium
     - The die grew to about 2,450 x 1,700 um with a 610 um band. The output stage and the
       ``dump_*`` registers use the area east of the SRAM rows, and the strip heights follow the
       top's first synthesis.
     - The run record of the top's placement at the trial netlist, with its utilization and
       congestion map
   * - 9
     - With the top's flops at 4.0 ns of insertion, ``dump_*`` was taken to arrive about 5.0 ns
       after the root edge, against 3.75 ns required.
     - not a fault
     - Port budgets count from the mean clock arrival at the top's registers, so the insertion
       cancels out. What remains is the spread of the port registers, which sign-off limits to
       300 ps (500 ps with macros). The plan says so and keeps the output registers by their pins.
     - The top's sign-off port-skew and output-delay items for ``dump_*``
   * - 10
     - Several packets without TLAST on one antenna made one packet longer than the FIFO. It filled
       the FIFO without completing, and every input stalled until reset.
     - high
     - At most 256 samples of a packet are stored, and beats are taken until TLAST. The packet is
       then completed with an overflow bit, and the reader skips it and sets status bit 2.
     - ``framing``, with a 1,280-sample packet at L = 256 that must be skipped and flagged while
       ``ant_tready`` of the other inputs stays high; fault ``overflow_kept``
   * - 11
     - The new Walsh indices, loaded at the reader's decision, reached the last two sets of the old
       block, which were still in the read pipeline.
     - high
     - L changes at the decision, and the indices load as the new block's first set enters the
       Walsh stage.
     - ``updates``, with twelve updates of Walsh indices alone under gapless traffic and every
       block checked against the model; fault ``apply_at_decision``
   * - 12
     - An update that changed L made the reader drop queued packets of the old length, and a block
       of the old length could start with the new configuration.
     - high
     - While an update is pending, blocks of the old length still pass with the old
       configuration. Apply goes with the first block of the pending length, or at once on a
       bubble, but only when the reader is idle and every FIFO is empty.
     - ``length_change``, with blocks of the old length queued when an update of L is accepted;
       fault ``apply_old_length``
   * - 13
     - After a skipped block the receiver could not tell which spectra a dump belonged to.
     - medium
     - ``dump_tuser`` grew from 7 to 23 bits, and bits 22:7 carry the block's first spectrum
       index.
     - ``framing``, with the index of every dumped block compared after each kind of skip
   * - 14
     - A second ``ring_update`` was accepted before the pending level had come back to
       ``ring_clk`` through its synchronizer.
     - high
     - The request is a toggle. The pending state rises on the accepting edge itself and falls only
       when the compute side's acknowledge returns.
     - ``updates``, with a second update at the first and at the second ring edge after an accepted
       one; fault ``pending_one_edge_late``
   * - 15
     - After ``rst_n`` alone the plan had the next ``ring_update`` apply the kept shadow, but an
       update first copies the shift registers into the shadows.
     - medium
     - The specification requires the host to shift in the full configuration before
       ``ring_update`` after ``rst_n`` alone.
     - ``resets``, with a configuration shifted in and no update before ``rst_n``, and an update
       held from F1 that must be refused up to F3 and apply the ring's contents at F4; fault
       ``ring_cleared_by_rst_n``
   * - 16
     - Mismatched heads were read while the block before them was still being read, and that block
       had ended by the decision. The reader ran its index search on headers that the block's last
       data reads had overwritten, so a skip moved a FIFO head by up to 122 words instead of 33.
     - high
     - The reader records whether a block was being read when it read the headers. It searches
       only on headers read with no block in progress, and otherwise reads them again once the
       block's reads have ended.
     - ``header_busy``, with mismatched sets stored behind a stalled dump and sets 0 to 7 cycles
       behind a lone block, so that the search is deferred both while the block is still being
       read and after it has ended; fault ``header_busy_ignored``
   * - 17
     - The gating table's duties are shares of the whole workload run, which also loads the
       configuration over the ring and reads the status back. While samples stream, a deskew SRAM
       is written in 25.8% of cycles at L = 128 and its address loads in about half, 2.5 times the
       table's figures, so the streaming part draws more than the 66.0 mW target.
     - medium
     - The plan now says what the duty counts and that the target is set, like release 1.0's
       figure, on the whole run as sign-off measures it. ``make power-stream`` measures both levels
       on the streaming window alone, and the run record gives both releases there.
     - ``make power-stream`` (``xe_top-power-01``), whose window shows a deskew write in 25.8% of
       its cycles
   * - 18
     - The gate in front of ``out_data`` takes ``dump_tready`` into its enable, and its clock pin
       sees the edge 0.3 to 0.7 ns before the port registers, so the input's 2.9 ns budget and the
       spread of port registers might not hold.
     - medium
     - No fault. The skid entry gates of release 1.0 already took ``dump_tready``. Sign-off times
       the path to each gate's enable with the port's budget, and its clocks check holds the port
       registers near their mean arrival.
     - Sign-off's slack and clocks checks: ``dump_tready`` to the gate of ``out_data`` +2.365 ns at
       the slow corner, to the skid gates +1.630 ns at worst
   * - 19
     - A read register whose gate took its enable one cycle off would capture at another edge. The
       SRAM model gives its data at once, so the bench passes.
     - medium
     - Each SRAM wrapper asserts that its read register loads at the edge after the macro's read
       and at no other. That edge is one cycle after the macro's clock edge; releases 1.1 to 1.5
       took it for the second and timed the path in two cycles (row 70).
     - Assertion ``read_capture_next_edge`` (``read_capture_second_edge`` up to release 1.5);
       faults ``read_gate_early`` and ``read_gate_late``, caught by the ``workload`` run
   * - 20
     - The plan balanced the gated branches to a 0.2 ns skew bound that it never set, against the
       0.6 ns limit of its clocking table.
     - low
     - The plan states the tree's own bound of 0.2 ns as the flow's setting, inside the 0.6 ns
       limit.
     - ``make check-clock-insertion`` (skew at the tile ports) and sign-off's clocks check
   * - 21
     - "A tile is 66% of the total": one tile is 16.5%, the four are 65.9%.
     - low
     - Corrected.
     - None needed
   * - 22
     - The power table set release 1.0's routed figures beside 1.1's placed estimate, so the
       saving read 6.88 mW where the placed estimates differ by 6.53 mW.
     - low
     - The table gives both releases placed and routed.
     - ``make top-power-placed``, and the power check of the whole runs
   * - 23
     - The layout flow copies a clock gate for each group of its registers more than 151.2 um
       apart. A copy joined to another gate's enable, or a register moved to another gate's copy,
       would give that register a wrong gated clock, which timing would not show.
     - medium
     - Each copy takes the clock, enable and test enable nets of its own gate, and only that
       gate's registers move to it.
     - Sign-off's equivalence checks of the routed top against the synthesized netlist and the
       RTL: clocks and edges of all 3,169 registers proved equal (``make-signoff-03``)
   * - 24
     - The script named the new synchronizer's nets and flops ``g_flag_sync[3]...``, while the
       database holds its neighbours as ``g_flag_sync\[2\]...``. Extraction then wrote the new nets
       in another form, and sign-off's parasitics check found 9 nets without parasitics (the
       synchronizer's, its clock leaf, reset and test enable), so those paths were timed with no
       wire.
     - high
     - The script derives each new name from ``g_flag_sync[2]``'s name as the database holds it,
       and fails if the name has another form.
     - Sign-off's parasitics check on the ECO's layout
   * - 25
     - The plan names a bench patch, but make skipped a missing one. Release 1.1's bench on the
       patched RTL fails the ``random`` and ``header_busy`` runs (status bit 5 read 1, expected 0),
       and no run checks bit 5 across either reset.
     - medium
     - ``eco/tb.patch`` gives the model the bit and adds directed runs for it, the resets among
       them. make fails when a patch is missing.
     - The bench of ``signoff/xe_top_stall.toml``, its new runs, and the faults ``stall_not_sticky``
       and ``stall_without_set``
   * - 26
     - The frozen table excepted ``FILLER_*`` and bounded cells added and removed at 40, counting
       fillers. The frozen check counts no fillers and fails on an exception that matches no
       change, so the bounds did not follow from the plan.
     - low
     - The exception names only the removed ``and2``, and the bounds are 13 cells added (nine and up
       to four hold delay cells) and 1 removed.
     - Sign-off's frozen and goals checks
   * - 27
     - None of the project's own checks (scan shift, four-state, flat timing, clock insertion) ran
       on the ECO's netlist and layout.
     - medium
     - Each has a target for release 1.2's top, and ``make signoff`` runs them.
     - ``make checks-stall``
   * - 28
     - The and2's five sites were left empty, the only gap between standard cells in the top.
     - low
     - The script fills the sites again.
     - Sign-off's DRC on the ECO's GDS
   * - 29
     - The grade's targets left out the tile's utilization while they keep release 1.2's outline.
       The grade tile synthesizes to 15,481 cells (release 1.1: 13,601) and holds 60.4% of its core
       once routed, against the 58% of the requirements.
     - medium
     - The targets give the utilization as following from the cell area in the kept outline, to be
       reported, and the placement target of 58 +- 3% still applies (60.8% projected).
     - ``make check-targets-160``, and the grade's run records
   * - 30
     - The grade's worst setup end, ``ant_tvalid[7]`` into ``s_tready``, keeps +0.049 ns, and that
       margin rests on the port buffers that the timing ECO restores.
     - low
     - No change. The flow runs with a fixed thread count, so a rebuild repeats the layout, and each
       rebuild is judged anew.
     - Sign-off's slack and record checks at ``xe_top_160`` in a fresh clone's ``make signoff``
   * - 31
     - The reset bound's comment promised an assertion within half a period of every register, but
       the timer does not follow the synchronizers' clear arcs, so the bound ends at the
       synchronizers, the test-mode bypass and the tile pins. Not new to the grade.
     - low
     - The comments of both levels' constraints say what the bound times. The assertion to the
       registers is asynchronous and not timed.
     - None needed
   * - 32
     - The tile-to-tile bus leaves 0.22 ns for the 30 um channel at any period, and the derate on
       the top's tree between neighbouring tile clock pins takes most of it. The split closes only
       because each tile's side is well short of its share.
     - low
     - The plan says so. Flat timing across the channel keeps +3.93 ns setup and +0.26 ns hold on
       the first layouts.
     - ``make check-flat-timing-160``
   * - 33
     - The power goal is the average over the workload run, not an energy per sample set, and the
       run's ring phases are fixed in nanoseconds, so the run takes more cycles at 6.25 ns and the
       average rises by less than 160 / 137.5.
     - low
     - The plan's power paragraph says so, and the run records give the workload's energy beside
       its power.
     - Sign-off's power and goals checks at ``xe_top_160``
   * - 34
     - The streaming window is fixed at 18 to 34 us. At 6.25 ns it ends 0.16 us before the last set
       on the tile bus, and input beats stop 0.76 us before its end.
     - low
     - The window stays the same for both grades, so their figures compare, and it lies inside the
       tiles' streaming at both periods.
     - ``make power-stream-xe_tile_160``, ``make power-stream-xe_top_160``
   * - 35
     - The budget table gave the dump and ``dump_shift`` shares without the uncertainty, left out
       the tile's loss on ``dump_shift`` and the clock gate enables and SRAM inputs, and did not say
       that the near paths into tile pins were timed against release 1.1's tile views.
     - low
     - Corrected in the plan.
     - None needed
   * - 36
     - The period was typed in several places (design files, the grade's check settings) and the
       own checks kept 7.27 ns defaults, and the RTL break cases had no run on release 1.2's RTL.
     - low
     - The own checks take the period from each level's design file, ``check-periods`` compares
       every design file with its constraints, and ``check-rtl-breaks-160`` runs the break cases on
       the patched copies at 6.25 ns.
     - ``make check-periods`` (in CI, with ``check-periods-bad``), ``make check-rtl-breaks-160``
   * - 37
     - The grade's faults check planted only release 1.2's three faults, since release 1.1's nine
       patch ``rtl/`` and the grade is built from the copies in ``build/eco``, and
       ``runs/signoff.csv`` had no row for the grade, so its record check could not compare.
     - medium
     - make moves release 1.1's nine faults onto the patched copies (``make grade-faults``), and the
       grade's figures were recorded by a run with ``RECORD=1``.
     - Sign-off's faults (12 of 12) and record checks at ``xe_top_160``
   * - 38
     - The interface specification gave ``clk`` as 137.5 MHz only.
     - low
     - It names release 1.3's 160 MHz.
     - None needed
   * - 39
     - Release 1.2's tile gave the same slack in ``shift`` as in ``func`` at every corner. The worst
       end is the feedthrough ``ring_update_in`` to ``ring_update_out`` on ``ring_clk``, which runs
       at 40 ns in both modes; the ``clk`` ends differ (+1.603 ns in func, +13.058 ns in shift), so
       the shift rows were measured, but the table did not show which clock they came from.
     - low
     - The run records give the worst path of each clock and path group in each mode and corner.
     - ``make slack-by-clock``, ``make slack-before-eco``
   * - 40
     - The strict antenna figure on release 1.2's ECO nets (81.1) came from a comparison that was
       not in the repository.
     - low
     - ``make antenna-strict-eco`` lists the nets whose DEF blocks differ from release 1.1's and
       reports the worst ratios on them; ``make antenna-strict-160`` runs the deck on the grade's
       top.
     - Those two targets (``antenna-strict-03``)
   * - 41
     - ``make power-stream`` ran every level, so measuring release 1.2's top rewrote release 1.1's
       stream reports.
     - low
     - Each level has its own target, which writes only its own configuration and reports.
     - ``make power-stream-LEVEL``
   * - 42
     - Spare clusters at the centres of their units left the tile's corners uncovered: on the first
       routed spare tile 91 of 2,650 registers lay over the 160 um bound, the worst 230 um away in
       ``g_unit[8]``, and the three ``g_group`` units got no cluster.
     - high
     - The cluster centres move to cut the largest distance from any register, from two starts
       (unit centres and farthest registers), before legal placement.
     - Spare report on the routed tile: worst 139.4 um (``make spare-report-tile``)
   * - 43
     - Shared by cell count, the top's clusters missed the output stage, the ring and the Walsh
       generators (tie cells at the SRAM and tile pins counted with the macros), and no cluster had
       ``ring_clk`` registers, so a ring fix like release 1.2's would have taken ``clk`` spares from
       up to 450 um away.
     - high
     - Placement for coverage as in row 42; a cluster's registers take the clock of most registers
       near it, and a clock that no cluster took goes to the cluster nearest to most of its
       registers.
     - Spare report on the routed top (worst 188.0 um); the placement log names the ``ring_clk``
       cluster by ``u_ring_top``
   * - 44
     - The band kept free of clusters (587 to 677 um) holds about 28% of the top's registers,
       among them both ends of release 1.2's worst path.
     - high
     - Only the 30 um under the tile row, where the global route has most of its full gcells, stays
       free of clusters.
     - Spare report on the routed top, routing room item (least 3.5 free tracks a gcell)
   * - 45
     - Twenty-three clusters cannot meet 160 um in the top even placed for coverage.
     - medium
     - The bound was derived again (row 46) at 200 um, and the top has 24 clusters (2.0% of its
       cells).
     - Spare report on the routed top
   * - 46
     - The bound's derivation did not reproduce: the inverter pair adds about 0.1 ns at the net,
       not 0.28 ns, and the budget should come from the base's own slack.
     - medium
     - Measured again (0.10 ns and 2.2 ps/um without variation, 1.55 ps/um with the cluster's
       buffer on the way back); the bound is set from a fix budget of 0.55 ns, half the 1.1 ns that
       all but 35 top endpoints have. The spare top's timing ECO keeps 0.4 ns of setup.
     - Plan, section Distance bound; slack of the spare top's whole run
   * - 47
     - A missing pipeline stage on the 64-bit dump stream needs 61 registers, more than the top's
       spares.
     - medium
     - The plan lists it as beyond a metal-only fix.
     - None needed
   * - 48
     - The dry run proves an inverter pair only. A spare register (tie nets don't-touch, reset,
       chain) or a moved clock pin is not exercised before release 1.5.
     - medium
     - The plan lists the steps; the ECO script lifts don't-touch marks on the nets it changes.
       A register kind of the script copies a register into a spare register, moves the spare's
       clock pin to the register's gated leaf and joins its reset to the register's reset leaf. A
       full reset leaf, a spare on the other clock and a chain rejoined stay described only.
     - Dry runs ``eco-dry-tile`` and ``eco-dry-top`` (inverter pair), ``eco-dry-tile-register``
       and ``eco-dry-top-register`` (``spare-register-01``)
   * - 49
     - A tile fix changes all four copies and the tile's views, so the top must be signed off
       again, flat timing and the model check included.
     - low
     - Stated in the plan.
     - None needed
   * - 50
     - The two registers of a cluster are not always neighbours in the scan chain, so a
       synchronizer made of them would have a first stage feeding another flop.
     - low
     - The plan says such a fix rewires the chain by metal so that the first stage feeds only the
       second.
     - None needed
   * - 51
     - The FIFO input-side argument assumed the inputs were registered at the west edge; in the
       layout every FIFO's input registers sit by its SRAM and all 26 input nets of an antenna
       cross the die.
     - low
     - The plan's section was rewritten, and the record gives each antenna's worst input path and
       its worst path to the ready register.
     - ``make ready-paths TOP_LEVEL=xe_top_spare``
   * - 52
     - The routing-room figure was loosely defined, and two tile clusters had a single gcell with
       one free vertical track in the ring around them.
     - low
     - The report gives the mean free tracks a gcell per direction over the gcells under a cluster
       and one gcell all round, with the least single gcell, and fails below two.
     - Spare report, routing room item
   * - 53
     - A flag event can never fall in the cycle of an apply: a skip excludes a block start, a bubble
       apply needs the reader idle, and the next block is decided only with eight or more sets of
       the current one to go. The specification's claim that bit 5 can set in that cycle was false,
       the set's priority cannot be seen at the ports, and a bench fault of it cannot be caught.
     - medium
     - The specification and the plan state that no flag event meets an apply; the assertion
       ``apply_not_on_flag_event`` states it in the RTL; the fault of the clear over a set is caught
       by equivalence with a reference synthesized from the faulty copy.
     - Assertion in every bench run; faults check, ``clear_over_set`` (``equiv``)
   * - 54
     - Each flag has its own synchronizer, so a read within the window of a clear can show some
       cleared bits still set, a state that never existed on ``clk``; the specification said the
       four bits clear at one edge and the read showed a value three periods old.
     - medium
     - The Status section says each bit shows the clear on its own, gives the sampling edge, and
       states that the first update edge at which bit 4 reads 0 again shows the clear and only later
       events.
     - ``ring_release`` run, cases accepting edge, update ready and two applies in a row; crossings
       check
   * - 55
     - Every accepted update clears the flags, also a read of the status by an update with the
       ring's own contents, so events after the read's window and before the apply are never read.
     - medium
     - Stated in the Status section; only a refused update reads without a clear.
     - ``ring_release`` run, case two applies in a row
   * - 56
     - The release 1.5 bullet of the Apply section split the acknowledge bullet, so the line on bit
       4 pointed at the clear edge.
     - medium
     - Bullets reordered.
     - None needed
   * - 57
     - The bench was not yet changed: four of twelve runs failed on the changed RTL and no run
       checked the clear.
     - high
     - ``clear/tb.patch``: the model clears the flags at each apply within the specification's
       window; the ``ring_release`` and ``resets`` runs go on with the clear's directed cases.
     - All twelve runs of ``xe_top_clear``'s bench
   * - 58
     - Bit 5's two faults did not apply to the changed RTL, two new faults were missing and the
       configuration had no fault entries.
     - medium
     - Bit 5's faults rewritten for the clear (``tests/cases/clear``); fifteen faults in
       ``signoff/xe_top_clear.toml``.
     - Faults check of ``xe_top_clear``
   * - 59
     - ``make signoff`` named targets of release 1.5 that had no rule, and several files were not
       committed.
     - medium
     - Rules and files committed.
     - ``make signoff`` from a fresh clone
   * - 60
     - Scan nets were routed again (flags that feed scan inputs, a neighbour on a spare register's
       scan input), and equivalence compared only with ``scan_en`` low.
     - low
     - Scan shift through every chain runs on the fixed layout.
     - ``make checks-clear`` (scan shift)
   * - 61
     - The fix loads the apply term: the active L's registers lose 0.32 ns and the flags' paths now
       start in FIFO 0; the plan overstated the margin.
     - low
     - The plan gives the figures, within the 0.55 ns fix budget.
     - Slack of the whole run; ``make clear-paths``
   * - 62
     - The query's apply term and hold input are found by shape and polarity only, so on another
       netlist it could pick a term without the bubble apply or the wrong input of the flag's gate;
       the inverter of a nand2 pair was not bound by the reach; a pin under held signal wire is not
       avoided.
     - low
     - Equivalence proves the pick on each layout; the plan lists the limits of the query; the
       inverter is now within the reach.
     - ``equiv`` of every run of the fix
   * - 63
     - The flags' crossing was still described as a monotonic level.
     - low
     - Plan and the crossing's reason corrected.
     - Crossings check of ``xe_top_clear``
   * - 64
     - Wording: the active L does not change for an update that keeps it, and the table of requests
       that meet had no row for a clear near an update edge or an apply meeting a flag event.
     - low
     - "Is loaded"; two rows added.
     - None needed
   * - 65
     - After an apply, bit 5 can set for the last set of the block before the applying block, which
       ran on the old configuration.
     - low
     - Stated in the Status section.
     - None needed
   * - 66
     - Synthesis of the tile's RTL under the spare level's name gave 15,503 cells for 13,601: the
       level's ``func.sdc`` sources ``common.sdc`` from another folder, which synthesis does not
       read.
     - medium
     - Synthesis of the spare levels and of release 1.5's reference reads the shared ``func.sdc``,
       which gives the same netlist under any name. Release 1.3's grade keeps its netlists,
       synthesized without the shared constraints.
     - ``synth-name-01``
   * - 67
     - The own insertion and skew check ran on the base layouts only, not on the dry-run variants,
       although a moved clock pin reroutes two leaves.
     - low
     - It runs on release 1.5's fixed layout with every other own check; the fix moves no clock pin.
     - ``make checks-clear``
   * - 68
     - The spare top met its 66.0 mW goal by 0.02 mW, and the spare registers and their leaves were
       put at 2.4 mW.
     - low
     - Power by group with the spares apart: the spare cells themselves take 0.28 mW, almost all at
       the spare flops' clock pins, while the leaves of the tree that reach them count with the
       clock; the fixed top takes 65.98 mW.
     - ``make power-groups``; ``clear-01``
   * - 69
     - ``ring_rst_n`` falling 2 to 3 ns before an accepting ``ring_update`` edge: the top's ring
       segment clears at once, ``accept`` falls, and the fall reaches tile k through k unregistered
       pass-throughs. With 2 ns a pass-through, tiles 2 and 3 still load their shadows and toggle
       their requests at that edge while the top does not, and the next accepted update toggles them
       back, so baselines 18 to 35 keep the old pair map with no flag. A tile whose reset arrives
       first loads zeros while the top accepts.
     - high
     - The top samples its ring reset synchronizer into one register on ``ring_clk``; the top's ring
       segment and the tiles' ring reset pins take that register, so the reset reaches every segment
       just after an edge and each update edge is decided alike everywhere, as if the reset had not
       come. ``ring_out`` drops at once through the synchronizer's output. The ring opens two edges
       after that register releases, so E6 stays the first edge that acts.
     - ``ring_release`` (seed 7, case ``ring_reset_update``); own check ``make check-ring-delay``
       with 2 ns tile pass-throughs, and ``check-ring-delay-bad`` on release 1.5's and 1.3's RTL;
       faults ``tile_ring_reset_raw`` and ``ring_open_late``
   * - 70
     - The read register takes the macro's output one cycle after the macro's clock edge, but the
       top's constraints set a two-cycle setup path from every ``A_CLK`` pin, so sign-off and the
       ECO timed it against 14.54 ns (12.50 ns at 160 MHz). Timed in one cycle, release 1.5's top
       misses by 0.162 ns and release 1.3's by 1.098 ns.
     - high
     - Release 1.6's levels set ``sram_read_cycles`` to 1 and carry no exception from the SRAM clock
       pins. Each read register is placed by the timing-driven placer beside its macro, and each
       SRAM clock pin joins the leaf of its wrapper's read gate, so the macro is clocked ahead of its
       read register.
     - Own check ``make check-sram-read-cycles``, and ``check-sram-read-cycles-bad`` on release
       1.5's and 1.3's constraints; sign-off's slack at both grades
   * - 71
     - The assertion ``header_timing`` looks back three edges, past a reset that a 300 ps ``rst_n``
       pulse between two ``clk`` edges keeps low at only two: after a pulse three cycles after the
       last TLAST of an aligned block it fires in each FIFO at the third edge, though the design
       behaves as specified.
     - low
     - The check takes the header read from ``header_age[2]``, which the reset clears. It is the only
       assertion of the RTL that looks back over more than two edges.
     - ``resets`` (seed 3, case ``reset_pulse`` with pulses one to six cycles after the last TLAST);
       fault ``header_timing_past``
   * - 72
     - Release 1.6's tiles take ``ring_rst_n`` from the top's ring reset register on ``ring_clk``,
       but the shared constraints still bounded the tiles' reset pins by half a ``clk`` period and the
       tiles' views took the pin as a raw reset with the tile's clock latency added to its arc, so
       the flat run and the run on views timed different paths at that pin (38.3 against 2.26 ns of
       slack), and the views read that path 0.43 ns too pessimistically.
     - medium
     - Release 1.6's levels set ``tile_ring_reset`` to ``clocked``, so the path is a ``ring_clk``
       path to the tiles' synchronizers, and their tops read the tiles' ``views-1.6``, written from
       the same layouts with ``ring_rst_n`` a ``ring_clk`` input with recovery and removal arcs.
     - Own checks ``make checks-fix`` and ``checks-fix-160`` (flat timing at three corners), and
       ``make check-flat-timing-bad-fix`` on release 1.4's views; ``fix-02``
