Antenna strict 02
=================

The stricter copy of the kit's antenna deck (``make antenna-strict``, as in ``antenna-strict-01``)
on release 1.2's top GDS, the ECO's layout of ``xe_top-stall-01`` at commit 5bc739c, with 48 nets
routed again::

    make antenna-strict ANTENNA_GDS=build/xe_top/results/ihp-sg13g2/xe_top/stall/6_final.gds \
        ANTENNA_DIR=build/antenna_strict_stall

Result
------

::

    both runs on build/xe_top/results/ihp-sg13g2/xe_top/stall/6_final.gds (xe_top) took 725 s
    strict deck: 0 markers in 31 rules
    worst cumulative metal ratio: 199.5 up to Metal4, limit 200, net net5083 (rebuffer5113/A), gate at (422.15, 539.39) in xe_top
    worst cumulative via ratio: below 2 (no gate reported), limit 20

No marker, and the worst gate is release 1.1's, on a net that the ECO did not touch. To see the
rerouted nets on their own, the gates of the ratio run were compared with those of
``antenna-strict-01`` by rule and shape, by hand in Python with the target's report reader: 106
gate entries are new in release 1.2 and 20 are gone, and no gate kept its shape with another
ratio. The worst new one is 81.1 up to Metal4, at the input of the set term's ``a21o``
(``eco_stall_set_ao``, near (1,391, 607) um), which the 510 um net from the ``and3`` of
``occupied`` reaches. The gone entries are the gates whose nets the ECO took up (worst 31.4).
That comparison is no make target and was not seen to fail on a bad input.

=====================================  ================  ================
Figure                                 Release 1.1       Release 1.2
=====================================  ================  ================
Markers of the strict deck             0 in 31 rules     0 in 31 rules
Worst cumulative metal ratio           199.5             199.5
Worst ratio on a new or rerouted gate  n/a               81.1
Worst cumulative via ratio             below 2           below 2
=====================================  ================  ================
