Interface of xe_top
===================

Nkhotakota-XE correlates eight antennas. In each clk cycle it takes one sample set (eight complex
4-bit samples of one frequency channel, one per antenna) and adds 36 configured antenna products into
upper- and lower-sideband totals, after Walsh demodulation. A block of L sets, with L from 128 to 256,
gives 72 complex 18-bit totals, which leave on one 64-bit AXI4-Stream port. A register ring on its
own clock sets L, the Walsh sequence indices and the antenna pair of every baseline, and returns
status.


Ports
-----

Budgets are input and output delays counted from the mean clock arrival at the registers behind the
ports. Ports on ``clk`` are sampled and driven at its rising edge, ports on ``ring_clk`` at the rising
edge of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 12 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Compute clock, 137.5 MHz (7.27 ns); 160 MHz (6.25 ns) in release 1.3's grade
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, up to 25 MHz, asynchronous to ``clk``. It may stop while ``ring_shift`` and
       ``ring_update`` are low.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - Compute reset, asserted low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - Ring reset, asserted low
   * - ``ant_tdata``
     - in
     - 64
     - ``clk``
     - 2.9 ns
     - Antenna a in bits 8a+7:8a, one sample per beat
   * - ``ant_tuser``
     - in
     - 128
     - ``clk``
     - 2.9 ns
     - Antenna a in bits 16a+15:16a, spectrum index, read on a packet's first beat only
   * - ``ant_tvalid``
     - in
     - 8
     - ``clk``
     - 2.9 ns
     - Bit a for antenna a
   * - ``ant_tlast``
     - in
     - 8
     - ``clk``
     - 2.9 ns
     - Bit a marks the last beat of a packet of antenna a
   * - ``ant_tready``
     - out
     - 8
     - ``clk``
     - 3.3 ns
     - Bit a for antenna a, a register output
   * - ``dump_tdata``
     - out
     - 64
     - ``clk``
     - 3.3 ns
     - One total, real in bits 31:0, imaginary in bits 63:32
   * - ``dump_tuser``
     - out
     - 23
     - ``clk``
     - 3.3 ns
     - Sideband, baseline and the block's first spectrum index
   * - ``dump_tvalid``
     - out
     - 1
     - ``clk``
     - 3.3 ns
     -
   * - ``dump_tlast``
     - out
     - 1
     - ``clk``
     - 3.3 ns
     - High on the 72nd word of a block
   * - ``dump_tready``
     - in
     - 1
     - ``clk``
     - 2.9 ns
     -
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - 20 ns
     - Serial configuration input
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - 20 ns
     - Shift the ring one place
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - 20 ns
     - Load the configuration and the status
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - 20 ns
     - Serial output, bit 0 of the ring
   * - ``scan_en``
     - in
     - 1
     - static in func
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static in func
     -
     - Test mode
   * - ``scan_in``
     - in
     - 5
     - ``clk``, ``ring_clk``
     -
     - Chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
   * - ``scan_out``
     - out
     - 5
     - ``clk``, ``ring_clk``
     -
     - As ``scan_in``


Antenna streams
---------------

Antenna a uses ``ant_tdata[8a+7:8a]``, ``ant_tuser[16a+15:16a]``, ``ant_tvalid[a]``,
``ant_tlast[a]`` and ``ant_tready[a]``. The eight streams are independent, and a beat may come on
any of them in any cycle. A beat carries one sample: the real part in bits 3:0 and the imaginary
part in bits 7:4, both 4-bit two's complement (-8 to 7).

A packet is the run of beats from a first beat up to and including the next beat with TLAST. The
first beat taken after ``rst_n`` and each beat taken after a TLAST beat are first beats. Packets
are not framed by a count. ``ant_tuser`` is read on the first beat only and gives the packet's
spectrum index I. Sample n of the packet (from 0) belongs to spectrum I + n mod 2^16.

A packet carries one block of one antenna. Eight packets, one per antenna, with the same index and
the same allowed length L form block I (see `Block start`_).


Computation
-----------

Set n of block I (n = 0 to L-1) holds sample n of each of the eight packets and belongs to spectrum
s = I + n mod 2^16. It is computed with the configuration in force for the block (see `Apply`_).

