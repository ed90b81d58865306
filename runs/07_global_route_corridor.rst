=====================================================
Run 07: global route in the plan's 40 um corridor
=====================================================

The clock tree of commit ``930e36e`` (both corners, a second clustering
level, 200 um between buffers) was routed globally with the layer
adjustments lowered to 0.3 on Metal1 to Metal3 and 0.2 on Metal4 and
Metal5, and with no capacity on Metal2 to Metal4 over the SRAMs. A probe of
three extra iterations gave the congestion map below. The full run of 50
extra iterations had not removed the overflow at 43 and was stopped.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          232724        114312           49.12%             1 / 10 / 2154
  Metal4          280951         65675           23.38%             0 /  5 / 3466
  Total          1184806        448392           37.85%            17 / 18 / 5794

The overflow is vertical. About 800 tracks are missing in the east
corridor beside pairs A and B (x 1,000 to 1,050 um, y 1,000 to 1,500 um)
and at the spine's edge, and every gcell row over ``u_bank1`` and
``u_bank2`` carries some 157 nets that the router drove across the strip
because both ways round were full. These gcells have no capacity, so no
number of iterations removes them.

The SRAMs' own obstructions cause the rest of the picture. Their Metal4
obstruction covers half a strip, but no Metal2 or Metal4 track is free over
a strip's whole height, so routes that the router sees over a strip cannot
be built. The run before (run 06) had let the router use that capacity.

Fix for the next run: the east corridor was widened from 40 to 120 um
beside pairs A to C, and the die from 1,069.92 to 1,149.6 um (height
1,837.08 um at 1.6:1).

=================================  ===============  ===============
figure                             40 um corridor   120 um corridor
=================================  ===============  ===============
overflow after 3 iterations        5,794            3,032
of it over the strips              4,826            2,989
of it in corridors and the spine   798              30
extra iterations to no overflow    not reached      18 (run 08)
=================================  ===============  ===============
