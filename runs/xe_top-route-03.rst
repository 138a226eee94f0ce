xe_top route 03
===============

The top was rebuilt on the tile of ``xe_tile-route-02`` (the tile's frozen outline) in the same
clean clone of commit b58b9a5, with ``make top-eco NUM_CORES=4``. The RTL is that of commit d818f14.

The top's floorplan places the tiles by their abstract's size, so the row is 76.8 um shorter and
hangs 49.14 um less far down, which widens the clock and dump channel under it from 40.00 um to
89.14 um. The channels between tiles stay at 29.76 um. Sign-off's slack and electrical checks
passed after the ECO::

    PASS  electrical   19 of 19 items passed, 99 s
    PASS  slack        45 of 45 items passed, 99 s
    figures: period_ns=7.27 setup_slack_ns=0.31833 hold_slack_ns=0.099074

On sign-off's parasitics the ECO found two hold ends failing (-0.02 ns), and it put in 194 hold
buffers with a margin of 50 ps. It also restored the buffers on ``ant_tuser[55]`` and ``ant_tvalid[7]``, and
routed 538 nets again with no violation.

==============================  ======================  ======================
Figure                          route-02 of the top     This run
==============================  ======================  ======================
Setup, slow (sign-off)          +0.342 ns               +0.318 ns
Hold, fast (sign-off)           +0.015 ns               +0.099 ns
Hold, slow (sign-off)           +0.164 ns               +0.250 ns
Capacitance misses              0                       0
Global route overflow           2,596 over adjusted,    679 over adjusted,
                                0 real                  0 real
Tightest global route area      127%, 2.7% above 100%   129%, 0.9% above 100%
Router violations               0                       0
Standard cells, area            19,830, 357,780 um2     19,335, 351,587 um2
Tile channels                   29.76 um                29.76 um
Tile clock pins, slow (tree)    1.269 to 1.326 ns       1.015 to 1.043 ns
==============================  ======================  ======================

The worst setup path runs from ``u_front.u_reader.data_read`` to the read pointer of input FIFO 0,
and the worst hold end is the data input of the SRAM in input FIFO 4 at the fast corner.

Not checked
-----------

* No whole sign-off ran on this layout in the run itself. The top's slack and electrical checks did;
  the whole run on the same layout is ``xe_top-signoff-02``.
* The placed top reported -1.43 ns before the tree (the reader's ``active_length`` behind a
  ``nor4_1`` with 0.15 pF of load). The top's flow repairs timing only behind the tree, where the
  worst setup was +0.87 ns, so this was not traced further.
* The ECO's stamp was missing after ``make top-eco``, so the next ``make top-eco`` will redo the
  ECO.