**Walsh phase.** With t = s mod 64 (the low six bits) and s180 and s90 the 6-bit sequence indices of
antenna a, the phase of antenna a in quarter turns is::

    phase_a = (2 * parity(s180_a & t) + parity(s90_a & t)) mod 4

**Product.** Baseline b (0 to 35) has a pair of antennas, first f and second g, set by the ring. With
x the sample of antenna f and y the sample of antenna g, the baseline forms the exact conjugate
product P = x * conj(y) and the phase difference D::

    P_re = x_re * y_re + x_im * y_im
    P_im = x_im * y_re - x_re * y_im
    D    = (phase_f - phase_g) mod 4

Any pair is allowed, including f = g.

**Rotation.** The upper sideband takes P * j^(-D) and the lower sideband P * j^(+D):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - D
     - Upper sideband (real, imaginary)
     - Lower sideband (real, imaginary)
   * - 0
     - (P_re, P_im)
     - (P_re, P_im)
   * - 1
     - (P_im, -P_re)
     - (-P_im, P_re)
   * - 2
     - (-P_re, -P_im)
     - (-P_re, -P_im)
   * - 3
     - (-P_im, P_re)
     - (P_im, -P_re)

**Accumulation.** For each baseline and sideband, the block total is the sum of the rotated products
of its L sets, real and imaginary apart, in 18-bit two's complement. A component of a rotated
product lies in -128 to 128, so a total lies within 256 * 128 = 32,768 in magnitude and cannot
overflow 18 bits. No rounding or scaling is done. Each block starts from zero with its own first
set, directly after the previous block's last set, so no set is lost or counted twice between
blocks.


Dump stream
-----------

Each block that starts gives 72 words on ``dump_*``, in this order: upper sideband of
baseline 0, lower sideband of baseline 0, upper sideband of baseline 1, and so on to the lower
sideband of baseline 35. ``dump_tlast`` is high on the 72nd word. Blocks are sent in the order in
which they started. Skipped packets give no words.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - ``dump_tdata[31:0]``
     - Real part of the total, 18 bits sign-extended to 32
   * - ``dump_tdata[63:32]``
     - Imaginary part of the total, 18 bits sign-extended to 32
   * - ``dump_tuser[0]``
     - Sideband, 0 for upper and 1 for lower
   * - ``dump_tuser[6:1]``
     - Baseline, 0 to 35
   * - ``dump_tuser[22:7]``
     - Spectrum index I of the block's first set

``dump_tvalid`` may be low between any two words, also within a block. Once high, it stays high with
``dump_tdata``, ``dump_tuser`` and ``dump_tlast`` unchanged until the word is taken.

Backpressure on ``dump_*`` loses no data. Each block holds one of seven slots in the dump buffers from
the cycle its last set is issued until its 72nd word is taken. A block's last set is issued only
while a slot is free, and the sets before it can go ahead. The held block then stalls the reader,
the FIFOs fill, and ``ant_tready`` falls (see `Deskew FIFOs`_). With ``dump_tready`` held low from
reset, seven blocks are completed and the last set of the eighth waits, which sets status bit 5.


Dump buffers
~~~~~~~~~~~~

The two dump buffers are ``u_dump_usb`` for the upper sideband and ``u_dump_lsb`` for the lower, each
a 256x64 SRAM of which words 0 to 251 are used. The n-th block since ``rst_n`` (from 0) takes slot
n mod 7, and baseline b of it is held at address 36 (n mod 7) + b in both buffers. The block index
travels in the upper-sideband word only.

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - Bits
     - ``u_dump_usb``
     - ``u_dump_lsb``
   * - 17:0
     - Real part of the upper-sideband total
     - Real part of the lower-sideband total
   * - 35:18
     - Imaginary part of the upper-sideband total
     - Imaginary part of the lower-sideband total
   * - 51:36
     - Spectrum index I of the block's first set
     - 0
   * - 63:52
     - 0
     - 0


Configuration ring
------------------

