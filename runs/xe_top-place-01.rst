xe_top placement 01
===================

The first full netlist of the top (15,706 cells at synthesis, speed goal, tiles as black boxes)
was taken through floorplan, power grid, pins and placement with ``make top-place``. The netlist
came from the RTL of the working tree on top of commit 4da016b, synthesized by the level-generic
script into ``build/xe_top/synth`` because the design file did not yet list the top's modules. The
tiles were the stand-in abstract of 525.12 x 1,050.84 um. Timing is at the slow corner with
placement parasitics and ideal clocks.

Channel from the deskew strip to the collector strip
----------------------------------------------------

In the first floorplan the gaps inside the north deskew row were all 40.32 um and the gap between
the dump buffers sat 90 um east of the one between deskew 5 and 6, so the signals from the deskew
strip to the collector strip turned twice in the 9.74 um gap between the rows. The router's
estimate after legal placement found the crowding at that corner::

    The tightest area, (979.2, 489.6) (1008.0, 518.4) um, asks for 127% of what detailed routing
    fills with ease; 1% of the die asks for over 100%, and what passes 115% adds up to 63 tracks.

The gap between deskew 5 and 6 was widened to 60.48 um, with the 60.48 um gap between the dump
buffers straight over it, which gives one straight channel from the deskew strip to the collector
strip.

==================================  ====================  ====================
Figure (after legal placement)      gaps 40.32, offset    gaps 60.48, in line
==================================  ====================  ====================
Tightest routing area               127%                  110%
Share of the die over 100%          1%                    1%
Tracks over 115%                    63                    0
Worst setup slack                   +0.91 ns              -2.24 ns
==================================  ====================  ====================

The slack of the second run is not a result of the channel. Both runs end before any timing repair,
and the second draw left a weak gate of the reader driving 1 mm of wire; the next record follows
that up. Detailed routing was not run, so the estimate stands unchecked by the router itself.
