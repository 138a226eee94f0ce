xe_top route 01
===============

The top was built on the hardened tile's views through detailed routing, fill and GDS with
``make top-final NUM_CORES=4``, and its timing was closed by an ECO on the routed layout
(``make top-eco``). The RTL is commit 1070b1d's with the reader and input FIFO changes of the
working tree, and the tile views are the first set of the rebuilt tile. This run decided the ECO
stage. A second build on the tile's later views (sign-off's own parasitics for each corner) and
the RTL of commit 937586b's working tree went the same way, and its figures are in the last column
of the table.

Route
-----

Global routing behaved as on the stand-in (xe_top-grt-01), with the overflow above the adjusted
capacity only, and 131% of what detailed routing can fill in the tightest area, with 3.0% of the
die above 100%. Detailed routing started from 2,508 violations and ended with none after eight
iterations, in under a minute, at 2,177,063 um of wire (``tools/logs/xe_top-route-01.log``).

The flow's final report, on its own extraction, gave +0.44 ns of setup and +0.07 ns of hold.

One run tried to move the cause of the congestion, by holding the registers of the eight input
FIFOs and of the reader (4,847 cells) in the band south of the dump buffers. Global routing then
failed outright, since the FIFOs' read data and the bus had to leave the band through too few
tracks: 6,125 nets had to cross the band's edge, where the router counted 2,602 tracks, and the
tightest area held 33 times what detailed routing can fill, with 22.7% of the die above 100%
(``tools/logs/xe_top-route-01.log``).

The placer's own spread of that logic is kept.

Sign-off before the ECO
-----------------------

``signoff run --only slack,electrical`` on that layout found three misses::

    fail setup/func/slow_1p08V_125C: -0.2077 ns (at least 0),
      u_front.g_fifo[6].u_fifo.rd_pointer[3]$_DFFE_PP0P_/Q to u_front.u_walsh.u_index_gate.u_cell/GATE
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5152/X 301.1 fF (at most 300)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ant_tvalid[7]

The setup miss is a clock gate enable. The gate is clocked 0.98 ns before the launching register,
and the path crosses the die through an ``a22oi_1`` and a ``nand4_1`` that drive 111 fF and 74 fF
with 1.4 ns edges. The flow's extraction read the same path at +0.44 ns. Sign-off's slow corner
takes the maximum RC, which makes every load about 10% larger, and the slow edges multiply that.
The buffer of ``ant_tvalid[7]`` was turned into an inverter by the timing repair inside global
placement and later folded into a ``nand2``.

ECO
---

The ECO script (``flow/xe_top/eco_timing.tcl``) reads the routed layout with sign-off's slow and
fast parasitics, repairs limits and setup (0.1 ns margin), repairs hold only where it fails, puts a
buffer back on every switching port that has lost it, routes the touched nets again, repeats
antenna repair while needed, and fills. The flow then writes the ``eco`` variant's report and GDS,
and sign-off reads that variant. On the first layout it inserted 136 buffers, resized 6 cells,
restored one port buffer and rerouted 252 nets with no violation and no antenna fault.

=========================  ==============  ==============  ==============
Figure                     Before ECO      After ECO       Second build
=========================  ==============  ==============  ==============
Setup WNS, sign-off slow   -0.208 ns       +0.581 ns       +0.450 ns
Setup TNS                  -0.208 ns       0.000           0.000
Hold WNS, sign-off fast    +0.075 ns       +0.075 ns       +0.046 ns
Capacitance misses         1               0               0
Ports without a buffer     1               0               0
DRC (router)               0               0               0
Standard cell area         353,944 um2     355,862 um2     356,820 um2
=========================  ==============  ==============  ==============

On the second build the ECO started from -0.15 ns of setup and four capacitance misses, and
restored three port buffers.

Own checks on the second build
------------------------------

The checks ran on sign-off's exports of the ECO layout (``--only slack,electrical``) and of the
tile's views (``--only parasitics``):

- Scan shift: five chains of 3,273, 3,269, 3,269, 3,269 and 687 flops, 13,767 in all, pass.
- Four-state reset, RTL and synthesized netlists: 21 of 21 outputs known after reset.
- Clock insertion: at most 3.208 ns from ``clk`` to any flop (slow), 1.38 ns inside a tile, and
  0.410 ns of skew between the top's port flops and the tiles' flops, against 4.6, 2.7 and 0.6 ns.
- Flat timing: slow and fast within 0.065 ns and 0.050 ns of the tile's Liberty views. The typical
  corner misses at the four ``scan_out`` pins of ``u_tile3``, whose hold slack flat is 0.12 ns
  larger than on the view (1.021 against 0.901 ns at ``scan_out[0]``). The tile alone matches its
  views within 1 ps at every corner, so the difference lies in how the top joins the tile's last
  scan outputs to its own ports.

A stricter copy of the kit's antenna deck, in which a diode protects only the net it sits on, found
no violation in the first ECO layout's GDS in 20 minutes.

Not checked
-----------

- The congestion under the tile row was left as it is, since the router clears it.
- Figures rest on RTL of a working tree that the reader and input FIFO fixes were still changing.