The ring is one shift register of 329 bits, R[328:0], on ``ring_clk``. It runs from ``ring_in``
through the top's segment (113 bits) and the segments of ``u_tile0`` to ``u_tile3`` (54 bits each)
to ``ring_out``. Bit i of a segment SEG[N-1:0] is ring bit R[base + i]:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Ring bits
     - Segment bits
     - Field
   * - R[223:216]
     - top [7:0]
     - Status (read only, see `Status`_)
   * - R[232:224]
     - top [16:8]
     - Block length L, 128 to 256, R[224] is its least significant bit
   * - R[238+12a:233+12a]
     - top [22+12a:17+12a]
     - s90 of antenna a (a = 0 to 7)
   * - R[244+12a:239+12a]
     - top [28+12a:23+12a]
     - s180 of antenna a
   * - R[215:162]
     - ``u_tile0`` [53:0]
     - Pairs of baselines 0 to 8
   * - R[161:108]
     - ``u_tile1`` [53:0]
     - Pairs of baselines 9 to 17
   * - R[107:54]
     - ``u_tile2`` [53:0]
     - Pairs of baselines 18 to 26
   * - R[53:0]
     - ``u_tile3`` [53:0]
     - Pairs of baselines 27 to 35

Within a tile segment, unit u holds baseline b = 9k + u of tile k, with its first antenna f in bits
6u+2:6u and its second antenna g in bits 6u+5:6u+3. Antennas are numbered 0 to 7.

**Shift.** At a rising ``ring_clk`` edge at which the ring shifts, R[i] takes R[i+1] for i below 328,
and R[328] takes ``ring_in``. ``ring_out`` shows R[0]. The host sends R[0] first and R[328] last, 329
shifting edges in all. Sampled at the same edges, ``ring_out`` gives the old R[0], R[1] up to R[328]
in the same order, so one pass reads the ring while it loads a new one. Bits 7:0 of the top segment
shift like any other bit.

**Update.** At a rising edge at which ``ring_update`` is high and the ring is open (from E6 after
``ring_rst_n``, see `Resets`_), the top accepts the update when all of these hold:

* ``ring_shift`` is low at that edge,
* no update is pending (status bit 4 is low before the edge),
* the compute side is out of reset (from F4 after ``rst_n``, see `Resets`_),
* the L field R[232:224] lies in 128 to 256.

Otherwise the update is refused. At an accepting edge each segment copies its shift register into
its shadow (the top its L and 16 indices, each tile its pair map) and the update becomes pending. At
a refusing edge no shadow changes and status bit 3 sets. At both, the top segment's bits 7:0 load
the status instead of shifting. If ``ring_shift`` is high at that edge, the rest of the ring shifts
as usual, so the old R[224] is lost. The update changes no other ring bit.

**Handshake.** An accepted update stays pending, and status bit 4 stays high, until the compute side
has applied it and its acknowledge has come back through a synchronizer on ``ring_clk``. Every update
is refused while one is pending. The pending state rises on the accepting edge itself, so an update
on the very next edge is refused. A pending update survives ``ring_rst_n`` and is dropped by
``rst_n`` (see `Resets`_).


Status
~~~~~~

Status loads into R[223:216] at every edge from E6 on at which ``ring_update`` is high, accepted or
refused. Bits 2:0 and 5 are clk-domain flags, brought to ``ring_clk`` through two-flop synchronizers, so a
flag set or cleared before the third ``ring_clk`` edge ahead of an update edge shows at that edge, and
one set or cleared later may or may not show. Bit 3 includes a
refusal at that edge, and bit 4 is its value just before the edge. Bit 4 therefore reads 0 at the
accepting edge itself and 1 at every later update edge until the acknowledge has returned.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 48 20

   * - Bit
     - Name
     - Domain
     - Set when
     - Cleared by
   * - 0
     - align
     - ``clk``
     - A head packet is skipped because its index is older than another head's (rule 2)
     - ``rst_n``, and from release 1.5 an apply
   * - 1
     - length
     - ``clk``
     - A head packet is skipped for its length (rules 1 and 3)
     - ``rst_n``, and from release 1.5 an apply
   * - 2
     - overflow
     - ``clk``
     - A head packet that had more than 256 samples is skipped (rule 1)
     - ``rst_n``, and from release 1.5 an apply
   * - 3
     - refused
     - ``ring_clk``
     - An update is refused
     - ``ring_rst_n``
   * - 4
     - pending
     - ``ring_clk``
     - An update is accepted
     - Its acknowledge, or ``rst_n``
   * - 5
     - stall
     - ``clk``
     - At a ``clk`` edge the reader holds a block's last set because all seven dump slots are taken
       (see `Dump stream`_)
     - ``rst_n``, and from release 1.5 an apply
   * - 7:6
     -
     -
     - Always 0
     -

