====================================================
Run 13: a blockage north of pair D, more overflow
====================================================

The rows north of pair D, between the spine and pair C ((214.6, 412.9) to
(416.2, 636.4) um), got a placement blockage, so that channel D's nets to the
MAC lanes could turn north there, and the spine region was released after
global placement as in run 12's third probe. The rows stayed empty, but the
cells that had stood there went to the spine and the west end of channel C
(100 um bins at 92 and 82 in the spine at y = 700 to 900 um, 76 at channel
C's west end), and the global route's overflow after five iterations rose to
2,599 (run 11's placement: 493), on the vertical layers over and between
the strips of pair C::

   800    0    0   72   54   90  112   63   63   81   25    4    0
   700    0    2   66    0   40   91    0    0    3  103   13    0
   600    0    1   68   54   77   99   54   63   54   20    2    0

It was stopped after 38 extra iterations with overflow left. The blockage
was taken out, and the pass went on from run 11's placement (run 14). The
clock tree of this placement passed ``make clock-report`` on the placement
estimate (insertion 2.572 ns, skew 0.525 ns).
