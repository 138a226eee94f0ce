xe_top route 02
===============

The top was rebuilt on the RTL of commit 103caf3, which holds the ring segment's reset fix
(b8c8548) and the reader's index search with its second pass (7ea305a), in a clean build folder.
The RTL, constraints and flow files are the same at commit bb990c7, on which sign-off ran.
The tile was built first with ``make views-tile NUM_CORES=4``. Its LEF, Liberty and SDC views are
equal byte for byte to those of the repository's own build folder, and KLayout's ``strmcmp`` finds
its GDS equal too (the files differ in the header's date only). The top then ran through its ECO
with ``make top-eco NUM_CORES=4``, and sign-off's slack and electrical checks judged the layout
before and after the ECO. No flow setting and no RTL was changed.

The reader's index search
-------------------------

Synthesis reports the search as the worst path before layout, from ``candidate`` through the
16-bit ripple subtraction to the load enable of ``newest``::

    0.8440     5.8108 ^      8     0.0492     0.9851  _17454_/C -> Y (sg13g2_nor3_1) _08332_
               7.2735   arrival at u_front.u_reader.newest[3]$_DFFE_PP0P_/D (sg13g2_dfrbpq_1)
              -0.4421   slack (violated)

The enable's ``nor3_1`` takes 0.84 ns of the path, because it drives eight loads and 49 fF of
estimated wire with a 0.98 ns edge. The repair after placement splits that net, so the
gate drives two pins and 6 fF (0.19 ns). The cells of the subtraction are also about a fifth faster
on placed wires than on the synthesis estimate. From the launching clock pin the path takes 4.9 ns
after the tree, against 7.3 ns in synthesis, and it never came near the worst path of the layout:

==========================================  =============  ==============================
Stage                                       Reader path    Worst setup of the top
==========================================  =============  ==============================
Synthesis (slow)                            -0.442 ns      -0.442 ns (the reader path)
Placement, ideal clocks (flow)              +1.714 ns      +0.21 ns
After the tree, propagated clocks (flow)    +1.743 ns      +0.94 ns
Global route (flow)                         not reported   +0.37 ns (``ant_tuser[108]``)
Routed, sign-off before the ECO             +1.294 ns      +0.356 ns
After the ECO, sign-off                     +1.285 ns      +0.342 ns
==========================================  =============  ==============================

Since the path closes by 1.3 ns at sign-off, ``rtl/xe_reader.sv`` was left as it is. Pipelining the
search, or splitting its enable in the RTL, would cost cycles or registers without changing the
result.

Route
-----

Global routing ended as in the first build, with overflow above the adjusted capacity only: 1,673
gcell edges over it by 2,596 tracks, all with free tracks, and 127% of what detailed routing can
fill in the tightest area, with 2.7% of the die above 100% (``tools/logs/xe_top-route-02.log``).

Detailed routing started from 1,795 violations and ended with none, at 2,167,138 um of wire. The
flow's final report, on its own extraction, gave +0.89 ns of setup.

Sign-off before and after the ECO
---------------------------------

Sign-off's slack check passed on the routed layout, and its electrical check failed on three pins
over the capacitance limit::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer5999/X 356.2 fF (at most 300),
      u_front.bus_data[71]$_DFF_P_/Q 321 fF (at most 300)

The ECO resized 5 cells and inserted 4 buffers. It also put buffers on ``ant_tlast[3]``,
``ant_tlast[6]`` and ``ant_tvalid[6]``, which met an ``inv_8`` each. Sign-off's port check had
passed these inverters. The ECO routed 21 nets again with no violation and no antenna fault.
Setup stayed above the ECO's 0.1 ns margin, and hold met, so neither was repaired. A second
``make top-eco`` in the same folder redid the ECO with the same edits, and sign-off's figures on it
were equal to the last picosecond.

==========================  ==============  ==============
Figure                      Before ECO      After ECO
==========================  ==============  ==============
Setup, slow corner          +0.356 ns       +0.342 ns
Setup, fast corner          +2.360 ns       +2.360 ns
Hold, slow corner           +0.164 ns       +0.164 ns
Hold, fast corner           +0.015 ns       +0.015 ns
Setup TNS                   0.000           0.000
Capacitance misses          3               0
Ports without a buffer      0               0
DRC (router)                0               0
Standard cells              19,823          19,830
Standard cell area          357,691 um2     357,780 um2
==========================  ==============  ==============

The worst setup path runs from ``u_front.u_reader.set_lane[0]`` to ``u_front.bus_data[5]``. The
worst hold end is ``A_DIN[6]`` of the SRAM in input FIFO 2 at the fast corner, with +0.015 ns, and
the next ends have +0.080 ns. Cell counts and area leave out the ten SRAMs, the four tiles and the
fill.

Not checked
-----------

- Only the slack and electrical checks ran. The whole sign-off (DRC, LVS, antennas, power, the
  bench and netlist runs) was not run on this layout. The tile's netlist for LVS is made, so the
  layout is ready for it.
- The reader path at global route is not in the flow's report, which lists the worst paths only.
- The 15 ps of hold at the FIFO 2 SRAM passes, but the ECO repairs hold only where it fails, so it
  leaves this end as it is.
- The second ``make top-eco`` redid the ECO although none of its inputs had been edited. Why its stamp
  no longer matched was not found.