Bits 0 to 3 and bit 5 are sticky (from release 1.5, bits 0, 1, 2 and 5 up to the next apply). Bit 5 shows that backpressure on the dump stream has held a
block back, before it reaches the inputs as a low ``ant_tready``. It stays 0 while every block finds
a free slot, as in a sustained stream that takes every dump word at once.

From release 1.5, bits 0, 1, 2 and 5 are also cleared when an accepted update applies, so that they
report what happened under the configuration in force. The clear takes effect at the ``clk`` edge at
which the active L is loaded (see `Apply`_), for all four bits at that one edge. The RTL lets an event
of the same cycle set its bit at that edge, so the set would win over the clear, but no flag event
falls in the cycle of an apply: a head check either starts a block or skips heads, an apply on a
bubble needs the reader idle, and a block's last set cannot wait for a slot while the next block is
decided, because that decision needs at least eight sets of the current block still to go. The order
of a clear and a set in one cycle therefore cannot be seen at the ports. A refused update clears
nothing, and bits 3 and 4 are not affected by an apply.

Every accepted update clears the flags when it applies, also one that loads the configuration that
is already active, as a read of the status by an update does. An event that sets a flag after the
read's synchronizer window and before the apply is therefore cleared without being read. Only a
refused update reads the status without a clear, and it sets bit 3. After an apply, bit 5 can still
set for the last set of the block before the applying block, which ran on the old configuration.

A clear reaches the status through the same synchronizers as a set, one for each bit. At an update
edge a flag shows the value that its synchronizer sampled two ``ring_clk`` edges earlier, so a set or
a clear before the third ``ring_clk`` edge ahead of the update edge shows at that edge, one after it
may or may not show, and each of the four bits may or may not show it on its own, so a read in that
window can show some of the cleared bits still set. At the first update edge after the accepting edge at which bit 4 reads 0
again, every bit shows the clear, and only events after the apply can have set it since. Releases 1.1 to 1.4 clear the four bits by
``rst_n`` only.


Apply
~~~~~

The active configuration is L and the 16 Walsh indices in the top and the pair maps in the tiles.
Its reset value is L = 256, all indices 0 and all pairs f = g = 0.

A pending update becomes ready for the reader at most 12 clk cycles after its accepting edge. From
then until it applies:

* Packets of both the active L and the pending L are allowed.
* The first block of the pending L that starts applies the update. An update that keeps L applies at
  the next block that starts. A block of the active L that starts while the two differ does not
  apply it and runs on the old configuration.
* While no block is being issued and all FIFOs hold no word and no packet in progress, the update
  applies at once on a bubble.

An update stays pending until a block of its L or a bubble applies it, or ``rst_n`` drops it.
Each accepted update applies once. The applying block and all later blocks use the new L,
indices and pair maps for all their sets, and all earlier blocks use the old ones. Inside the
design, the top's active L changes when the reader decides to start the applying block, the top's
indices load as that block's first set enters the Walsh stage, and each tile loads its pair map as
the set passes its first stage (see `Tile ports`_). After the apply only the new L is allowed.

In the RTL the cycles are these. Cycle 0 is the cycle in which the last TLAST of a block's eight
packets is taken, with the reader idle.

* An update is ready from the sixth ``clk`` edge after its accepting edge, or the seventh where the
  request's synchronizer resolves late.
* The reader reads the eight headers in cycle 4 and tests them, with the update's readiness, in
  cycle 7. It decides to start the block, or to skip heads by rules 1 and 3, in cycle 8. Where the
  eight indices differ, it first runs its index search over the heads, and decides a skip by rule 2
  (an older index, or no index newest) in cycle 25, so status bit 0 sets at the edge that ends
  cycle 25. With the reader busy, the headers are read and the decision taken later, never earlier.
* An applying block changes the active L at the edge that ends cycle 8. Its first set enters the
  Walsh stage at the edge that ends cycle 17, which loads the new indices, and is on ``bus_in`` of
  ``u_tile0`` with the apply bit in cycle 19.
* An apply on a bubble is on ``bus_in`` of ``u_tile0`` two cycles after the update is ready.
* The compute side acknowledges at the edge that ends the fifth cycle after the one in which the
  apply set or bubble is on ``bus_in`` of ``u_tile0``, when the last tile has loaded its pair map.
  Status bit 4 reads 0 from the third ``ring_clk`` edge after that, or the fourth where the
  synchronizer resolves late.
