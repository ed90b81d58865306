===========================================================
Run 12: spine region probes, global routing not converged
===========================================================

Three placements of run 11's design were taken to global routing to remove
the packing that run 11 found, each with its clock tree; none removed its
overflow, and each was stopped.

============================  ==========================  =====================
probe                         spine bins, legalized       global route
============================  ==========================  =====================
rectangle from the core's     56 to 77                    overflow left after
bottom edge up to 1,142.5 um,                             50 extra iterations;
exclusive fence, density                                  after 5 iterations 826
0.55                                                      (channel B, and
                                                          vertical over and
                                                          beside pair D)
the same at density 0.45      57 to 74                    overflow left after
(up to 1,376.8 um)                                        24 extra iterations
run 11's L-shaped region,     35 to 73; up to 85 north    overflow left after
released after global         of pair D                   40 extra iterations;
placement                                                 after 5 iterations 638,
                                                          561 of them vertical
============================  ==========================  =====================

The bins count cell area in 100 by 100 um squares, in hundreds of um2, as in
run 11. The overflow after five iterations, by 100 um square, of the third
probe lies on the vertical layers over pair D's upper strip (x = 700 to
1,100 um, y = 200 to 400 um) and at x = 200 to 500 um, y = 600 to 800 um::

   800    0    0    6   27   27    9    0    0    0    0    0    0
   700    0    0   47    0    0    0    0    0    0    0    0    0
   600    0    0   31   27    0    0    0   27   63    0    0    0
   400    0    0    0    0    0    0    0    4    5    8    2    0
   300    0    0    0    0    0    0    0   56   70  112   28    0
   200    0    0    0    0    0    0    0   16   20   32    8    0

Channel D opens only to the west, so its nets to the MAC lanes of channel C
leave it westward and turn north between the spine and pair C. In run 11
the legalizer had emptied those rows, by pulling the stream unit's cells from
there into the spine, and its global route converged after 13 iterations.
Once the cells stayed there, the route north from channel D overflowed.

The first probe also showed the tree's dependence on where the placer left
the unit clock gates: the transform unit's gate stood in the spine, 560 um
from its registers, and drove the wire to its subtree with its 1x output
(0.132 pF, 0.836 ns of slew; insertion 2.946 ns, skew 0.701 ns). The unit
gates now move to their sinks' centre ahead of the tree, and long gate
outputs get a buffer: insertion 2.594 ns and skew 0.431 ns on the third
probe, with every SRAM within 0.25 ns of its capture registers (``make
clock-report`` on the placement estimate).

Run 13 tried the rows north of pair D kept free of cells by a placement
blockage, with the region released as in the third probe.
