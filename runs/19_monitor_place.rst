=====================================================
Run 19: txfb_monitor through placement and the tree
=====================================================

Run 19 is the first layout of the final-drop revision ``txfb_monitor``,
in the outline, pins and SRAM places of the base, with the flow of
``806ce2e`` (``make REVISION=txfb_monitor``, six threads). It holds three
trials at global route, none of which removed the overflow, so no
detailed route was started.

Synthesis and the monitor's place
=================================

The revision synthesizes to 30,907 cells (the base: 26,265), 1,077,652 um2
with the SRAMs against the base's 993,000. With its scan flops the monitor
itself is 82,408 um2 of cells, against the plan's 8% of the base's logic:
the reserved place of 266 x 363 um beside pair D would be 85% full. The
monitor's region therefore keeps the place's lane, foot and height and
reaches east to the core's edge (440.1 x 363.0 um), where it is 53.7% full
at placement. The floorplan check passes the die, the pins and the SRAMs
against the base and reports the core at 51.9% at placement (681,574 um2
of cells), 58.2% projected after the tree and repairs, against the
revision's target of 55%.

Trials at global route
======================

=====  ===========================================  ===========  =========
trial  change                                        tree         overflow
=====  ===========================================  ===========  =========
a      the region as above, density 0.55             3.118 ns,    793 after
                                                     1,419 pads   15 iter.
b      the padding floor capped at 2.77 ns           3.118 ns,    702 after
                                                     8 pads       15 iter.
c      density 0.60 (the placer's least feasible     3.038 ns,    1,392
       density outside the region is 0.58)           4 pads       after 15
d      trial b with 20 iterations, then going on     3.118 ns     3,278
       with the overflow (stopped before routing)
=====  ===========================================  ===========  =========

The tree column gives the latest sink after the trim, on the placement
estimate with the SDC's derates; the base's trimmed tree ended at 2.745 ns
(run 17). Trial a's padding pulled 670 leaves up after one untrimmable
gated branch of the polyphase unit, which is why the floor is now capped.

What the figures show
=====================

- The placer's least feasible density outside the monitor's region is
  0.58 (610,830 um2 of cells in 1,050,552 um2 of rows), above the target of
  0.55, where the base's was 0.53; its routability inflation stayed at
  +1.0% against +3.8% in the base.
- Global routing demand rose from 362,691 (base, run 17) to 412,061
  (trial b), and the overflow gathers at the west ends of channels B and C
  (x 400 to 600 um, y 600 to 800 um) and at their east ends.
- The tree builder hung the west leaf that feeds the polyphase unit's
  gate on a buffer at x = 1,188 um (864 um of wire), one level deeper than
  in the base, and its unit gates came out about 0.5 ns later. Its trunk
  nets (13 with double spacing) cross the congested channels, and the
  router dropped the rule on three of them.
- Denser placement (trial c) made the overflow worse.

These are read from the logs and reports of the trials; which share of
the overflow each cause carries was not measured.

Open
====

``txfb_monitor`` has no routed database. Its monitor is 1.5 times the
planned size, so the revision does not fit the base's floorplan at the
channels' density; a floorplan that gives it room (or a smaller monitor)
and a tree built for it are the next steps.