* From release 1.5, status bits 0, 1, 2 and 5 clear at the edge at which the active L is loaded,
  also where the update keeps L: the edge that ends cycle 8 for an applying block, and for an apply
  on a bubble the edge that ends the first cycle in which the update is ready and the bubble's
  conditions hold. That edge comes at least seven ``clk`` cycles before the acknowledge.

Seen from outside, the configuration changes once, at a block boundary in dump order. Every block
whose first word is presented before the accepting edge uses the old configuration. At the latest,
the new configuration is used by the first block of the pending L that starts from packets which all
ended (TLAST taken) 12 or more clk cycles after the accepting edge. Packets of a new L that end before the accepting edge,
or less than 12 clk cycles after it, may be skipped with status bit 1.

Status bit 4 falls, and the next update can be accepted, once the acknowledge has returned. With the
inputs idle (no packet stored or in progress and no block being issued), that is at most 40 clk
cycles after the accepting edge and then three ``ring_clk`` edges.
In traffic at the nominal clock frequencies it is before the first word of the applying block is
presented.

After ``rst_n`` alone, the host must shift in the full configuration before the next
``ring_update``, because an update copies the shift registers, not the kept shadows, into the
configuration.


Deskew FIFOs
------------

Each antenna has a FIFO of 256 words of 32 bits. A stored packet of n samples takes one header word
and ceil(n/4) data words, four samples to a word. At L = 256 a packet takes 65 words, at L = 128 it
takes 33. The words stay taken until the reader has read or skipped the packet.

The packet being received takes its header word at its first beat and a new data word at samples 0,
4, 8 and so on up to 252. At TLAST the header records the index, the length (1 to 256), an overflow
bit and a done bit, and the packet is complete. A packet with more than 256 samples keeps its first
256, and its later beats are taken and dropped until TLAST. It is then completed with length 256
and the overflow bit set, and the reader skips it (rule 1).

``ant_tready[a]`` is high in a cycle when antenna a is out of reset and its next beat would find the
words it needs: two for a first beat, one for sample n of a packet when n is a multiple of 4 below
256, and none otherwise. It is a register output and does not depend on ``ant_tvalid``. The
register counts every beat taken up to and including the edge that sets it, and the words that the
reader freed before that edge. When the reader frees words is internal.

``ant_tready`` also falls after the TLAST beat of a packet of six samples or fewer is taken while
the header of the packet before it still waits for the SRAM's write port. It is then low for at
most six cycles. Packets of an allowed length never meet this.

With the reader stalled from reset (another antenna sends nothing), the rule gives exact counts: at
L = 256 an antenna takes three packets and the first 240 samples of a fourth, and at L = 128 seven
packets and the first 96 samples of an eighth. A packet longer than 256 samples does not hold
``ant_tready`` low once it is the only packet stored.


Block start
~~~~~~~~~~~

The head packet of an antenna is the oldest packet in its FIFO that has been neither issued nor
skipped. The reader acts only when the head packets of all eight antennas are complete. It then applies
these rules in order, and the first that skips a packet ends the step. Skipped packets are dropped
by their recorded length, and the reader acts again when all eight heads are complete.

The allowed lengths are the active L, and also the pending L while an update is ready.

1. Each head with the overflow bit set is skipped (status bit 2), and each other head whose
   length is not allowed is skipped (status bit 1).
2. Otherwise, each head whose index is older than the index of another head is skipped (status
   bit 0). Index i is older than index j when (j - i) mod 2^16 lies in 1 to 32,768, so of any two
   different indices at least one is older. Only heads with the newest index are kept, where one
   index is newer than all the others. Where none is, as with two indices 32,768 apart or three
   spread around the circle, every head is skipped.
3. Otherwise the eight indices are equal. If the lengths differ, each head whose length is not the
   pending L is skipped (status bit 1).
4. Otherwise the block starts with the common index and length. It carries the apply when an update
   is ready and its length is the pending L.

A block that has started is issued in full. Its eight packets are freed as they are read.


Throughput and latency
----------------------

