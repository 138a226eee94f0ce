Antenna strict 03
=================

The stricter antenna deck (the kit's deck with a diode counting only on the net it joins, made
anew from the kit's deck at each run) on two GDS files, by the make targets that now hold the
whole comparison:

* ``make antenna-strict-eco`` on release 1.2's top GDS from the build of ``make-signoff-05``,
  with the nets that release 1.2's ECO added or routed again, found by ``scripts/changed_nets.py``
  as the nets whose DEF blocks differ from release 1.1's routed top after its timing ECO. It found
  48 nets, the figure of sign-off's frozen check. The deck's two runs took 1,116 s side by side at
  two threads each, and the report of the listed nets 21 s.
* ``make antenna-strict-160`` on release 1.3's top GDS from the build of ``grade-160-01``, with
  the grade tile's layout: 1,119 s.

Release 1.2::

    strict deck: 0 markers in 31 rules
    worst cumulative metal ratio: 199.5 up to Metal4, limit 200, net net5083 (rebuffer5113/A), gate at (422.15, 539.39) in xe_top
    worst cumulative via ratio: below 2 (no gate reported), limit 20
    listed nets: 48, 48 with gate pins, 192 gate pins, 10 of them reported by the ratio run
    worst cumulative metal ratio on the listed nets: 81.1 up to Metal4, limit 200, net eco_stall_slots_full (eco_stall_set_ao/A2)
    worst cumulative via ratio on the listed nets: below 2, limit 20

Release 1.3::

    strict deck: 0 markers in 31 rules
    worst cumulative metal ratio: 199.3 up to Metal4, limit 200, net net5530 (rebuffer7331/A), gate at (1896.84, 516.84) in xe_top
      by layer: Metal1 0.7, Metal2 0.8, Metal3 17.3, Metal4 180.4
    worst cumulative via ratio: below 2 (no gate reported), limit 20

The figure of 81.1 on the ECO's nets, which ``antenna-strict-02`` gave from a comparison outside
the repository, is repeated by the make target. A gate of a listed net that the ratio run (limits
cut to a tenth) does not report lies below a ratio of 20. The targets report and do not judge; the
ratios of 199.5 and 199.3 are under the deck's limit of 200, and both GDS files have no marker.
