=====================================================================
Run 11: detailed routing stopped, the spine packed by legalization
=====================================================================

The flow of ``6649888`` (bus ports kept in synthesis, the tone map moved
0.21 um up onto a Metal3 track, clock nets over the fanout limit split
after the tree) was run from synthesis in the 1,149.6 by 1,837.08 um outline
of run 09, through the clock tree, global routing, the repair on the global
routes and into detailed routing at 14 threads. Detailed routing was stopped
in its second iteration, since its first left more violations than run 09's
had, and the cause was found in the placement.

Figures
=======

=========================================  ==========================
figure                                     value
=========================================  ==========================
clock tree, placement estimate, no derate  insertion 2.588 ns, skew
                                           0.363 ns (``clock_report.tcl``
                                           on ``4_cts.odb``)
clock nets split for fanout                4 nets, 12 buffers
global route                               0 overflow after 13 extra
                                           iterations, 1 min 37 s at
                                           12 threads
setup / hold on the global routes          -4.178 / -0.539 ns
after the repair on the global routes      setup -0.226 ns, hold
                                           -0.261 ns (in the session)
same, after the incremental routes of the  setup -1.804 ns, hold
repair and the antenna diodes              -0.260 ns
detailed routing, first iteration          36,952 violations in 21 min
                                           (run 09: 27,324)
=========================================  ==========================

::

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing     1726      0   5630      0    387      0    107      0      9
  Recheck           1501      0   3501      0   1724      0    632      0    547
  Short             2292    278  13295    134   3915     22    971      7    251

Diagnosis
=========

The router checker's markers of run 09 lie mostly in the spine (x below
200 um) between y = 300 and 700 um, and north-west of pair D. Cell area
counted in 100 by 100 um bins (in hundreds of um2, so that 100 is a full
bin) shows why: after global placement the stream unit stood at 17 to 70
in the spine and at up to 85 in the open area north of pair D, and after
legalization the spine bins next to the strips held 81 to 101::

  bins x = 0..400 um   y (um)   global placement   legalized
                        500      49 35 62 85        47 81 26 53
                        400      56 69 71 82        58 95 27 48
                        300      57 59 33 46        57 66 62 99

The spine region was an L: the spine and the whole width west of pair D.
The global placer confines a group to its region's bounding box, which took
in the open area north of pair D, and the legalizer then pulled those cells
back into the L against its inner edge. The routes through the spine, the
only way across the strips besides the east corridor, met a row area at
full density there.

What followed
=============

Three placements without the packing (runs 12 and 13) did not route
globally, while this one's global route converged. The pass that followed
(run 14) keeps this placement, with the new clock tree of run 12, and leaves
the packing to detailed routing: it stands as an open item.