With all eight antennas sending packets of one length L from 128 to 256, aligned and with
``ant_tvalid`` high in every cycle, and ``dump_tready`` high, the design takes one beat per antenna in
each cycle (``ant_tready`` stays high) and issues one sample set per cycle. Blocks follow each other
without a bubble once the first has started, and the dump stream keeps up. Measured over the blocks
after the first, the rate is 1.0 set per cycle.

The latencies below are bounds for any implementation. The RTL's own figures follow the table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From
     - To, at most
   * - Last TLAST taken of a block's eight packets, with no other block waiting or being issued,
       and ``dump_tready`` high
     - First word of the block presented within L + 96 clk cycles, and its ``dump_tlast`` taken
       within L + 192
   * - Accepting edge of an update
     - Update ready for the reader within 12 clk cycles
   * - Accepting edge of an update, with the inputs idle
     - Status bit 4 low within 40 clk cycles and then three ``ring_clk`` edges

For the lone block of the first row, the RTL presents the first word L + 65 cycles after the cycle
in which the last TLAST is taken, and ``dump_tlast`` is taken L + 136 cycles after it, with the 72
words in consecutive cycles. The block's last set is on ``bus_in`` of ``u_tile0`` L + 18 cycles
after that TLAST, and the drain and the first read follow as in `Tile ports`_. The update figures
are given in `Apply`_.


Resets
------

Each reset is asserted low and is released through two-flop synchronizers. Either reset may be
asserted for any time, also between two clock edges. ``rst_n`` takes effect at once. ``ring_rst_n`` takes ``ring_out`` to 0 at once and takes effect on the ring at the first
rising ``ring_clk`` edge after it falls (from release 1.6, see below). Edges after a release are
named as follows:

* C1 is the first rising ``clk`` edge after ``rst_n`` rises, and F1 the first rising ``ring_clk``
  edge after ``rst_n`` rises.
* E1 is the first rising ``ring_clk`` edge after ``ring_rst_n`` rises.
* In each case the release meets the recovery time before edge 1, and edge k is the k-th such edge.

**rst_n alone.** While ``rst_n`` is low:

* ``ant_tready`` and ``dump_tvalid`` are low.
* The FIFOs, the reader, the Walsh generators, the tiles' pipelines, accumulators and holding
  registers, the dump buffers and the output stage are empty. Stored and partly received packets
  are lost, and so are blocks not fully sent, so a dump packet can end without TLAST.
* Status bits 2:0 and 5 are clear. They reach the status through their synchronizers, so they read 0
  at every update from F1 on where ``rst_n`` was low over at least two ``ring_clk`` edges. A pending
  update is dropped on both sides, status bit 4 falls and the update is not applied.
* The active configuration has its reset value.
* The ring is untouched. Its shift registers, shadows and status bit 3 keep their values, and
  ``ring_shift`` works as usual.

``ant_tready`` rises after C3, so the first beat can be taken at C4, and it is a first beat on its
antenna. An update is refused, with status bit 3, at each open edge while ``rst_n`` is low and up to
F3, and can be accepted from F4. The configuration stays at its reset value until the host has
shifted in a full configuration and issued an update (see `Apply`_).

**ring_rst_n alone.** ``ring_out`` is 0 from the fall of ``ring_rst_n``. The ring takes the reset at
the first rising ``ring_clk`` edge after the fall, at that edge in every segment alike. An update at
that edge is accepted or refused as if the reset had not come, and an accepted one stays pending and
applies. Right after that edge all 329 ring bits and status bit 3 clear, so whatever else the edge
shifted or loaded into the ring is lost. From the second edge after the fall, while ``ring_rst_n`` is
low and up to E5, ``ring_shift`` and ``ring_update`` are ignored, with no status load and no flag. A
fall within setup time of an edge takes effect at that edge or at the next. Where ``ring_rst_n``
rises before its first edge, that edge is E1; where ``ring_clk`` stops during the reset, it is the
first edge when the clock comes back. The shadows, a pending update (which still applies and is
acknowledged), the active configuration, status bits 2:0, 4 and 5 and all traffic on ``clk`` are
unaffected (from release 1.5 the pending update's apply clears bits 2:0 and 5, as any apply does). E6
is the first edge at which ``ring_shift`` shifts and ``ring_update`` acts. With ``ring_shift`` and ``ring_in`` held high
from E1, ``ring_out`` is 0 up to E334 and 1 after it. The ring reset leaves the L field at 0, so an
update without a full shift first is refused. Releases 1.1 to 1.5 clear the ring at once, and an
update edge that comes a few nanoseconds after the fall can be taken by some segments and not by
others (release notes, known limits of release 1.5).

**Both resets.** The effects add. The shadows then hold unknown values, but nothing is pending, so the
reset configuration stays until an update is accepted and applied.


Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A write and a read of one deskew SRAM in one cycle
     - The order is free. The SRAM takes one access per cycle and the other waits. Nothing is lost,
       no beat is refused for it and the throughput holds.
   * - A drain write and an output read of a dump buffer in one cycle
     - The drain write goes first and the read waits. ``dump_tvalid`` may drop, nothing is lost and
       the order of words is kept.
   * - ``ring_update`` while an update is pending
     - Refused, status bit 3 sets, and the pending update goes on.
   * - ``ring_shift`` and ``ring_update`` at one edge
     - The ring shifts and the update is refused, as in `Configuration ring`_.
   * - Apply and a block start
     - The apply travels with the block's first set, so the whole block uses the new configuration.
   * - A block end while both dump buffers are full
     - The last set waits until a slot is free, and status bit 5 sets. Nothing is lost.
   * - A clk-domain flag set near an update edge
     - The order is free. The flag shows at that edge or at a later one.
   * - A clear of the flags at an apply near an update edge (release 1.5)
     - The order is free, for each flag on its own. A flag may still show set at that edge and shows
       the clear at a later one.
   * - A flag event and an apply in one cycle (release 1.5)
     - Cannot occur (see `Status`_). The RTL lets the event set its flag.
   * - A beat offered in the first cycle after ``rst_n`` rises
     - Not taken before C4 (``ant_tready`` low).
   * - ``dump_tready`` in the first cycle after ``rst_n`` rises
     - No effect, ``dump_tvalid`` is low until a block is ready.
   * - ``ring_shift`` or ``ring_update`` in the first cycle after ``ring_rst_n`` rises
     - Ignored from the second edge after the fall up to E5, acted on from E6.
   * - ``ring_update`` at the first ``ring_clk`` edge after ``ring_rst_n`` falls, also where
       ``ring_rst_n`` has risen before that edge, which is then E1 (release 1.6)
     - Decided as if the reset had not come, alike in every segment. An accepted update stays pending
       and applies; the ring's bits and status bit 3 clear right after the edge.
   * - ``ring_update`` in the first cycle after ``rst_n`` rises
     - Refused with status bit 3 up to F3, accepted from F4.


Tile ports
----------

A tile holds nine baseline units and one 54-bit ring segment. It is instantiated four times, with no
parameter override (``BASELINES_PER_TILE`` = 9).

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 8 12 44

   * - Port
     - Edge
     - Dir
     - Width
     - Clock
     - Function
   * - ``bus_in``
     - west
     - in
     - 84
     - ``clk``
     - Antenna bus, registered at the west edge (stage 1)
   * - ``ring_in``
     - west
     - in
     - 1
     - ``ring_clk``
     - Into SEG[53]
   * - ``ring_shift_in``
     - west
     - in
     - 1
     - ``ring_clk``
     - Shift enable from the top, already gated
   * - ``ring_update_in``
     - west
     - in
     - 1
     - ``ring_clk``
     - Accepted update from the top
   * - ``bus_out``
     - east
     - out
     - 84
     - ``clk``
     - ``bus_in`` one cycle later, from east-edge registers
   * - ``ring_out``
     - east
     - out
     - 1
     - ``ring_clk``
     - SEG[0]
   * - ``ring_shift_out``
     - east
     - out
     - 1
     - ``ring_clk``
     - ``ring_shift_in``, without a register
   * - ``ring_update_out``
     - east
     - out
     - 1
     - ``ring_clk``
     - ``ring_update_in``, without a register
   * - ``clk``, ``ring_clk``
     - south
     - in
     - 1 each
     -
     - Clocks
   * - ``rst_n``, ``ring_rst_n``
     - south
     - in
     - 1 each
     - asynchronous
     - The top's ``rst_n`` and ring reset, released through the tile's own synchronizers. From release
       1.6 ``ring_rst_n`` comes from the top's ring reset register, which changes just after a
       ``ring_clk`` edge, and in test mode from the pin
   * - ``dump_shift``
     - south
     - in
     - 1
     - ``clk``
     - Shift the holding registers one unit
   * - ``dump_usb``
     - south
     - out
     - 36
     - ``clk``
     - Upper-sideband holding register of unit 0, real in 17:0, imaginary in 35:18
   * - ``dump_lsb``
     - south
     - out
     - 36
     - ``clk``
     - Lower-sideband holding register of unit 0, same format
   * - ``scan_en``, ``test_mode``
     - south
     - in
     - 1 each
     - static in func
     - As at the top
   * - ``scan_in``, ``scan_out``
     - south
     - in, out
     - 5 each
     - ``clk``, ``ring_clk``
     - Chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``

The east ports sit at the same offsets as their west twins, so that neighbours connect straight
across.

.. list-table:: Antenna bus
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 10a+3:10a
     - Real part of antenna a's sample (a = 0 to 7)
   * - 10a+7:10a+4
     - Imaginary part of antenna a's sample
   * - 10a+9:10a+8
     - Walsh phase of antenna a, in quarter turns
   * - 80
     - valid
   * - 81
     - first, the first set of a block
   * - 82
     - last, the last set of a block
   * - 83
     - apply, load the pending configuration, with valid and first or on a bubble

A cycle with valid low is a bubble. It changes no accumulator, holding register or dump state, and
its other bits have no meaning apart from apply.

A set on ``bus_in`` in cycle c is in stage k of the unit pipeline after the k-th rising edge that
follows. Stage 3 selects the unit's two antennas with the active pair map, stage 4 forms P and D,
stage 5 rotates, and stage 6 accumulates as in `Computation`_. On a valid set the accumulator takes
the rotated product if first is set and its sum with the accumulator otherwise. On a valid last set
the holding registers take that same value, and the accumulator starts again with the next valid set,
which carries first. The holding registers therefore hold a block's totals from the sixth edge after
its last set was on ``bus_in``.

``dump_usb`` and ``dump_lsb`` show unit 0 at all times. At an edge with ``dump_shift`` high, unit u
takes the holding values of unit u+1 and unit 8 takes zero. The top samples the dump ports at each
edge at which ``dump_shift`` is high, nine edges in a row, which gives units 0 to 8 in order. A
holding load takes precedence over a shift at the same edge, and the top does not ask for both.

The top drains a block at fixed cycles. With cycle 0 the cycle in which the block's last set is on
``bus_in`` of ``u_tile0``, the holding registers of ``u_tile(k)`` load at the edge that ends cycle
5 + k, and ``dump_shift`` of ``u_tile(k)`` is high in cycles 7 + 9k to 15 + 9k. At the edge that
ends each of these cycles the sampled pair of totals is taken as a write to both dump buffers. The
output stage reads the buffers from cycle 43, after the last drain write, and the block's first word
is presented in cycle 47 at the earliest.

At a ``ring_clk`` edge with ``ring_shift_in`` high, SEG[i] takes SEG[i+1] and SEG[53] takes
``ring_in``. At an edge with ``ring_update_in`` high, the shadow takes SEG and the tile's request
toggles. The tile brings the request into ``clk`` through its own synchronizer. When the apply set
or bubble is in stage 1 and the request is pending, the active pair map takes the shadow at the edge
at which that set moves to stage 2. The apply set is therefore the first to be selected with the new
map, and all sets ahead of it use the old one.

``rst_n`` clears the tile's pipeline, accumulators, holding registers and request state, and sets
the active pair map to f = g = 0. ``ring_rst_n`` clears SEG. The shadow has no reset. The top keeps
valid low for at least eight cycles after ``rst_n`` is released and drives ``ring_shift_in`` and
``ring_update_in`` only from E6, so the tiles' synchronizers have released first.


Test ports
----------

In func mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1, and ``clk`` and
``ring_clk`` run at 25 MHz. Chain i runs from ``scan_in[i]`` through chain i of ``u_tile0`` to
``u_tile3`` and then through the top's own part of it to ``scan_out[i]``. Chains 0 to 3 are on ``clk``
and chain 4 on ``ring_clk``, and no chain mixes the two. ``test_mode`` lets ``rst_n`` and
``ring_rst_n`` act directly, past the synchronizers, and ``scan_en`` opens every clock gate. The
functional ports have no meaning in shift mode.
